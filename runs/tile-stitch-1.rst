Tile chains stitched along the clock tree
=========================================

Run ``tile-stitch-1``: the tile's clock-tree and global-route stages of release 1.1, restarted from the
placed database of a clean build of commit ceb0dcf (release 1.1 with the locked limits of release 1.2), with one
change. After the tree and its delay stages are built, ``scan_restitch_by_clock`` (``flow/common/scan.tcl``)
stitches the four chains again along the tree, before any timing repair. The same stages of the clean build are
the reference. Both ran on four threads.

Cause
-----

The chains are stitched by location right after global placement, when no tree exists. A strip of the tile
holds flip-flops of several leaf nets and of several clock gates, whose arrivals spread over 35.6 ps at SS and
22.4 ps at FF. A scan hop from a flip-flop clocked early to one clocked late misses hold at FF by up to the
spread, and hold repair pads it. The pads sit between ``QN`` and the next flip-flop's ``SI``, which follows
``QN`` in functional mode too, so every pad toggles with the data. The tile of release 1.1 carried 2,254 hold
buffers, 1,673 of them on scan hops (``scripts/hold_buffers.tcl`` on its global-route database).

Change
------

The walk starts at the ``clk`` pin and goes depth first through the tree. On each net it takes, again and
again, the nearest of the flip-flops that the net clocks and of the subtrees below it (buffers and clock gates,
each at the middle of its flip-flops), starting from where the walk stands. The walk is cut into four chains of
1,240 or 1,241 flip-flops. Each chain keeps its port nets and port buffers, and a synchronizer's first stage
never ends a chain. The placement, the slice columns and the tree are not touched.

Results
-------

=========================================  ====================  ====================
Tile                                       Release 1.1 stitch    Along the tree
=========================================  ====================  ====================
Hold buffers inserted at the tree          2,169                 736
Hold buffers after global route            2,254                 773
- on scan hops                             1,673                 205
- on input ports                           556                   549
- on chain inputs                          4                     4
- on functional paths                      21                    15
Cells at the tree                          33,981                32,547
Setup at SS after the tree (ps)            +5.0                  +4.6
Hold at FF after the tree (ps)             +14.9                 +15.0
Setup at SS at global route, repaired      +4.4                  +1.8
Hold at FF at global route, repaired       +13.8                 +13.8
Wire length at global route (um)           280,074               277,091
Overflow                                   0                     0
=========================================  ====================  ====================

The clock tree is the same in both (insertion 331.7 to 367.3 ps at SS, 29 delay stages after gates). The 205
pads left on scan hops sit where the walk passes from one leaf net to the next. The 549 on input ports pad the
tile's own side of the spine budget and are not touched by the stitch.

The global router needed its extra iterations to remove overflow on this run and not on the reference, and ended
with none. Setup at SS at global route is 2.6 ps lower, within the 20 to 45 ps that extraction returns on this
kit, and the ECO stage's threshold-voltage swaps follow on the routed database.

Routed
------

The detailed route, ECO and finish stages then ran on this database as the flow runs them (eight threads, beside
another route). The router reached 0 markers in eight passes (13,249, 3,020, 2,571, 157, 5, 1, 1, 0)::

    route: ss setup WNS -20.7 ps TNS -64.2 ps, hold WNS 36.5 ps TNS 0.0 ps
    route: ff setup WNS 204.4 ps TNS 0.0 ps, hold WNS 11.5 ps TNS 0.0 ps
    eco: round 0, WNS -20.7 ps, 161 cells to SLVT
    eco: round 1, WNS -6.4 ps, 43 cells to SLVT
    final: ss setup WNS 10.4 ps TNS 0.0 ps, hold WNS 32.0 ps TNS 0.0 ps
    final: ff setup WNS 200.2 ps TNS 0.0 ps, hold WNS 12.2 ps TNS 0.0 ps
    final: ss clock at 4961 registers: insertion 276.2 to 335.3 ps (mean 311.2, spread 59.1)

These are the flow's own figures, against +7.7 ps and +10.9 ps in release 1.1 (``tile-route-3``). The ECO stage
swapped 204 cells to SLVT where release 1.1's swapped 101. The sign-off command has not been run on this tile.
Its power with the spine change of the same release is in ``power-1``: 9.276 mW at TT against 9.894 mW, of which
the scan-hop hold buffers give back 0.071 mW.
