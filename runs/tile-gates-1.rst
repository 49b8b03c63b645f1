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
