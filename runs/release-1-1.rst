Release 1.1
===========

Release 1.1 is commit 96ce457. It recovers area at the function, depth, clock, constraints and targets of
release 1.0. ``make signoff`` from a clean checkout of that commit, left untouched while it ran, gave SIGNOFF
PASS at the tile and SIGNOFF OPEN at the top on the command's n-well item alone, and every own check passed
(``clean-signoff-3``); ``make handoff`` then wrote the views of that build and read each back (``handoff-2``).
The changes against release 1.0 (bf98a08) are:

- The tile is mapped by one delay-driven ABC pass that neither buffers nor sizes, and the flow's repair does the
  rest (``tile-map-1``).
- The output buffer's slice columns are spread over the output pins' span, which let the smaller tile route
  (``tile-route-3``).
- The outlines follow from the new cell area: tile 115.182 x 72.630 um and top 247.644 x 661.23 um.
- The tile's timing views give each input's setup and hold as tables of clock and pin slew, with the derates in
  (``tile-chain-1``).
- The top is clocked by its own trunk up the spine, at five times the minimum width on M4 to M7
  (``top-trunk-legal-1``), and each scan chain starts on a south-band head flop ahead of its tile.
- The top's sign-off holds each tile's ``scan_in[0]``, which the head flop now drives, low in the functional
  comparison (``signoff-top-4``).

Before and after
----------------

Release 1.0 from ``clean-signoff-1`` and ``power-ss-1``; release 1.1 from ``clean-signoff-3`` and ``power-ss-2``
(whose databases have the same final DEF and netlist as ``clean-signoff-3``'s). Hold buffers are counted by
``scripts/area_by_class.tcl`` on the routed databases. The macro's placed cells are sixteen times the tile's
placed cells plus the top's own, taps aside, as the specification's estimate (444,000) and planning figure
(605,000) count them. Its logic cells are the sign-off command's figure ``all_levels_cells``, sixteen times the
tile's synthesized cells plus the top's, buffers and ties aside (16 x 26,539 + 7,390 in release 1.1). Records
before this one called that figure "all placed cells".

========================================  ==========================  ==========================
Figure                                    Release 1.0                 Release 1.1
========================================  ==========================  ==========================
Tile cells at synthesis                   36,505                      26,544
Tile placed cells, without taps           40,713                      33,042
Tile cell area, routed                    5,753.4 um2                 5,045.6 um2
Tile outline                              126.198 x 79.650 um         115.182 x 72.630 um
Tile die area                             10,052 um2                  8,366 um2 (-16.8%)
Top outline                               269.68 x 728.73 um          247.644 x 661.23 um
Top die area                              196,524 um2                 163,750 um2 (-16.7%)
Macro's placed cells, taps aside          665,254                     538,802
Macro's logic cells, buffers aside        544,366                     432,014
Hold buffers, tile                        2,385                       2,254
Hold buffers, top's own                   3,848                       1,637
Setup at SS, tile / top                   +7.8 / +95.8 ps             +7.7 / +66.7 ps
Hold at FF, tile / top                    +8.9 / +9.4 ps              +10.9 / +6.9 ps
Flat, worst setup at SS                   +0.20 ps                    +13.57 ps (inside a tile)
Flat, worst hold at FF                    +8.89 ps                    +6.94 ps (``scan_in[16]``)
Power at TT, workload (clock)             186.5 mW (38.1 mW, 20.4%)   169.4 mW (36.8 mW, 21.7%)
Power at SS, workload (clock)             157.4 mW (32.4 mW, 20.6%)   146.6 mW (31.2 mW, 21.3%)
Static IR drop, tile / top                0.32% / 1.73%               0.33% / 1.55%
CI, ``bash .ci/run``                      14.2 min                    11 min 14 s
``make signoff``, empty build folder      4 h 15 min to 4 h 50 min    2 h 35 min to 2 h 40 min
========================================  ==========================  ==========================

The CI figures come from clean clones with an empty home and ``CI=true``: d34482b for release 1.0, with a
release run of the top beside it, and 96ce457 for release 1.1, beside the first minutes of ``clean-signoff-3``.
The sign-off times are those of ``clean-signoff-3`` (2 h 35 min) and ``clean-signoff-2`` (2 h 40 min).

Chain inputs, flat and with the top alone
-----------------------------------------

Each tile's ``scan_in[0]`` is now driven by its chain's head flop. Flat timing follows those paths into the tile's
first scan flop, and the top alone ends them at the tile model's pin. The flat timing of ``clean-signoff-3``
reported (slack in ps, worst of the sixteen pins; the TT rows are in that record)::

    mode   corner  check        flat         top  difference
    func   SS      setup       65.74       66.70       -0.96
    func   SS      hold       234.58      235.09       -0.51
    func   FF      setup      338.93      339.46       -0.53
    func   FF      hold       114.33      115.03       -0.70
    shift  SS      setup     untimed     9163.70         n/a
    shift  SS      hold      untimed      235.09         n/a
    shift  FF      setup     untimed     9436.46         n/a
    shift  FF      hold      untimed      115.03         n/a

The two readings agree within 1 ps, and the margins (65.7 ps of setup at SS, 114.3 ps of hold at FF) cover that
difference many times over. In shift mode the flat session times no path through those pins: the tile's first
scan flop sits behind a clock gate whose SE pin the shift constraints hold at 1, and OpenSTA passes no clock edge
through such a gate, so the flop has no clock there. The top alone times them against the tile model, and the
sign-off command times gated registers in shift mode.

Hand-off views
--------------

``make handoff`` in the clone of ``clean-signoff-3`` wrote the GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF
and SDC of both levels from that build, and every read-back passed (``handoff-2``). The macro's clock insertion
from the ``clk`` pin is 538.6 to 648.1 ps at SS and 367.2 to 428.5 ps at FF (rising edge), and the tile's 193.5 to
260.4 ps and 128.2 to 162.0 ps.

Release runs
------------

``signoff run --release`` on each level, in the clone and on the build of ``clean-signoff-3``, each with its own
output folder, beside the hand-off run::

    SIGNOFF PASS mlsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL mlsd_top (not signed off): 29 passed; failed: lvs; not applicable: frozen, antenna, rebuilt, faults
    FAIL  lvs          6 of 7 items passed, 280 s
            fail wells: 2096 n-wells reach no tap (fill every row): 188.973,359.91 um, 188.973,360.45 um, ...

The tile's release run took 15 minutes and the top's 49 minutes, from 04:00 to 04:49. Both ran ``lock`` and
``record`` and passed them; coverage and mutants, which count the design's own bench at a release, passed at
both levels (at the top with the two known control survivors of the table's write enable).

At a release nothing may stay open, so the pending row for the top's ``wells`` item no longer turns the miss into
an open item, and the top fails on it. It is the command's fault recorded in ``wells-1`` and ``wells-3``: the
2,096 wells are the 131 n-wells inside each of the sixteen tiles, each of which holds taps, and
``scripts/check_wells.py`` found all 3,317 wells of the same GDS tapped in ``clean-signoff-3``. The row stays in
``signoff/pending``, and release 1.1, like release 1.0, is declared not signed off.

Status
------

Release 1.1 is commit 96ce457. ``clean-signoff-2``, whose checkout moved forward during the run, is kept as a
record; ``clean-signoff-3`` rebuilt the same final DEF files and netlists from an untouched clean checkout.
