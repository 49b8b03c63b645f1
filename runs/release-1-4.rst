Release 1.4
===========

Release 1.4 is commit 7516b9e. It is a new layout of the top from RTL with a four-phase
enable handshake behind STATUS.BUSY and release 1.3.1's narrow AHB-Lite reads; ID reads 0x4D4C_0200
(Salakot-MLSD Register Interface, Changes). The tile, the outline, the pins, the clocks and both modes'
constraints are release 1.3's. Its design inputs (RTL, constraints, flows, sign-off configurations) are those of
a2dd360 byte for byte; the commits since then change the top's bench (part E of the ``ahb`` run), documents, run
records, ``runs/signoff.csv`` and probe scripts.

Evidence
--------

- ``clean-signoff-9``: ``make signoff`` from a clean checkout of a2dd360 with an empty build folder, 5 h 12 min.
  Every part passed but the top's ``record`` (wire +3.0%, excepted endpoints 384 against 390, traced in
  ``exceptions-1``), whose two figures were then renewed in ``runs/signoff.csv``. Flat timing passed in both
  modes and three corners (+9.36 ps setup at SS, +13.34 ps hold at FF).
- ``handoff-6``: ``make handoff`` on that build, every view written and read back, 116 PASS.
- Release bars: ``signoff run --release`` on the same build from a clone of f733c4e, so with this release's
  bench and ``runs/signoff.csv`` (``-j 3`` tile, ``-j 4`` top, side by side)::

    SIGNOFF PASS mlsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  gatesim      24 of 24 items passed, 1081 s
    PASS  faults       9 of 9 items passed, 553 s
    PASS  record       19 of 19 items passed, 0 s
    FAIL  lvs          6 of 7 items passed
    SIGNOFF FAIL mlsd_top (not signed off): 30 passed; failed: lvs; not applicable: frozen, antenna, rebuilt

  The top fails the release bars on the n-well item of ``lvs`` alone (2,096 wells, the command's fault in
  ``signoff/pending``, tried again with signoff 1.6d), as every earlier release's top did; ``record``,
  ``goals``, ``coverage``, ``mutants``, ``faults`` and ``drc`` pass under them. The gate-level runs use this
  release's bench, part E included.
- CI: ``bash .ci/run`` from a clean clone of f733c4e, empty home, ``CI=true``: exit 0 in 19 min 38 s, beside
  ``make signoff``.
- ``clean-signoff-10``: ``make signoff`` from a clean checkout of this release's commit, 7516b9e, with an empty
  build folder, 4 h 42 min: every part passed. The tile has SIGNOFF PASS; the top is OPEN on the n-well item of
  ``lvs`` alone, and its ``record`` passes 19 of 19. The final DEFs and the GDS geometry of both levels equal
  ``clean-signoff-9``'s, and so do the sign-off and flat timing figures.

Earlier attempt
---------------

A first ``make signoff`` of this release's commit started from an empty build folder of a clean clone of 2ca6b25
(the same design inputs); the kernel killed its tile detailed route for memory, while a CI dry run ran beside
it. A restart reusing the unchanged stages was stopped in the top's build. ``clean-signoff-10`` replaces it.

Figures
-------

The figures of release 1.4 are those of ``clean-signoff-9``, listed there and in the README: tile +4.0 ps setup
at SS and +10.7 ps hold at FF, top +83.6 / +16.8 ps, macro 152.8 mW at TT and 133.1 mW at SS, the top's 12,042
placed cells and 322,920 um of wire.

Open
----

- The n-well item of the top's ``lvs``, a fault of the command; ``scripts/check_wells.py`` stands in and passes.
- The two control mutants of the table's write enable (design review V1), and the ``step_slot[i-1]`` mutant,
  argued to change no output (design review V2).
