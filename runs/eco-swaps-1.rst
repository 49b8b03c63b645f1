ECO swaps that leave the clock network alone
============================================

Run ``eco-swaps-1``: the tile's ECO stage of 953ed36 (``flow/mlsd_tile/eco.tcl`` with
``flow/common/eco_swaps.tcl``) on a copy of release 1.2's routed tile (``route.odb`` of ``clean-signoff-5``,
the same database as ``tile-gates-1``), eight threads, beside other runs. It compares the mended stage with the
one that built release 1.2 on the same input.

Cause
-----

Release 1.2's stage swapped to SLVT every cell on the pins of up to 500 failing paths at SS. A path's pins
include the launch clock tree, so 34 of its 800 swaps were clock buffers (``clkbuf_2_*``, ``clkbuf_3_*`` and
leaf buffers). Those moved register clock arrivals, and after the first 66 swaps the worst path read -33.9 ps,
which the second round closed with 734 more swaps. Hold at FF fell from +11.4 ps to +8.2 ps.

``scripts/check_clock_network.tcl`` walks the clock from ``clk`` through buffers, inverters and clock gates to
every register and compares the masters and connections of each cell on it between two databases. On release
1.2's tile it fails as it should::

    check_clock_network: FAIL clkbuf_leaf_33_clk_regs is BUFx8_ASAP7_75t_SL, was BUFx8_ASAP7_75t_L
    ...
    check_clock_network: 6171 cells on the clock network of .../route.odb, 6171 of .../final.odb
    check_clock_network: FAIL 34 differences

Fix
---

The stage now takes a path's cells by their estimated gain (the stage delay at SS times 17% for an LVT cell and
34% for an RVT one, the kit's SLVT speed-up at the middle of its tables), largest first, until the gain covers
the path's miss against a target of +3 ps. It never swaps a cell on the clock network (6,171 cells here),
a register or a spare, nor a cell whose hold slack is within 3 ps of the floor, the worst hold at FF before the
ECO. After each round, any swap on a hold path below the floor is taken back.

Result
------

::

    route: ss setup WNS -2.3 ps TNS -9.8 ps, hold WNS 29.1 ps TNS 0.0 ps
    route: ff setup WNS 181.0 ps TNS 0.0 ps, hold WNS 11.4 ps TNS 0.0 ps
    eco: 6171 instances on the clock network keep their masters
    eco: round 0, 10 failing paths, setup -2.3 ps at SS before, 4 cells to SLVT, 0 taken back for hold, after: setup 1.6 ps at SS, hold 11.4 ps at FF
    eco: round 1, 1 failing paths, setup 1.6 ps at SS before, 1 cells to SLVT, 0 taken back for hold, after: setup 3.1 ps at SS, hold 11.4 ps at FF
    eco: before setup -2.3 ps at SS, hold 11.4 ps at FF, SLVT 1.51%; after setup 3.1 ps, hold 11.4 ps, SLVT 1.53%

===================================  ====================  ====================
Tile of release 1.2, routed          Stage of release 1.2  Mended stage
===================================  ====================  ====================
Swaps (by round)                     800 (66, 734)         5 (4, 1)
Clock-network cells swapped          34                    0
Setup at SS after the ECO            +6.6 ps               +3.1 ps
Hold at FF after the ECO             +8.2 ps               +11.4 ps
SLVT share after the ECO             4.06%                 1.53%
===================================  ====================  ====================

The five cells are two inverters, an OR5, an XNOR2 and an OA22. The figures are the flow's own; sign-off was not
run on this copy, which only compares the stages. Release 1.3's tile is built with the mended stage from its own
routed database. An earlier try of the stage stopped with a segmentation fault in ``sta::Path::minMax``: the
paths were read after pin queries had freed them, so the stage now reads every path's pins before it queries any
pin.
