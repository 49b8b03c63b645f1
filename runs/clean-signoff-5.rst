Release 1.2 from a clean checkout
=================================

Run ``clean-signoff-5``: ``make signoff`` in a fresh clone of cd25c13, which is the release 1.2 candidate
(RTL of 929d408, flows of de84d00) with the sign-off figures of ``signoff-record-1`` in ``runs/signoff.csv``,
from an empty build folder (a link to a new folder under /var/cache), on 15 cores. Nothing in the clone was
changed while it ran. Beside it ran a CI dry run (13:05 to 13:21), the hand-off, power and one flat session of
``signoff-record-1``'s build, and, once the top's sign-off had ended, ``make handoff`` in this clone
(``handoff-3``) and, during flat timing, the tile's release run (``release-1-2``).

::

    make signoff: tile build starts at 13:05:06
    make signoff: signoff-tile starts beside top-gds at 15:01:59
    make signoff: top-gds ends at 15:53:18
    make signoff: signoff-tile ends at 15:53:19
    make signoff: signoff-top starts beside scan-shift xprop final-checks at 15:53:19
    make signoff: signoff-top ends; macro-power starts at 16:38:25
    make signoff: macro-power ends; flat-timing starts at 16:55:22
    make signoff: all parts end at 17:24:16
    make signoff: every part passed
    make signoff exit 0 after 15550 s


    SIGNOFF PASS mlsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN mlsd_top (not signed off): 29 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults
    scan_shift: PASS, 17 chains
    xprop: PASS, 922 checks over 349 clk and 125 hclk edges, 8 output beats
    check_wells: PASS, 131 n-wells, 131 tapped, none over 30.0 um from a tap
    check_wells: PASS, 3317 n-wells, 3317 tapped, none over 30.0 um from a tap
    check_slice_columns: 3320 registers, 0 outside their column
    check_slvt_share: 31411 cells, LVT 28984, RVT 1152, SLVT 1275 (4.06%, limit 28%)
    check_slvt_share: 11697 cells, LVT 3656, RVT 7366, SLVT 675 (5.77%, limit 28%)
    check_utilization: cells 62.05% of the core, 62.43% with taps, 31411 of 31411 cells placed
    check_utilization: cells 6.41% of the core, 6.99% with taps, 11775 of 11775 cells placed
    macro_power: PASS, 151.5 mW at TT
    macro_power: PASS, 133.2 mW at SS
    flat_timing: PASS


Both levels passed ``lock``, ``goals`` (die 8,365.7 um2 and 163,750 um2 against 8,366.0 and 163,751.0) and
``record`` (17 and 19 figures within 2% of ``signoff-record-1``'s). Every figure of both reports equals
``signoff-record-1``'s, and the tile's detailed route took the same passes with the same marker counts (13,835,
3,197, 2,389, 71, 12, 9, 0), so the flow repeated exactly at its fixed thread counts. The top is open on the
command's n-well item alone (2,096 wells, the tiles' own), as in releases 1.0 and 1.1.

The macro's power (``make macro-power``)::

    Power at TT (mW)
    level                            total     clock   share   leakage
    mlsd_tile, each                  8.923     1.728   19.4%     0.066
    mlsd_top, own cells              8.772     3.118   35.5%     0.018
    macro, 16 tiles and top        151.539    30.768   20.3%     1.068

    Power at SS (mW)
    level                            total     clock   share   leakage
    mlsd_tile, each                  7.875     1.498   19.0%     0.576
    mlsd_top, own cells              7.226     2.516   34.8%     0.139
    macro, 16 tiles and top        133.228    26.485   19.9%     9.352

``make signoff`` took 4 h 19 min 10 s, against 2 h 35 to 2 h 40 min for release 1.1: the tile's build took
1 h 57 min beside the CI dry run and the work on ``signoff-record-1``'s build, and the macro's power (17 min) is a
new part.

Flat timing (``scripts/flat_timing.sh``, 18 sessions, two at a time, 29 minutes; a flat session 8.5 to 9 minutes
at 11.5 GB)::

    mode   corner  check    flat WNS      flat TNS    tile WNS     top WNS  flat inside  tile inside  difference
    func   SS      setup       12.00          0.00        6.64       96.45        12.00         6.64        5.36
    func   SS      hold        21.49          0.00       15.92       44.83        21.49        15.92        5.57
    func   TT      setup      227.29          0.00      137.59      228.65       253.23       250.46        2.77
    func   TT      hold        17.84          0.00       14.96       27.61        17.84        14.96        2.88
    func   FF      setup      289.70          0.00      181.53      284.06       376.49       374.89        1.60
    func   FF      hold         9.81          0.00        8.20       17.82         9.81         8.20        1.61
    shift  SS      setup     5380.52          0.00     3120.56     5382.37      9109.00      9103.64        5.36
    shift  SS      hold        21.49          0.00       15.92       44.83        21.49        15.92        5.57
    shift  TT      setup     5494.30          0.00     3643.44     5492.90      9350.23      9347.46        2.77
    shift  TT      hold        17.84          0.00       14.96       27.61        17.84        14.96        2.88
    shift  FF      setup     5574.96          0.00     3932.21     5569.33      9473.49      9471.89        1.60
    shift  FF      hold         9.81          0.00        8.20       17.82         9.81         8.20        1.61

    Chain inputs: the worst path through the scan_in[0] pin of a tile from its head flop, flat and with the top alone
    mode   corner  check        flat         top  difference
    func   SS      setup      140.11      141.33       -1.22
    func   SS      hold       185.18      186.62       -1.44
    func   FF      setup      403.62      404.01       -0.39
    func   FF      hold        77.07       78.15       -1.08
    shift  SS      setup     9237.11     9238.33       -1.22
    shift  SS      hold       185.18      186.62       -1.44
    shift  FF      setup     9500.62     9501.01       -0.39
    shift  FF      hold        77.07       78.15       -1.08

Every mode and corner is met flat. The worst setup at SS (+12.00 ps) and hold at FF (+9.81 ps) lie inside a tile,
and here read better flat than in the tile timed alone (+6.64 and +8.20 ps). The chain inputs are now timed in ``shift`` as well (the TT rows are in the run's summary), and flat
and the top alone agree within 1.5 ps in both modes.

The flat script's judgement of finished results (``FLAT_TIMING_REUSE=1``) was run on copies of this run's 18
results: unchanged, it passed; with one line of ``flat_shift_SS.result`` changed to ``chain setup untimed`` it
failed::

    FLAT_TIMING_REUSE=1 FLAT_TIMING_OUT=.../good bash scripts/flat_timing.sh   -> flat_timing: PASS
    FLAT_TIMING_REUSE=1 FLAT_TIMING_OUT=.../bad bash scripts/flat_timing.sh
    FAIL: .../bad/flat_shift_SS.result: chain inputs untimed in setup
    flat_timing: FAIL (.../bad/flat_shift_SS.result: chain inputs untimed in setup)
