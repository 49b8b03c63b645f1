Release 1.4's own commit from a clean checkout
==============================================

Run ``clean-signoff-10``: ``make signoff`` in a fresh clone of 7516b9e, release 1.4's commit, from an empty
build folder under /var/cache, on 15 cores. Nothing in the clone was changed while it ran. Beside it ran, in
other clones and build folders: two builds of the tile to global route and one to its final database
(``input-budget-1``), a retry of the top's ``lvs`` on ``clean-signoff-9``'s build, the probes of
``chain-hold-1``, and a CI dry run of 01578e1 (passed, 16 min 29 s, during the top's build).

::

    make signoff: tile build starts at 15:56:30
    make signoff: signoff-tile starts beside top-gds at 17:45:50
    make signoff: top-gds ends at 18:41:43
    make signoff: signoff-top starts beside scan-shift xprop final-checks at 18:41:43
    make signoff: signoff-top ends; macro-power starts at 19:48:42
    make signoff: macro-power ends; flat-timing starts at 20:06:33
    make signoff: all parts end at 20:39:15
    make signoff: every part passed

    SIGNOFF PASS mlsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    OPEN  lvs          6 of 7 items passed, 596 s
            fail wells: 2096 n-wells reach no tap (fill every row) ... [open: tool: ...]
    SIGNOFF OPEN mlsd_top (not signed off): 30 passed; open: lvs; not applicable: frozen, antenna, rebuilt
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

``make signoff`` ended in 4 h 42 min with every part passing. The top's sign-off is OPEN on the n-well item of
``lvs`` alone, the command's fault in ``signoff/pending`` (tried again here with signoff 1.6d: the same 2,096
wells, the tiles' own), so the top is not signed off; ``record`` passes with the figures renewed after
``clean-signoff-9``.

The layouts are ``clean-signoff-9``'s: the final DEFs of the tile and the top have the same MD5 as that run's
(``f3b530f3...`` and ``10748b1e...``), and ``scripts/gds_digest.py`` gives the same geometry digest for each
final GDS (tile ``f3876173...``, 146 cells and 410,508 shapes; top ``1719f3de...``, 204 cells and 599,846
shapes); the GDS files themselves differ in bytes. The sign-off figures equal ``clean-signoff-9``'s: tile +4.04
ps setup at SS and +10.71 ps hold at FF, 8.984 mW at TT; top +83.59 / +16.77 ps, 152.8 mW at TT, 12,042 placed
cells, 322,920 um of wire, 384 excepted endpoints, clock slew 36.6 ps at TT.

Flat timing (``build/flat_timing/summary.txt``, slack in ps), the same as ``clean-signoff-9`` in every row:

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

Shift mode gives the same hold figures and at least 5,341 ps of setup; no flat total is negative. Chain inputs,
flat against the top alone: +133.43 / +134.53 ps setup at SS, +74.33 / +74.38 ps hold at FF.
