Clean sign-off of release 1.1
=============================

Run ``clean-signoff-3``: ``make signoff`` in a fresh clone of commit 96ce457 with an empty build folder, an
unmodified copy of the locked limits beside it, and nothing in the clone changed while the run went on. It
started at 01:20:41 and ended at 03:56:12, 2 h 35 min on 15 cores, with a CI run of the same commit beside it
for its first 11 minutes. ``make signoff`` exited with status 0 and printed "every part passed".

Results
-------

::

    SIGNOFF PASS mlsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN mlsd_top (not signed off): 29 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults
    OPEN  lvs          6 of 7 items passed, 316 s
            fail wells: 2096 n-wells reach no tap (fill every row): 188.973,359.91 um, ... [open: tool: ...]
    scan_shift: PASS, 17 chains
    xprop: PASS, 922 checks over 349 clk and 125 hclk edges, 8 output beats
    check_wells: PASS, 131 n-wells, 131 tapped, none over 30.0 um from a tap
    check_wells: PASS, 3317 n-wells, 3317 tapped, none over 30.0 um from a tap
    check_slice_columns: 3320 registers, 0 outside their column
    check_slvt_share: 33042 cells, LVT 29671, RVT 2664, SLVT 707 (2.14%, limit 28%)
    check_slvt_share: 10052 cells, LVT 3504, RVT 6180, SLVT 368 (3.66%, limit 28%)
    check_utilization: cells 63.35% of the core, 63.73% with taps, 33042 of 33042 cells placed
    check_utilization: cells 5.90% of the core, 6.48% with taps, 10130 of 10130 cells placed
    flat_timing: PASS

Both sign-offs ran ``lock`` (3 of 3 items passed at each level) and ``record`` (17 of 17 at the tile, 19 of 19 at
the top), so every main figure lies within 2% of those recorded from ``signoff-tile-3`` and ``signoff-top-4``. The
only open item is the top's n-well item, the command's fault (``wells-1``, ``wells-3``), which this run tried
again under signoff 1.6d with the same result; the project's well check found all 3,317 wells of the top's GDS
tapped.

The final DEF files and netlists of both levels are byte for byte those of ``tile-route-3`` and
``signoff-top-4`` (compared with ``cmp``), as they were in ``clean-signoff-2``, so the figures of ``power-ss-2``
hold for this build too.

===============================  ====================  ====================
Step                             Started               Ended
===============================  ====================  ====================
Tile build, synthesis to GDS     01:20                 02:28
Tile sign-off, beside the top    02:28                 03:05
Top build to GDS                 02:28                 03:05
Top sign-off, beside the checks  03:05                 03:39
Flat timing                      03:39                 03:56
===============================  ====================  ====================

Flat timing
-----------

Flat timing of the top with its sixteen tiles passed in every mode and corner (slack in ps, from
``build/flat_timing/summary.txt``)::

    mode   corner  check    flat WNS      flat TNS    tile WNS     top WNS  flat inside  tile inside  difference
    func   SS      setup       13.57          0.00        7.75       66.70        13.57         7.75        5.82
    func   SS      hold        22.74          0.00       28.36       22.74        29.78        28.36        1.42
    func   TT      setup      213.02          0.00      138.99      207.42       241.32       238.26        3.06
    func   TT      hold        14.64          0.00       16.37       14.64        18.40        16.37        2.03
    func   FF      setup      275.14          0.00      185.28      266.33       354.44       352.82        1.62
    func   FF      hold         6.94          0.00       10.90        6.94        11.74        10.90        0.84
    shift  SS      setup     5558.11          0.00     2834.12     5559.34      9133.81      9104.75       29.06
    shift  SS      hold        22.74          0.00       28.36       22.74        39.18        28.36       10.82
    shift  TT      setup     5686.74          0.00     3447.84     5693.38      9361.76      9335.26       26.50
    shift  TT      hold        14.64          0.00       16.37       14.64        23.45        16.37        7.08
    shift  FF      setup     5755.91          0.00     3785.08     5764.96      9482.70      9449.82       32.88
    shift  FF      hold         6.94          0.00       10.90        6.94        12.45        10.90        1.55

    Chain inputs: the worst path through the scan_in[0] pin of a tile from its head flop, flat and with the top alone
    mode   corner  check        flat         top  difference
    func   SS      setup       65.74       66.70       -0.96
    func   SS      hold       234.58      235.09       -0.51
    func   TT      setup      229.76      230.60       -0.84
    func   TT      hold       156.68      157.44       -0.76
    func   FF      setup      338.93      339.46       -0.53
    func   FF      hold       114.33      115.03       -0.70
    shift  SS      setup     untimed     9163.70         n/a
    shift  SS      hold      untimed      235.09         n/a
    shift  TT      setup     untimed     9327.60         n/a
    shift  TT      hold      untimed      157.44         n/a
    shift  FF      setup     untimed     9436.46         n/a
    shift  FF      hold      untimed      115.03         n/a

The worst flat setup path is the survivor-select loop inside a tile (``later_wins_q[70]`` to ``pm_state[0][5]``),
5.8 ps better flat than alone. The worst flat hold path is the top's own ``scan_in[16]`` into the fabric
synchronizer, as with the top alone; hold inside the tiles reads 0.8 ps better flat than alone at FF. On the
chain inputs the flat and top-alone readings agree within 1 ps in every corner. In ``shift`` the flat session
times no path through those pins, because the tile's first scan flop sits behind a clock gate whose SE the shift
constraints hold at 1 and OpenSTA passes no clock edge through such a gate; the top alone times them against the
tile model, and the sign-off command times gated registers in ``shift``.

The 18 OpenSTA sessions ran two at a time; each flat session took 246 to 366 s and up to 11.2 GB.
