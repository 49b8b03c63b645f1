Release 1.1 against the locked limits of release 1.2
====================================================

Run ``clean-signoff-4``: ``make signoff`` in a fresh clone of ceb0dcf, which is release 1.1 with the locked limits
of release 1.2 (the outlines of release 1.1 as the die-area goals: 8,366.0 um2 for the tile, 163,751.0 um2 for
the top), from an empty build folder, beside trial runs of release 1.2. It is the reference of ``power-1``,
``tile-stitch-1``, ``top-spine-1``, ``hrdata-trace-1`` and ``glitch-1``.

::

    SIGNOFF PASS mlsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN mlsd_top (not signed off): 29 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults
    scan_shift: PASS, 17 chains
    xprop: PASS, 922 checks over 349 clk and 125 hclk edges, 8 output beats
    check_wells: PASS, 131 n-wells, 131 tapped, none over 30.0 um from a tap
    check_wells: PASS, 3317 n-wells, 3317 tapped, none over 30.0 um from a tap
    check_slice_columns: 3320 registers, 0 outside their column
    check_slvt_share: 33042 cells, LVT 29671, RVT 2664, SLVT 707 (2.14%, limit 28%)
    check_slvt_share: 10052 cells, LVT 3504, RVT 6180, SLVT 368 (3.66%, limit 28%)
    check_utilization: cells 63.35% of the core, 63.73% with taps, 33042 of 33042 cells placed
    check_utilization: cells 5.90% of the core, 6.48% with taps, 10130 of 10130 cells placed

Both levels passed ``lock`` and ``goals`` (die 8,365.7 um2 and 163,750 um2 against 8,366.0 and 163,751.0), and
``record`` against release 1.1's figures. The top is open on the command's n-well item alone, as in release 1.1.
The tile's figures are release 1.1's: +7.746 ps setup at SS, +10.901 ps hold at FF, 9.8942 mW at TT.

Flat timing was stopped by hand once its sessions started, since its two sessions of 11 to 14 GB beside two trial
routes had already run the machine out of memory twice (the trial routes were the ones stopped). So this run is
not a complete ``make signoff``. Flat timing of these netlists in ``shift`` at SS with the changed script is in
``flat-shift-1``.
