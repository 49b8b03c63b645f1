Release 1.2
===========

Release 1.2 is commit cd25c13. It takes power back from release 1.1 at the same function, depth, clocks,
constraints of both modes, outlines and targets. ``make signoff`` from a clean checkout of that commit, with an
empty build folder and left untouched while it ran, gave SIGNOFF PASS at the tile and SIGNOFF OPEN at the top on
the command's n-well item alone, and every own check passed (``clean-signoff-5``); ``make handoff`` then wrote the
views of that build and read each back. The changes against release 1.1 (96ce457), each chosen from the power
table of ``power-1``, are:

- The tile's scan chains are stitched again after the clock tree, along the tree's leaves and gates, before hold
  repair (``tile-stitch-1``), with 0 slice-column misses, the same chain count and balanced lengths.
- The spine passes a beat only as far north as the row of its last tile, and holds its stages otherwise (RTL,
  design review P1 to P3).
- Parent clock gates over the tile's table gates and over each output slot's commit gates take 154 rarely opened
  gates off the free-running tree (RTL, design review P4 to P7; ``tile-gates-1``).
- The project's own checks add up the macro's power at TT and SS from both levels' power checks
  (``scripts/macro_power.py``) and time the chain inputs in flat ``shift`` timing (``flat-shift-1``).

The routed tile and top of that run (``final_layout.png`` of each level's flow, reduced to 32 colours):

.. image:: images/release-1-2-tile-layout.png
   :width: 320

.. image:: images/release-1-2-top-layout.png
   :width: 160

The bench in ``tb/`` and the cases in ``tests/cases/`` are those of release 1.1, and both levels' benches, mutants,
coverage and functional comparisons pass.

Before and after
----------------

Release 1.1 from ``clean-signoff-3``, ``power-ss-2`` and ``handoff-2``; release 1.2 from ``clean-signoff-5`` and
``handoff-3``, unless another run is named (``signoff-record-1`` built the same final databases, stage by stage,
and its figures equal this run's). Power is the sign-off command's power check on the workload's zero-delay
activity, added up for the macro by ``scripts/macro_power.py`` (``make macro-power``) as ``power-ss-2`` added it
by hand: each tile counts with the figure of tile 0. Hold buffers are counted by what they protect with
``scripts/hold_buffers.tcl`` on the routed databases (release 1.1's on those of ``clean-signoff-4``, release
1.2's on those of this run). Clock insertion is the hand-off models' rising edge from the
``clk`` pin, with the tiles' trees in the macro's figure; the tile's spread at SS is the flow's own measurement
at the 4,961 registers (``tile-route-3``, ``tile-gates-1``). Release 1.1's sign-off skew is read from the report of
``clean-signoff-4``, which rebuilt release 1.1's design with the same figures.

==========================================  ==========================  ==========================
Figure                                      Release 1.1                 Release 1.2
==========================================  ==========================  ==========================
Power at TT, macro (clock, share)           169.4 mW (36.8 mW, 21.7%)   151.5 mW (30.8 mW, 20.3%)
Power at TT, tile (clock)                   9.894 mW (2.111 mW)         8.923 mW (1.728 mW)
Power at TT, top's own cells (clock)        11.048 mW (2.987 mW)        8.772 mW (3.118 mW)
Power at SS, macro (clock, share)           146.6 mW (31.2 mW, 21.3%)   133.2 mW (26.5 mW, 19.9%)
Power at SS, tile (clock)                   8.59 mW (1.80 mW)           7.875 mW (1.498 mW)
Power at SS, top's own cells (clock)        9.06 mW (2.41 mW)           7.226 mW (2.516 mW)
Glitch power                                not measured                not measured (``glitch-1``)
Hold buffers, tile                          2,254                       712
- on scan hops                              1,673                       213
- on input ports                            556                         473
- on functional paths                       21                          24
- on chain inputs                           4                           2
Hold buffers, top's own                     1,637                       1,085
- on scan hops                              1,312                       801
- on input ports                            213                         211
- on functional paths                       96                          57
- on chain inputs                           16                          16
Tile insertion at SS, flow (spread)         274.6 to 336.9 ps (62.3)    321.1 to 387.3 ps (66.2)
Tile insertion, model, SS / FF              193.5-260.4 / 128.2-162.0   243.7-312.2 / 157.1-190.8
Macro insertion, model, SS / FF             538.6-648.1 / 367.2-428.5   599.7-689.5 / 404.7-455.9
Clock skew, sign-off, tile / top            57.8 / 44.3 ps              60.7 / 28.0 ps
Tile cells at synthesis / placed            26,544 / 33,042             26,515 / 31,411
Tile cell area, routed                      5,045.6 um2                 4,941.7 um2
Top's own cells at synthesis / placed       7,506 / 10,130              9,445 / 11,775
Top's own cell area, routed                 1,648.6 um2                 1,792.0 um2
Macro's placed cells, taps aside            538,802                     514,351
Macro's logic cells, buffers aside          432,014                     433,275
Tile outline                                115.182 x 72.630 um         the same (8,366 um2)
Top outline                                 247.644 x 661.23 um         the same (163,750 um2)
Setup at SS, tile / top                     +7.7 / +66.7 ps             +6.6 / +94.6 ps
Hold at FF, tile / top                      +10.9 / +6.9 ps             +8.2 / +17.8 ps
Flat, worst setup at SS                     +13.57 ps (inside a tile)   +12.00 ps (inside a tile)
Flat, worst hold at FF                      +6.94 ps (``scan_in[16]``)  +9.81 ps (inside a tile)
Flat, chain inputs, setup SS / hold FF      +65.7 / +114.3 ps (func)    +140.1 / +77.1 ps (both modes)
Static IR drop, tile / top                  0.33% / 1.55%               0.30% / 1.27%
SLVT share, tile / top                      2.14% / 3.66%               4.06% / 5.77%
CI, ``bash .ci/run``                        11 min 14 s                 16 min 13 s
``make signoff``, empty build folder        2 h 35 min to 2 h 40 min    4 h 19 min, beside other runs
==========================================  ==========================  ==========================

The macro takes 17.8 mW (10.5%) less at TT than release 1.1, which meets the aim of at least 10%, and 13.3 mW
(9.1%) less at SS. The clock's share falls from 21.7% to 20.3% at TT. Of the saving at TT, the tiles give 15.5 mW
(sixteen times 0.971 mW) and the top's own cells 2.3 mW. The tile's insertion grew by about 50 ps: the parent
gates add a stage to the gated branches, and the tree builder delays the free registers to match. The top's own
cells at synthesis grew by 1,939, since each spine stage now compares its row with the beat's last row.

The CI time is that of a clean clone of cd25c13 with an empty home and ``CI=true``, beside this run's tile build.

Flat timing and the chain inputs
--------------------------------

Flat timing of the routed top with its sixteen routed tiles met every mode and corner (``clean-signoff-5``, where
the full table is). The worst paths lie inside a tile: +12.00 ps of setup at SS and +9.81 ps of hold at FF. The
tiles' ``scan_in[0]`` pins are now timed in ``shift`` too, since the flat session reads a run-time copy of the kit's
clock gate Liberty without the condition under which OpenSTA drops the gate's rising arc (``flat-shift-1``): flat
and the top alone agree within 1.5 ps in both modes (+140.1 / +141.3 ps setup at SS, +77.1 / +78.2 ps hold at FF).
The chain inputs' hold at FF is lower than release 1.1's +114.3 ps; the tile now has 2 hold buffers on its chain
inputs where it had 4, which may account for it (not traced). The flat script's rejection of an untimed chain input was seen to fail
on a copy of this run's results with that one line changed (``clean-signoff-5``).

``make signoff`` took 4 h 19 min, not the 2 h 35 to 2 h 40 min of release 1.1: its tile build (1 h 57 min) ran
beside the CI dry run and the work on ``signoff-record-1``'s build, and the macro's power (17 min) is a new part.

Found and not yet mended
------------------------

- The tile's ECO stage (``flow/mlsd_tile/eco.tcl``) swaps to SLVT every cell whose pin lies on a failing setup
  path, and those pins include the launch clock's tree: 34 of the 800 swaps are clock buffers (among them
  ``clkbuf_2_2_0_clk_regs`` and ``clkbuf_3_3__f_clk_regs``, read from ``eco_swaps.txt``). Speeding up a branch of
  the tree moves the clock of every register below it, which is the likely cause of the jump from -2.3 ps after
  routing to -33.9 ps after the first 66 swaps, and of the further 734; hold at FF fell from +11.4 ps to +8.2 ps
  over the stage (flow's extraction). The swaps should skip the clock network. Not changed in this release.
- The tile's insertion grew by about 50 ps with the parent gates; the clock tree itself (skew target, leaf fanout,
  buffer sizes) was not tuned.
- The spine's saving in the northern tiles is not in the macro's figure, which counts tile 0 sixteen times.
- Not tried: gating the spine stages' clocks (2.91 mW at the top's flip-flop clock pins), a clock-aware stitch of
  the top's own chains, gating the survivor select's first stage, and the top's trunk on M5 to M7 (the trunk was
  not touched).

