Sign-off figures of the release 1.2 candidate
=============================================

Run ``signoff-record-1``: ``signoff run --record`` on both levels of a build of de84d00 (the release 1.2
candidate), to renew ``runs/signoff.csv``, whose power and cell figures the candidate moves by more than 2%. Its
figures are in commit cd25c13, from which the clean release run starts.

The build reused the routed tile of ``tile-gates-1``, whose RTL, constraints and flow files are those of de84d00
(compared file by file). ``make tile-gds tile-views`` in a fresh clone of de84d00 with that tile's stage folder
copied in ran synthesis again (its command line names the clone's path), found the netlist unchanged, and so
found every later stage up to date by the content of its inputs; it then wrote the tile's three timing views,
one corner a session. ``make top-gds`` then built the top on that tile (11:25 to 12:19, 54 minutes), and each
level was signed off with ``--record``::

    signoff run signoff/mlsd_tile.toml --record -j 6 --out build/signoff/mlsd_tile
    signoff run signoff/mlsd_top.toml --record -j 8 --out build/signoff/mlsd_top

    SIGNOFF PASS mlsd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN mlsd_top (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a run that writes the figures. The top is open on the ``wells`` item of ``lvs``
alone, tried again with the same command (1.6d): 2,096 n-wells reported, the same count and first coordinate as in
release 1.1, so the ``tool:`` row stays.

Flow
----

The top's route reached 0 markers. The flow's own extraction::

    cts:   ss setup WNS 71.2 ps, hold WNS 30.7 ps; ff hold WNS 10.3 ps (237 hold buffers inserted)
    final: ss setup WNS 98.0 ps, hold WNS 44.8 ps
    final: tt setup WNS 229.7 ps, hold WNS 27.6 ps
    final: ff setup WNS 282.1 ps, hold WNS 17.8 ps

The ECO stage had nothing to swap.

Figures
-------

==========================================  ====================  ====================
Figure (sign-off's own but where named)     ``mlsd_tile``         ``mlsd_top``
==========================================  ====================  ====================
Setup slack at SS                           +6.644 ps             +94.619 ps
Hold slack at FF                            +8.200 ps             +17.816 ps
Power at TT, workload                       8.923 mW              151.54 mW (macro)
Clock power at TT                           1.728 mW              3.118 mW (top's own)
Cells at synthesis                          26,515                9,445
Placed cells                                31,411                11,775
Cell area                                   4,941.7 um2           1,792.0 um2
Die area                                    8,365.7 um2           163,750 um2
Wire length                                 224,667 um            313,431 um
Static IR drop                              0.30%                 1.27%
Clock skew / latency at SS                  60.7 / 336.2 ps       28.0 / 692.9 ps
Hold buffers (``scripts/hold_buffers.tcl``) 712                   1,085
==========================================  ====================  ====================

The macro's 151.54 mW counts each tile with the tile's 8.923 mW and adds the top's own cells, 8.772 mW
(``scripts/power_table.tcl`` on the top's check: spine 4.48 mW, clock tree 3.08 mW, the flip-flops' clock pins
2.91 mW). That is 10.5% below release 1.1's 169.35 mW. Hold buffers by what they protect: tile 213 on scan hops,
473 on input ports, 24 on functional paths and 2 on chain inputs; top 801 on scan hops, 211 on input ports, 57
on functional paths and 16 on chain inputs.

The top's cells at synthesis rise from 7,506 to 9,445 and its logic cells from 7,390 to 9,115: each spine stage
now compares its row with the beat's last row and loads only when that row is reached. The macro's logic cells
(``all_levels_cells``) are 433,275 against 432,014.
