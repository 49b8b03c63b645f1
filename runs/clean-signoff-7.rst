Release 1.3 from a clean checkout
=================================

Run ``clean-signoff-7``: ``make signoff`` in a fresh clone of 1186038 (the release 1.3 candidate with the top's
cell area renewed in ``runs/signoff.csv``), from an empty build folder (a link to a new folder under
/var/cache), on 15 cores. Nothing in the clone was changed while it ran. Beside it ran the rehearsals
``rehearsal-2`` and its trials (on ``clean-signoff-6``'s tile, in another clone), a CI dry run of 11d1ad7, and,
from the end of the top's sign-off, ``make handoff`` in this clone (``handoff-4``).

::

    make signoff: tile build starts at 00:48:49
    make signoff: signoff-tile starts beside top-gds at 03:14:16
    make signoff: top-gds ends at 04:14:49
    make signoff: signoff-tile ends at 04:14:49
    make signoff: signoff-top starts beside scan-shift xprop final-checks at 04:14:49
    make signoff: signoff-top ends; macro-power starts at 05:12:37
    make signoff: macro-power ends; flat-timing starts at 05:31:11
    make signoff: all parts end at 06:06:00
    make signoff: every part passed

    SIGNOFF PASS mlsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN mlsd_top (not signed off): 29 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults
    scan_shift: PASS, 17 chains
    xprop: PASS, 922 checks over 349 clk and 125 hclk edges, 8 output beats
    check_wells: PASS, 131 n-wells, 131 tapped, none over 30.0 um from a tap
    check_wells: PASS, 3317 n-wells, 3317 tapped, none over 30.0 um from a tap
    check_slice_columns: 3320 registers, 0 outside their column
    check_slvt_share: 31871 cells, LVT 29611, RVT 1217, SLVT 1043 (3.27%, limit 28%)
    check_slvt_share: 12059 cells, LVT 3791, RVT 7413, SLVT 855 (7.09%, limit 28%)
    check_utilization: cells 62.83% of the core, 63.22% with taps, 31919 of 31919 cells placed
    check_utilization: cells 6.60% of the core, 7.18% with taps, 12161 of 12161 cells placed
    check_spares: 24 groups, 456 cells, 58.44 um2, 1.17% of 5004.4 um2 of cells
    check_spares: 12 groups, 228 cells, 29.22 um2, 1.58% of 1844.5 um2 of cells
    check_clock_network: 6229 cells on the clock network of build/flow_tile/route.odb, 6229 of build/flow_tile/final.odb
    check_clock_network: 3180 cells on the clock network of build/flow_top/route.odb, 3180 of build/flow_top/final.odb
    macro_power: PASS, 152.8 mW at TT
    macro_power: PASS, 133.1 mW at SS
    flat_timing: PASS

Both levels' final databases equal those of ``clean-signoff-6`` (953ed36): ``cmp`` finds the tile's and the
top's final DEF identical byte for byte, as expected, since no file that a flow stage reads changed between the
two commits. The figures of that run, of its power and flat timing and of the runs made on its build
(``rehearsal-2``) therefore hold for this build, and this run's own figures agree
with them:

=========================================  ==============================  ==============================
Figure                                     ``clean-signoff-6``             ``clean-signoff-7``
=========================================  ==============================  ==============================
Tile: setup at SS / hold at FF, sign-off   +4.0 / +10.7 ps                 +4.0 / +10.7 ps
Top: setup at SS / hold at FF, sign-off    +89.9 / +16.4 ps                +89.9 / +16.4 ps
Tile / top's own cell area                 5,004.4 / 1,844.5 um2           5,004.4 / 1,844.5 um2
Tile power at TT / macro at TT             8.984 / 152.8 mW                8.984 / 152.8 mW
Macro at SS                                133.1 mW                        133.1 mW
Flat: setup at SS / hold at FF             +9.97 / +13.34 ps               +9.97 / +13.34 ps
Top's ``record``                           FAIL (cell area 2.9% over)      PASS
``make signoff``                           4 h 34 min                      5 h 17 min
=========================================  ==============================  ==============================

The top passed every check of the command but the n-well item of ``lvs``, which stands in ``signoff/pending``
as a fault of the command; tried again here with signoff 1.6d, it reports the same 2,096 wells, the tiles' own::

    OPEN  lvs          6 of 7 items passed, 586 s
            fail wells: 2096 n-wells reach no tap (fill every row): 188.973,359.91 um, 188.973,360.45 um, ...

``make signoff`` took longer than ``clean-signoff-6``'s 4 h 34 min since the tile build shared the machine with
the rehearsals' routes and sign-off runs (its detailed route took 1 h 41 min against 1 h 22 min).
