Release 1.3 candidate from a clean checkout
===========================================

Run ``clean-signoff-6``: ``make signoff`` in a fresh clone of 953ed36 (spare cells in both levels and the mended
ECO stage, with release 1.2's figures in ``runs/signoff.csv``), from an empty build folder (a link to a new
folder under /var/cache), on 15 cores. Nothing in the clone was changed while it ran. Beside it ran a scratch
build of the tile that was stopped at global route, two CI dry runs, the flat half of ``input-hold-1`` on
release 1.2's build, the rehearsal on a copy of this run's tile (``rehearsal-1``), the top's ``record`` renewal
in another clone, and, during flat timing, ``make handoff`` in this clone.

::

    make signoff: tile build starts at 19:25:36
    make signoff: signoff-tile starts beside top-gds at 21:28:16
    make signoff: top-gds ends at 22:20:10
    make signoff: signoff-tile ends at 22:20:10
    make signoff: signoff-top starts beside scan-shift xprop final-checks at 22:20:10
    make signoff: signoff-top ends; macro-power starts at 23:09:23
    make signoff: macro-power ends; flat-timing starts at 23:25:59
    make signoff: all parts end at 23:59:41
    make signoff: FAIL in signoff-top
    make signoff exit 2 after 16445 s

    SIGNOFF PASS mlsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL mlsd_top (not signed off): 28 passed; failed: record; open: lvs; not applicable: frozen, antenna, rebuilt, faults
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