Hand-off views
--------------

``make handoff`` on the build of ``clean-signoff-5`` wrote every view and read each back in 10 min 3 s
(``handoff-3``). The macro's clock insertion from the ``clk`` pin is 599.7 to 689.5 ps at SS and 404.7 to 455.9 ps
at FF (rising edge), and the tile's 243.7 to 312.2 ps and 157.1 to 190.8 ps.

Release runs
------------

``signoff run --release`` on each level, in the clone and on the build of ``clean-signoff-5``, each with its own
output folder: the tile's from 17:10 to 17:38 beside that run's flat timing, the top's from 17:26 to 18:09 beside
a CI dry run::

    SIGNOFF PASS mlsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL mlsd_top (not signed off): 29 passed; failed: lvs; not applicable: frozen, antenna, rebuilt, faults
    FAIL  lvs          6 of 7 items passed, 623 s
            fail wells: 2096 n-wells reach no tap (fill every row): 188.973,359.91 um, 188.973,360.45 um, ...

Both ran ``lock`` and ``record`` and passed them, and coverage and mutants, which count the design's own bench at
a release, passed at both levels (at the top with the two known control survivors of the table's write enable).
At a release nothing may stay open, so the top fails on the n-well item, the command's fault recorded in
``wells-1`` and ``wells-3``.

Status
------

Release 1.2 is commit cd25c13. Its top is open on the sign-off command's n-well item alone, the ``tool:`` row of
``signoff/pending``, tried again with the same command (1.6d) in ``signoff-record-1`` and in this run, with the
same 2,096 wells reported; ``scripts/check_wells.py`` stands in for it and passed. The control mutants of the
table's write enable (2 of 20) stay listed as before. Release 1.2, like releases 1.0 and 1.1, is declared not
signed off.
