Tile with parent clock gates
============================

Run ``tile-gates-1``: ``make tile-gds`` from an empty build folder on the RTL of 929d408 (the parent gates over
the table's 65 gates and each slot's 46 commit gates) with the chains stitched along the tree
(``tile-stitch-1``), four threads in the stages and eight in detailed routing, beside other runs.

Cause
-----

In ``power-1`` the ungated clock tree took 1.45 mW of the tile's 9.89 mW. It drove 175 clock gates and 479
flip-flops in every cycle, and 154 of those gates open on at most 0.4% of the cycles. A gate's clock pin
(2.27 fF) loads the tree more than four flip-flops' pins do.

At the tree and at global route
-------------------------------

==========================================  ====================  ====================
Tile                                        ``tile-stitch-1``     Parent gates
==========================================  ====================  ====================
Clock gates                                 175                   178
Buffers of the ungated tree                 156 (44 BUFx12,       118 (48 BUFx12,
                                            112 BUFx8)            70 BUFx8)
Latest register at SS before the stages     367.3 ps              415.5 ps
Delay stages after gates                    29                    83
Insertion at SS after the tree              331.7 to 367.3 ps     375.0 to 415.5 ps
Setup at SS / hold at FF after the tree     +4.6 / +15.0 ps       +5.0 / +15.0 ps
Hold buffers after global route             773                   712
Setup at SS at global route, before repair  -39.6 ps              -71.6 ps
Setup at SS at global route, repaired       +1.8 ps               +2.1 ps
Hold at FF at global route, repaired        +13.8 ps              +15.0 ps
Wire length at global route                 277,091 um            280,270 um
==========================================  ====================  ====================

The parent's delay and branch add about 48 ps to the registers below a child gate, and the tree's other
registers follow, so the insertion grows by that much at the same spread. Before repair at global route the worst
path ran from the control's step pipeline into the output buffer's flush registers, whose gate sits on the
ungated tree and was clocked 44 ps before the launch; repair brought it to +2.1 ps.

Routed
------

The detailed route reached 0 markers in seven passes (13,835, 3,197, 2,389, 71, 12, 9, 0). Its first attempt had
been stopped by the machine's memory beside another route and was run again from global route. The last markers
were spacing and shorts to the M3 supply rails near the west edge and one on a commit entry's clock net. The ECO
stage then needed two rounds::

    route: ss setup WNS -2.3 ps TNS -9.8 ps, hold WNS 29.1 ps TNS 0.0 ps
    route: ff setup WNS 181.0 ps TNS 0.0 ps, hold WNS 11.4 ps TNS 0.0 ps
    eco: round 0, WNS -2.3 ps, 66 cells to SLVT
    eco: round 1, WNS -33.9 ps, 734 cells to SLVT
    final: ss setup WNS 6.6 ps TNS 0.0 ps, hold WNS 15.9 ps TNS 0.0 ps
    final: ff setup WNS 183.6 ps TNS 0.0 ps, hold WNS 8.2 ps TNS 0.0 ps
    final: ss clock at 4961 registers: insertion 321.1 to 387.3 ps (mean 359.3, spread 66.2)

These are the flow's own figures. Hold at FF (+8.2 ps) is below release 1.1's +10.9 ps, and flat timing has read
hold inside a tile 1 to 6 ps worse than the tile alone, so this margin must be watched in the tile's sign-off and
in flat timing. The ECO stage swapped 800 cells to SLVT (release 1.1: 101); after its first 66 swaps the worst
setup path read -33.9 ps, a path that the first round had not seen, and the second round closed it. The cause
of that jump was not traced. The sign-off command has not been run on this tile beyond its power check.

The project's own checks on the final database::

    check_slvt_share: 31411 cells, LVT 28984, RVT 1152, SLVT 1275 (4.06%, limit 28%)
    check_slice_columns: 3320 registers, 0 outside their column
    check_utilization: cells 62.05% of the core, 62.43% with taps, 31411 of 31411 cells placed
    hold_buffers: 712 hold buffers in final.odb

against 33,042 cells, 5,045.6 um2 and 2.14% SLVT in release 1.1 (4,941.7 um2 here).

Power
-----

The power check (``signoff run signoff/mlsd_tile.toml --only power``, top RTL of the same commit around tile 0)
gave 8.923 mW at TT, split with ``scripts/power_table.tcl``::

                                        cells  internal switching   leakage     total  (mW)
    clock gates                           178    0.0252    0.0020    0.0008    0.0279
    clock tree                           1032    1.0263    0.6671    0.0069    1.7002
      ungated tree                        118    0.6845    0.3875    0.0012    1.0732
    flip-flops                           4961    2.0793    0.4678    0.0164    2.5635
    hold buffers                          712    0.0440    0.0262    0.0000    0.0702
    synthesis logic and inverters       21371    1.6866    1.4927    0.0330    3.2124
    port and repair buffers              3157    0.3501    0.9902    0.0086    1.3488
    total                               31411    5.2113    3.6460    0.0657    8.9230

=======================  =============  =====================  =============
Tile 0 at TT, workload   Release 1.1    Stitch and spine       All three
=======================  =============  =====================  =============
Power                    9.894 mW       9.276 mW               8.923 mW
Clock (check's figure)   2.111 mW       2.111 mW               1.728 mW
Ungated tree             1.447 mW       1.448 mW               1.073 mW
Clock gates              0.082 mW       0.083 mW               0.028 mW
Leakage                  0.059 mW       0.060 mW               0.066 mW
=======================  =============  =====================  =============

The parent gates take 0.353 mW off the tile, 0.375 mW of it in the ungated tree, for 0.007 mW more leakage from
the ECO's SLVT swaps.
