Rehearsal on the generic change scripts
=======================================

Run ``rehearsal-3``: ``make rehearsal`` on a copy of ``clean-signoff-7``'s routed tile (the same final DEF as
``clean-signoff-6``), with the held-net scripts moved from ``eco/rehearsal`` to ``eco/metal`` and the change
written as a change list (``eco/rehearsal/changes.txt``) that ``eco/metal/connect.tcl`` applies, as the top's
change stage does. Eight threads for the routers and four for sign-off, beside the top's change runs and a CI
run. It ran the scripts of commit 54905e9 but for the M3 term of the new-via score, which came later. Run again
on the scripts of fc78945, with that term, it placed the same two vias and gave the same results below.

What differs from ``rehearsal-2``: every clock net with a wider rule spacing now carries keep-out obstructions
(452 nets of the tile, 11,844 obstructions), via targets take their M2 patches clear of held corners (three of
them moved their patch), new vias take the point with the most free track (``spare_g01_and20/Y`` at 12015 27963
against 27855), and the targets are checked against each other before routing.

::

    connect: 7 pins moved, 6 nets changed, 2 spares used
    route_held: 31620 nets held with 782835 shapes, 6 nets to route
    route_held: 11844 obstructions keep the non-default spacing
    route_held: 0 router markers
    check_held: PASS every cell, block pin, supply and unchanged net is as it was
    rehearsal: setup slack through the change 307.9 ps at ss
    rehearsal: hold slack through the change 49.3 ps at ff
    rehearsal: PASS

Every base layer of the changed tile equals the base's, M1 included. Sign-off's ``rtl``, ``routing``,
``drc``, ``lvs`` and ``slack`` pass on the changed tile (+4.0 / +10.7 ps, as the base). The held-layout check
and the base-layer comparison each fail on the moved cell, as they must. The comparison of the changed RTL with
the base netlist fails as it must, and still names 133 registers (``u_bmu.distance_q`` first) for the one that
can differ; that was not traced. The rehearsal does not run the corner check of the top's stage.
