Release 1.2 from a clean checkout
=================================

Run ``clean-signoff-5``: ``make signoff`` in a fresh clone of cd25c13, which is the release 1.2 candidate
(RTL of 929d408, flows of de84d00) with the sign-off figures of ``signoff-record-1`` in ``runs/signoff.csv``,
from an empty build folder (a link to a new folder under /var/cache), on 15 cores. Nothing in the clone was
changed while it ran. Beside it ran a CI dry run (13:05 to 13:21), the hand-off, power and one flat session of
``signoff-record-1``'s build, and, once the top's sign-off had ended, ``make handoff`` in this clone
(``handoff-3``).

::

    make signoff: tile build starts at 13:05:06
    make signoff: signoff-tile starts beside top-gds at 15:01:59
    make signoff: top-gds ends at 15:53:18
    make signoff: signoff-tile ends at 15:53:19
    make signoff: signoff-top starts beside scan-shift xprop final-checks at 15:53:19
    make signoff: signoff-top ends; macro-power starts at 16:38:25
    make signoff: macro-power ends; flat-timing starts at 16:55:22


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

Flat timing was still running when this record was first committed; its result is added when it ends.
