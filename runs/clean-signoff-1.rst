make signoff from an empty build folder
=======================================

Run ``clean-signoff-1``: ``make signoff`` in a fresh clone of commit 0f8b8e2 with an empty build folder, an empty
home directory and only the tool paths in the environment (``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``), on the
15-core machine, with the thread counts of the Makefile. Both levels were built from synthesis to GDS, ECO
stages included, and signed off, and then every own check of the target ran. The run took 4 h 14 min and ended with every part passed::

    make signoff: tile build starts at 02:38:34
    make signoff: signoff-tile starts beside top-gds at 05:13:45
    make signoff: top-gds ends at 05:48:02
    make signoff: signoff-tile ends at 05:48:02
    make signoff: signoff-top starts beside scan-shift xprop final-checks at 05:48:02
    make signoff: signoff-top ends; flat-timing starts at 06:31:28
    flat_timing: PASS
    make signoff: all parts end at 06:52:24
    make signoff: every part passed

The tile took 2 h 35 min to GDS, 1 h 56 min of it in detailed routing, its sign-off 16 minutes, the top 34 minutes
to GDS (19 minutes in detailed routing) and its sign-off 43 minutes.

Verdicts
--------

::

    SIGNOFF PASS mlsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN mlsd_top (not signed off): 29 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults
    scan_shift: PASS, 17 chains
    xprop: PASS, 922 checks over 349 clk and 125 hclk edges, 8 output beats
    check_wells: PASS, 144 n-wells, 144 tapped, none over 30.0 um from a tap
    check_wells: PASS, 3650 n-wells, 3650 tapped, none over 30.0 um from a tap
    check_slice_columns: PASS
    check_slvt_share: PASS     (tile 2.37%, top 3.23%)
    check_utilization: PASS    (tile 60.21% with taps, top 6.61% of the core outside the tiles)
    flat_timing: PASS         (18 sessions, 2 at a time, 21 minutes, at most 14.1 GB each)

Flat timing of the top with its sixteen routed tiles against each level alone (slack in ps), as in
``own-checks-3``::

    mode   corner  check    flat WNS      flat TNS    tile WNS     top WNS  flat inside  tile inside  difference
    func   SS      setup        0.20          0.00        7.81       96.41         7.81         7.81        0.00
    func   SS      hold        20.15          0.00       19.60       27.75        20.15        19.60        0.55
    func   FF      setup      223.31          0.00      183.02      267.29       365.46       362.86        2.60
    func   FF      hold         8.89          0.00        8.89        9.36         8.89         8.89        0.00
    shift  SS      hold        38.35          0.00       19.60       41.69        38.35        19.60       18.75
    shift  FF      hold         9.36          0.00        8.89        9.36        13.50         8.89        4.61

The worst flat path is still the chain input ``scan_in[14]`` into the row-7 west tile (+0.20 ps).

The top's open item is the ``wells`` item of ``lvs``, the command's fault described in ``wells-1``; it was tried
again with the same command version (1.6d) before this run and reports the same 2,304 wells.

Reproduction
------------

The rebuilt levels are the same as those of the runs before: the tile's final DEF, netlist, ECO swaps and all
three timing views have the SHA-256 of ``tile-route-1``, and the top's final DEF and netlist those of
``top-route-3``. The GDS files differ in bytes only. Every figure of both sign-offs equals that of
``signoff-tile-2`` and ``signoff-top-3``:

==============================  ======================  ======================
Figure                          ``mlsd_tile``           ``mlsd_top``
==============================  ======================  ======================
Setup at SS                     +7.8 ps                 +95.8 ps
Hold at FF                      +8.9 ps                 +9.4 ps
Mean clock arrival at SS        309 ps                  817 ps
Clock slew at TT (limit 60)     20.4 ps                 30.7 ps
Power at TT, workload           10.87 mW                186.5 mW with its tiles
Static IR drop                  0.32%                   1.73%
Placed cells                    40,713                  13,846 (544,366 logic cells with the tiles)
Lines and branches covered      100% and 100%           100% and 100%
Mutants caught, all / control   100% / 100%             100% / 90%
Deck DRC                        0                       0
==============================  ======================  ======================

Side by side
------------

``make signoff`` now runs the tile's sign-off beside the top's build and the top's sign-off beside the scan, X
and layout checks, and flat timing alone; this run is the first with that order. Beside it, in a second clone,
the release runs and the hand-off views ran on the same build (``release-1``, ``handoff-1``). At 05:54 the
machine's 47 GB ran out with the top's sign-off, the top's release run, the hand-off views and the scan shift
simulation all loaded, and the kernel killed the release run (exit status 137). The run of ``make signoff``
itself lost nothing. The top's release run was started again after flat timing had ended.
