Spare cells placed in both levels
=================================

Run ``spares-1``: the placement stages of both levels with the spare groups of ``flow/common/spares.tcl``, first
in a scratch build of the tile (the stages of the working tree, from release 1.2's synthesis onwards) and of the
top (release 1.2's floorplan and tile views with the new placement and tree scripts), then in
``clean-signoff-6``, which builds 953ed36 from an empty folder. Each group of 19 cells (2.435 um2) is placed
before global placement at its point, on free sites between the tap cells and the slice columns
(Salakot-MLSD Specification, Spare cells).

Two faults of the first tries
-----------------------------

The plan first tied each spare flip-flop's clock pin low. Sign-off's early run on the placed tile
(``signoff run signoff/mlsd_tile.toml --early build/flow_tile/place.odb``) failed its constrained check::

    fail clock/func: 48 register clock pins have no clock: spare_g00_flop0/CLK, spare_g00_flop1/CLK, ... and 43 more
    fail clock/shift: 48 register clock pins have no clock: spare_g00_flop0/CLK, ... and 43 more
    fail registers: 48 registers are clocked in no mode: spare_g00_flop0/CLK, ... and 43 more

The plan was changed (design review E7): the spare flip-flops are sinks of the clock tree, with D, SE and SI
tied. They cannot be do-not-touch then, since the tree builder stops on such a sink. The tree builder, the
tile's restitch along the tree (``scan_restitch_by_clock``, which first stopped with "the clock tree reaches 5009
of 4961 scan flops") and the top's trunk taps now take them, and the early run passes (constrained 19 of 19).

The second try left the supply pins of the 408 do-not-touch spares unconnected, because ``global_connect`` skips
a do-not-touch instance. ``scripts/check_constraints.tcl`` in the tile's CI flow reported "816 supply pins not
on VDD or VSS", and ``scripts/check_spares.tcl``, given that placed database, fails as it should::

    check_spares: FAIL spare_g00_tielo0/VDD is not on VDD
    check_spares: FAIL spare_g00_tielo0/VSS is not on VSS
    check_spares: FAIL spare_g00_ao220/VDD is not on VDD
    ...
    check_spares: FAIL 816 failures in .../place.odb

The spares now join VDD and VSS as they are created. On the mended placed tile the structure, equivalence and
RTL checks of sign-off (``--only equiv,rtl,structure -D stage=place``) pass with the spares in the netlist, so
neither an open spare output nor a tied input counts as a fault there.

Placed
------

===============================  =====================  =====================
                                 ``mlsd_tile``          ``mlsd_top``
===============================  =====================  =====================
Groups, cells                    24, 456                12, 228
Spare cell area                  58.44 um2              29.22 um2
Registers' distance to a group   at most 12.9 um        at most 84 um (south
                                                        band's west end)
Setup / hold at placement (SS)   -1.69 / +8.10 ps       n/a
Scan chains                      4 of 1,240 or 1,241,   17, chains 0 to 15
                                 48 spare flip-flops    with 163 to 165 own
                                 off them               flip-flops, 24 spare
                                                        flip-flops off them
===============================  =====================  =====================

The placed tile has 4,735 um2 of design area (59%). In the top's test the tree builder put the spare flip-flops of each spine group on
their row's tap (279 registers a row against 277) and the three ``hclk`` spares of the south band on the fabric
tree (113 clock pins against 110); every row stayed within 4 ps of its tiles at SS and no pin broke the slew
limit.

.. image:: images/release-1-3-tile-spares.png
   :width: 400

The tile's spare groups (green) over its placed cells: six columns of four, the west column beside the input
and output buffers, and the east ones in the register exchange.
