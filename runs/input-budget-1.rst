A minimum input delay for the tile's spine inputs
=================================================

Run ``input-budget-1``: ``make tile-grt`` from empty build folders in two clones of 0ca12d5, whose tile SDCs
(``func`` and ``shift``) were changed only in the ``-min`` of ``set_input_delay`` on ``rst_n``, ``bc_*``,
``tbl_*`` and ``tile_id``: 30 ps in one, 40 ps in the other. The baseline is the tile of the release commit's
own ``make signoff`` run in this session (7516b9e, the same design inputs with ``-min 0``), read at the same
stage. ``scripts/hold_buffers.tcl`` and ``scripts/port_hold_buffers.tcl`` counted the hold buffers on each
``grt.odb``; the timing figures are the stage's own log lines (``global_route_repaired``, global-route
parasitics). The 30 ps clone's SDCs and a copy of the changed ``signoff/mlsd_tile.toml`` then passed
``signoff run --early`` on its placed tile (lock, placement, exceptions, constrained, sdc: 5 passed). A third
clone, of 01578e1, which carries the 30 ps budget, was built with ``make tile-final`` to the routed tile (see
Routed below).

Question
--------

With a zero minimum input delay the tile pads every spine input to hold on its own, about four hold buffers an
input (run ``input-hold-1``), although the spine stage's clock-to-output and the channel's wire already give
each input more than 40 ps. How much of the padding goes with a minimum that the spine side keeps?

Result
------

======================================  ===========  ===========  ===========
Tile at global route                    ``-min 0``   ``-min 30``  ``-min 40``
======================================  ===========  ===========  ===========
Hold buffers added at the tree stage    774          439          372
Hold buffers, all                       784          452          385
  on the spine inputs                   528          194          127
  on the spine inputs, um2              38.49        14.14        9.26
  on scan hops                          220          223          223
  functional                            33           32           32
Setup WNS at SS (ps)                    +4.8         +5.0         +1.3
Setup WNS at TT (ps)                    +122.9       +142.6       +142.9
Hold WNS at SS / TT / FF (ps)           35.6 / 23.5  33.5 / 23.5  33.2 / 23.5
                                        / 15.1       / 15.2       / 15.2
======================================  ===========  ===========  ===========

By input (``scripts/port_hold_buffers.tcl``, which follows each port through its buffers and so counts 521, 187
and 120 where the class count has 528, 194 and 127): ``bc_data`` 384, 131 and 95 over 96 pins; ``tile_id`` 16,
4 and 0; ``rst_n`` 1, 0 and 0; the other 32 pins 120, 52 and 25. At 30 ps most inputs keep one buffer of the
four.

Routed
------

``make tile-final`` from an empty build folder in a clone of 01578e1 (the 30 ps budget; its global-route
figures are the 30 ps column's), beside the release commit's ``make signoff``; route, ECO and finish took about
2 h under that load. The stage logs' own figures (routed parasitics), against the release commit's tile:

======================================  ===========  ===========
Routed tile                             ``-min 0``   ``-min 30``
======================================  ===========  ===========
Router violations                       0            0
Setup WNS at SS, routed (ps)            -0.5         -3.6
Setup WNS at SS after the ECO (ps)      +4.0         +3.1
Hold WNS at SS / TT / FF (ps)           37.0 / 22.8  33.2 / 21.8
                                        / 13.3       / 10.5
Hold buffers (final)                    784          452
  on the spine inputs                   528          194
Cells (final)                           31,919       31,594
Cell area (um2)                         5,004.4      4,980.8
======================================  ===========  ===========

Routed, the new tile missed setup at SS by 3.6 ps (the release's by 0.5 ps), and the ECO stage closed it to
+3.1 ps. ``signoff run signoff/mlsd_tile.toml --only slack,clocks,electrical`` on that build (with this
budget's configuration) passed all three: setup +3.14 ps (release 1.4's tile +4.04), hold +7.89 ps at FF
(release +10.71), on ``scan_in[1]`` to a register-exchange flop's scan input, whose budget is unchanged; the
worst hold at SS and TT is ``tbl_addr[6]`` at +11.4 and +12.5 ps. The tile's other checks were not run, and
its views, the top and flat timing with them were not built.

The top's side
--------------

At the top, the tile's views give the tile's own hold at each pin, timed from an input delay of zero
(``flow/mlsd_tile/abstract.tcl``), so with fewer buffers inside the tile each pin asks for up to the removed
padding more from the spine. On release 1.4's routed top (build of ``clean-signoff-9``, FF Liberty only,
propagated clocks, its SPEF, no OCV derate) the 2,064 tile input pins hold at least 47.4 ps (tenth percentile
70.8 ps, median 106.1 ps); 20 pins are under 55 ps and 60 under 65 ps. With about 30 ps more asked at the pins,
the worst would stay near +17 ps, and the top's global-route repair, with its 25 ps margin, would pad about 20
pins at the top.

Decision
--------

The specification's tile budget now gives these inputs a minimum of 30 ps (Tile port budgets), and the tile's
SDCs and sign-off configuration carry it. 30 ps rather than 40: it keeps the setup figure at global route
(+5.0 ps against +1.3 ps) and leaves the top more of the spine's margin; 40 ps would take out 67 more buffers
a tile.
Over sixteen tiles it takes out about 5,300 hold buffers (about 390 um2); routed, the tile has 325 fewer cells
and 23.6 um2 less cell area. Not measured yet: the routed tile's full sign-off and power, and the top's layout,
timing and flat timing with the new views. The design with this budget is not signed off.