The tile passed every check of the command, ``record`` included (17 figures within 2% of release 1.2's). The top
failed ``record`` alone, besides the n-well item of ``lvs`` that stands in ``signoff/pending`` as a fault of the
command (2,096 wells, the tiles' own, again under signoff 1.6d)::

    fail cell_area_um2: 1844.5, recorded as 1792 (within 35.8)

The spares add 29.2 um2 to the top and its repair cells another 23 um2. ``signoff run signoff/mlsd_top.toml
--only placement --record`` on this build renewed that figure (1,844.53 um2, commit c86d313); the top's other
figures lie within 2% of the recorded ones (power 152.83 against 151.54 mW, wire 316,089 against 313,431 um,
setup 89.9 against 94.6 ps). Since the release needs one untouched run that passes, this run is the candidate's
and the next clean run of the head is the release run. The flow's stages have not changed since 953ed36, so that
run rebuilds these databases.

The ECO stages
--------------

::

    route: ss setup WNS -0.5 ps TNS -0.5 ps, hold WNS 37.0 ps TNS 0.0 ps
    route: ff setup WNS 179.3 ps TNS 0.0 ps, hold WNS 13.3 ps TNS 0.0 ps
    eco: 6229 instances on the clock network keep their masters
    eco: round 0, 4 failing paths, setup -0.5 ps at SS before, 4 cells to SLVT, 0 taken back for hold, after: setup 4.0 ps at SS, hold 13.3 ps at FF
    eco: before setup -0.5 ps at SS, hold 13.3 ps at FF, SLVT 3.26%; after setup 4.0 ps, hold 13.3 ps, SLVT 3.27%

    (top) eco: 3180 instances on the clock network keep their masters
    (top) eco: before setup 88.6 ps at SS, hold 14.1 ps at FF, SLVT 7.03%; after setup 88.6 ps, hold 14.1 ps, SLVT 7.03%

======================================  ==============================  ==============================
ECO stage                               Release 1.2 (tile; top)         1.3 candidate (tile; top)
======================================  ==============================  ==============================
Swaps by round                          66, 734; none                   4; none
Setup at SS before / after, flow (ps)   -2.3 / +6.6; +98.0 / +98.0      -0.5 / +4.0; +88.6 / +88.6
Hold at FF before / after, flow (ps)    +11.4 / +8.2; +17.8 / +17.8     +13.3 / +13.3; +14.1 / +14.1
SLVT share after the ECO                4.06%; 5.77%                    3.27%; 7.09%
Setup at SS / hold at FF, sign-off      +6.6 / +8.2; +94.6 / +17.8      +4.0 / +10.7; +89.9 / +16.4
======================================  ==============================  ==============================

The SLVT shares include the spares' SLVT gates (408 in the tile, 1.3 points; 204 at the top, 1.7 points). The
clock-network check passes at both levels; planted on a copy of this run's tile, one leaf buffer swapped to SLVT
makes it fail::

    plant: clkbuf_leaf_37_u_register_exchange.g_bank\[1\].clk_bank BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL
    check_clock_network: FAIL clkbuf_leaf_37_u_register_exchange.g_bank\[1\].clk_bank is BUFx8_ASAP7_75t_SL, was BUFx8_ASAP7_75t_L
    check_clock_network: FAIL 1 differences

and on another copy, ``scripts/check_spares.tcl`` fails on one spare moved two sites and one swapped to RVT::

    check_spares: FAIL spare_g01_nand20 is NAND2x1_ASAP7_75t_R, not NAND2x1_ASAP7_75t_SL
    check_spares: FAIL 3 failures in .../spare.odb

(The plants were made with a scratch OpenROAD script: ``swapMaster`` on the first ``clkbuf_leaf_*``, and
``setLocation`` by 108 nm and ``swapMaster`` on two spares after clearing their do-not-touch and fixed flags.)

Spares
------

The tile's 24 groups lie within 12.9 um of every register and the top's 12 within 34.5 um of every one of its
own registers (the latter measured with the script of c86d313, which leaves the tile blocks out; this run's own
check printed the distance to a tile block, 65.2 um). No stage moved, sized or removed a spare. Sign-off's
structure, equivalence, RTL, gate-level and electrical checks pass at both levels with the spares' open outputs
and tied inputs in the netlists.

Power
-----

::

    Power at TT (mW)
    level                            total     clock   share   leakage
    mlsd_tile, each                  8.984     1.744   19.4%     0.062
    mlsd_top, own cells              9.096     3.421   37.6%     0.020
    macro, 16 tiles and top        152.835    31.328   20.5%     1.006

    Power at SS (mW)
    level                            total     clock   share   leakage
    mlsd_tile, each                  7.851     1.481   18.9%     0.551
    mlsd_top, own cells              7.504     2.766   36.9%     0.152
    macro, 16 tiles and top        133.117    26.459   19.9%     8.970

Against release 1.2 (151.539 and 133.228 mW) the macro takes 1.30 mW more at TT (0.85%) and 0.11 mW less at SS.
Leakage fell at both corners, since the ECO swapped 4 cells to SLVT instead of 800, so the rise is not the
spares' leakage. The spare flip-flops are clocked (48 a tile, 24 at the top; about 0.02 mW a tile by the
average clock power of a register), and the rest moved with the new placement and trees, which was not traced
further.

Hold buffers
------------

``scripts/hold_buffers.tcl`` on the final databases: tile 784 (scan hops 220, input ports 528, functional 33,
chain inputs 3) against 712, top 1,151 (781, 211, 143, 16) against 1,085. The tile's rise is at its inputs,
whose budget causes them (``input-hold-1``); the top's functional buffers rose from 57 to 143, which was not
traced.

Flat timing (``scripts/flat_timing.sh``, 18 sessions, two at a time, 34 minutes beside the CI dry run and the
hand-off)::

    mode   corner  check    flat WNS      flat TNS    tile WNS     top WNS  flat inside  tile inside  difference
    func   SS      setup        9.97          0.00        4.04       91.96         9.97         4.04        5.93
    func   SS      hold        33.66          0.00       23.14       33.66        36.97        36.97        0.00
    func   TT      setup      205.63          0.00      147.23      223.32       237.99       233.77        4.22
    func   TT      hold        22.79          0.00       16.75       24.03        22.79        22.79        0.00
    func   FF      setup      284.79          0.00      189.94      291.43       358.34       356.06        2.28
    func   FF      hold        13.34          0.00       10.71       16.40        13.34        13.34        0.00
    shift  SS      setup     5414.26          0.00     3084.21     5391.02      9106.97      9101.04        5.93
    shift  SS      hold        33.66          0.00       23.14       33.66        36.97        36.97        0.00
    shift  TT      setup     5512.65          0.00     3587.92     5495.43      9334.99      9330.77        4.22
    shift  TT      hold        22.79          0.00       16.75       24.03        22.79        22.79        0.00
    shift  FF      setup     5581.72          0.00     3867.49     5567.55      9455.34      9453.06        2.28
    shift  FF      hold        13.34          0.00       10.71       16.40        13.34        13.34        0.00
    Chain inputs: the worst path through the scan_in[0] pin of a tile from its head flop, flat and with the top alone
    mode   corner  check        flat         top  difference
    func   SS      setup      110.68      111.68       -1.00
    func   SS      hold       165.70      165.94       -0.24
    func   TT      setup      265.40      266.16       -0.76
    func   TT      hold       107.22      107.28       -0.06
    func   FF      setup      367.33      367.86       -0.53
    func   FF      hold        73.91       73.96       -0.05
    shift  SS      setup     9207.68     9208.68       -1.00
    shift  SS      hold       165.70      165.94       -0.24
    shift  TT      setup     9362.41     9363.16       -0.75
    shift  TT      hold       107.22      107.28       -0.06
    shift  FF      setup     9464.33     9464.86       -0.53
    shift  FF      hold        73.91       73.96       -0.05

Every mode and corner is met flat. The worst setup at SS (+9.97 ps) and hold at FF (+13.34 ps) lie inside a tile
(a survivor-select path into the path metrics), against +12.00 and +9.81 ps in release 1.2. Flat and the top
alone agree within 1 ps on the chain inputs.

Hand-off
--------

``make handoff`` in this clone, after the top's sign-off, wrote every view and read each back in 12 min 31 s
(116 PASS lines, none failing, exit 0). The tile's model gives a clock insertion (rise) of 264.6 to 322.9 ps at SS
and 158.9 to 193.0 ps at FF, against 243.7 to 312.2 and 157.1 to 190.8 ps in release 1.2; the macro's model
621.96 to 723.25 ps at SS and 408.47 to 470.91 ps at FF, against 599.7 to 689.5 and 404.7 to 455.9 ps.

``make signoff`` took 4 h 34 min (16,445 s), beside the runs listed above.
