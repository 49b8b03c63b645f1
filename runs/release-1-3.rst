Release 1.3
===========

Release 1.3 is commit 1186038. It puts spare cells into both levels, so that a change after tape-out can be made
on metal alone, and mends the ECO stage so that it leaves the clock network alone, at release 1.2's function,
clocks, constraints of both modes, outlines and targets. The bench and the cases are unchanged. ``make signoff``
from a clean checkout of that commit, with an empty build folder and left untouched while it ran, gave SIGNOFF
PASS at the tile and SIGNOFF OPEN at the top on the command's n-well item alone, and every own check passed
(``clean-signoff-7``); ``make handoff`` then wrote the views of that build and read each back (``handoff-4``).
That run rebuilt the final databases of ``clean-signoff-6`` (953ed36) exactly, the same final DEF at both levels,
since no stage of the flow changed between the two commits; this record compares those databases, with the
figures of ``clean-signoff-6`` and the runs on its build, against release 1.2 (cd25c13, ``clean-signoff-5``).

What changed
------------

- Spare groups of 19 cells (2.435 um2), 24 in the tile on a 6 x 4 grid and 12 at the top (one per spine row,
  three in the south band, one in the north band), fixed before global placement, with every input on the
  group's TIELO but the flip-flops' clocks, and every output open (Salakot-MLSD Specification, Spare cells;
  ``flow/common/spares.tcl``; ``runs/spares-1.rst``).
- The ECO stage of both levels (``flow/common/eco_swaps.tcl``) takes cells by gain, skips the clock network,
  registers and spares, and keeps hold at FF at its floor (``runs/eco-swaps-1.rst``).
- Own checks in ``make signoff``: ``scripts/check_spares.tcl`` (spares as placed, tied, clocked and supplied)
  and ``scripts/check_clock_network.tcl`` (the clock network's masters and connections through the ECO), each
  seen to fail on a planted fault (``runs/clean-signoff-6.rst``).
- A rehearsal of a metal-only change, not part of the design (``eco/rehearsal``, ``make rehearsal``). The first
  (``runs/rehearsal-1.rst``) changed M1 far from the change; the second (``runs/rehearsal-2.rst``) holds every
  other net, keeps every V1 via, routes the changed nets on M2 and up, and leaves every base layer as it was.

.. image:: images/release-1-3-top-spares.png
   :width: 160

The top's spare groups (red, drawn 2.5 um larger than the cells) beside its sixteen tiles: one in the spine at
each tile row, three in the south band and one in the north band. The tile's groups are pictured in
``runs/spares-1.rst``; the routed layouts are ``images/release-1-3-tile-layout.png`` and
``images/release-1-3-top-layout.png``.

Before and after
----------------

===========================================  ==================================  ==================================
Figure                                       Release 1.2 (``clean-signoff-5``)   Release 1.3 (``clean-signoff-6``)
===========================================  ==================================  ==================================
Spares, tile                                 none                                456 cells, 58.4 um2, 1.17%
Spares, top                                  none                                228 cells, 29.2 um2, 1.58%
Placed cells: tile / top's own / macro       31,411 / 11,775 / 514,351           31,919 / 12,161 / 522,865
Cell area: tile / top's own (um2)            4,941.7 / 1,792.0                   5,004.4 / 1,844.5
Utilization with taps: tile / top's own      62.43% / 6.99%                      63.22% / 7.18%
Power at TT, macro (clock, share)            151.5 mW (30.8, 20.3%)              152.8 mW (31.3, 20.5%)
Power at TT: tile (clock) / top (clock)      8.923 (1.728) / 8.772 (3.118) mW    8.984 (1.744) / 9.096 (3.421) mW
Power at SS, macro (clock, share)            133.2 mW (26.5, 19.9%)              133.1 mW (26.5, 19.9%)
Power at SS: tile (clock) / top (clock)      7.875 (1.498) / 7.226 (2.516) mW    7.851 (1.481) / 7.504 (2.766) mW
Leakage at TT / SS, macro                    1.068 / 9.352 mW                    1.006 / 8.970 mW
ECO swaps, tile (by round); top              800 (66, 734); 0                    4 (4); 0
SLVT share: tile / top                       4.06% / 5.77%                       3.27% / 7.09%
Setup at SS, sign-off: tile / top            +6.6 / +94.6 ps                     +4.0 / +89.9 ps
Hold at FF, sign-off: tile / top             +8.2 / +17.8 ps                     +10.7 / +16.4 ps
Flat: setup at SS / hold at FF               +12.00 / +9.81 ps                   +9.97 / +13.34 ps
Hold buffers, tile: scan / input / func /    712: 213 / 473 / 24 / 2             784: 220 / 528 / 33 / 3
chain
Hold buffers, top: scan / input / func /     1,085: 801 / 211 / 57 / 16          1,151: 781 / 211 / 143 / 16
chain
Tile insertion at SS, flow (spread)          321.1 to 387.3 ps (66.2)            352.0 to 404.5 ps (52.6)
Macro insertion, model, SS / FF              599.7 to 689.5 / 404.7 to 455.9 ps  621.96 to 723.25 / 408.47 to 470.91 ps
Clock slew at TT: tile / top                 16.9 / 25.6 ps                      22.6 / 34.4 ps
Static IR drop: tile / top                   0.30% / 1.27%                       0.26% / 1.42%
CI                                           16 min 13 s                         19 min 59 s (11d1ad7, beside runs)
``make signoff``                             4 h 19 min                          5 h 17 min (``clean-signoff-7``)
===========================================  ==================================  ==================================

The SLVT shares count the spares' SLVT gates (1.3 points in the tile, 1.7 at the top). The power rose 0.85% at
TT and fell 0.1% at SS, while leakage fell; the spare flip-flops' clock and the new placement and trees carry the
rise (``runs/clean-signoff-6.rst``). The tile's insertion is longer, most likely because the ECO no longer
swaps 34 clock buffers to SLVT as release 1.2's did (not traced buffer by buffer).

Open
----

- The n-well item of the top's ``lvs``, a fault of the command, as in every release, tried again in
  ``clean-signoff-7`` with signoff 1.6d and unchanged (2,096 wells).
- The two control mutants of the table's write enable (design review V1).

The top's ``record`` check, which failed in ``clean-signoff-6`` on the cell area renewed since, passes in
``clean-signoff-7``. The rehearsal of a metal-only change passes on a copy of the release's routed tile
(``runs/rehearsal-2.rst``; its tile is the same DEF).

Noticed: the top's functional hold buffers rose from 57 to 143, all on the ``out_data`` outputs of row 0's east
tile ahead of the gates that take both tiles of the row (release 1.2's 48 sat on the west tile's), and its clock
slew at TT from 25.6 to 34.4 ps (limit 60 ps). Why the padding moved, and the slew, were not traced.
