Release 1.4 candidate from a clean checkout
===========================================

Run ``clean-signoff-9``: ``make signoff`` in a fresh clone of a2dd360 (the enable handshake made four-phase,
the narrow reads in the RTL, the top laid out again), from an empty build folder under /var/cache, on 15 cores.
Nothing in the clone was changed while it ran. Beside it ran a build of the tile and part of the top in the
working checkout (the top's detailed route was stopped at 06:00, since two top routes need about 52 GB), a CI
dry run of b7be374 (passed, 17 min 5 s), ``make handoff`` (``handoff-6``) and two record and power runs in a
clone of 1e12aba that reads the same build folder.

::

    make signoff: tile build starts at 03:21:33
    make signoff: signoff-tile starts beside top-gds at 05:37:04
    make signoff: top-gds ends at 06:43:23
    make signoff: signoff-top starts beside scan-shift xprop final-checks at 06:43:23
    make signoff: signoff-top ends; macro-power starts at 07:42:02
    make signoff: macro-power ends; flat-timing starts at 08:00:54
    make signoff: all parts end at 08:34:05
    make signoff: FAIL in signoff-top

    SIGNOFF PASS mlsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    FAIL  record       17 of 19 items passed, 0 s
            fail excepted_endpoints: 384, recorded as 390 (within 0.02)
            fail wire_length_um: 3.2292e+05, recorded as 3.1343e+05 (within 6.27e+03)
    SIGNOFF FAIL mlsd_top (not signed off): 29 passed; failed: record; open: lvs; not applicable: frozen, antenna, rebuilt
    scan_shift: PASS, 17 chains
    xprop: PASS, 922 checks over 349 clk and 125 hclk edges, 8 output beats
    check_wells: PASS, 131 n-wells, 131 tapped, none over 30.0 um from a tap
    check_wells: PASS, 3317 n-wells, 3317 tapped, none over 30.0 um from a tap
    check_slice_columns: 3320 registers, 0 outside their column
    check_slvt_share: 31871 cells, LVT 29611, RVT 1217, SLVT 1043 (3.27%, limit 28%)
    check_slvt_share: 11940 cells, LVT 3677, RVT 7334, SLVT 929 (7.78%, limit 28%)
    check_utilization: cells 62.83% of the core, 63.22% with taps, 31919 of 31919 cells placed
    check_utilization: cells 6.58% of the core, 7.16% with taps, 12042 of 12042 cells placed
    check_spares: 24 groups, 456 cells, 58.44 um2, 1.17% of 5004.4 um2 of cells
    check_spares: 12 groups, 228 cells, 29.22 um2, 1.59% of 1838.7 um2 of cells
    check_clock_network: PASS (6229 cells at the tile, 3161 at the top, each the same after the ECO)
    macro_power: PASS, 152.8 mW at TT
    macro_power: PASS, 133.1 mW at SS
    flat_timing: PASS

``make signoff`` as a whole ended in 5 h 12 min with ``FAIL in signoff-top``, for the record check alone; every
other part passed. (A power check at SS of both levels on the same build, in the other clone, had given the
same 133.1 mW: tile 7.851 mW, top's own 7.487 mW.)

Flat timing (``build/flat_timing/summary.txt``, slack in ps; 18 sta sessions, about 10 minutes and 11.5 GB each):

======  ======  =====  ========  ========  =======  ===========  ===========  ==========
mode    corner  check  flat WNS  tile WNS  top WNS  flat inside  tile inside  difference
======  ======  =====  ========  ========  =======  ===========  ===========  ==========
func    SS      setup  9.36      4.04      85.82    9.36         4.04         5.32
func    SS      hold   31.67     23.14     31.67    36.97        36.97        0.00
func    TT      setup  206.71    147.23    223.20   237.39       233.77       3.62
func    TT      hold   22.79     16.75     23.96    22.79        22.79        0.00
func    FF      setup  289.13    189.94    301.49   357.86       356.06       1.80
func    FF      hold   13.34     10.71     16.77    13.34        13.34        0.00
======  ======  =====  ========  ========  =======  ===========  ===========  ==========

Shift mode gives the same hold figures and at least 5,341 ps of setup. No flat total is negative in either
mode or at any corner. The worst flat setup path lies inside a tile
(``u_survivor_select``), the worst flat hold path at SS is the top's ``scan_in[16]`` into the fabric's
acknowledge synchronizer. Through a tile's ``scan_in[0]`` pin, flat and top-alone slack agree within 1.1 ps
(setup at SS: 133.43 flat, 134.53 top alone).

The tile
--------

The tile's RTL and flow are release 1.3's, and its final DEF has release 1.3's checksum
(``c6a3f8c1...``, ``eco/narrow_reads/base.sha256``), so the tile is release 1.3's: 26,515 cells at synthesis,
31,919 placed, +4.0 ps setup at SS and +10.7 ps hold at FF, SIGNOFF PASS.

The top
-------

Every check of the top passed but two: the n-well item of ``lvs``, the command's fault that stands in
``signoff/pending`` (tried again with signoff 1.6d, the same 2,096 wells), and ``record``. The record
compares the run's figures with ``runs/signoff.csv``, whose top row was last written for release 1.3's layout.
The new layout has 3.0% more wire (322,920 against 313,431 um recorded; release 1.3.1 had 316,335 um) and six
fewer endpoints under timing exceptions (384 against 390). Run ``exceptions-1`` traced them to ``shift``, where
``rst_n`` reaches three fewer flip-flops: four of the handshake no longer take the core reset, two new ones do,
and synthesis merged the spine's first reset stage with one of them. ``exceptions`` (16 exceptions, each with a reason, none matching nothing),
``constrained`` (no unconstrained endpoint, every crossing bounded) and ``crossings`` pass. Both figures were
renewed with ``signoff run signoff/mlsd_top.toml --only routing,exceptions,record --record`` on this build.

=========================================  ==============================  ==============================
Figure                                     Release 1.3.1                   This run
=========================================  ==============================  ==============================
Top: setup at SS / hold at FF, sign-off    +89.9 / +16.4 ps                +83.6 / +16.8 ps
Top, after routing (flow): SS / FF         n/a                             +81.5 / +16.6 ps, no ECO swap
Top's synthesized / placed cells           9,510 / 12,161                  9,442 / 12,042
Top's cell area                            1,844.5 um2                     1,838.7 um2
Top's wire / vias                          316,335 um / 157,127            322,920 um / 160,923
Logic cells of the macro                   433,333                         433,274
Top's SLVT share                           7.09%                           7.78%
Static IR drop: top VDD / VSS              1.42%                           1.44% / 1.23%
Clock slew at TT: top                      34.4 ps                         36.6 ps
Power at TT: macro                         152.838 mW                      152.8 mW
Power at SS: macro                         133.119 mW                      133.1 mW
Top's bench / gatesim / faults             16 / 24 / 6 of 6                16 / 24 / 9 of 9
Top's mutants: all / control               29 of 30 / 18 of 20             29 of 30 / 18 of 20
Coverage, lines / branches                 100% / 100%                     100% (586) / 100% (174)
DRC                                        0                               0
=========================================  ==============================  ==============================

What runs next
--------------

``make signoff`` from a clean checkout of the commit with the renewed record, so that one run shows every part
passing, then ``make handoff`` on it.
