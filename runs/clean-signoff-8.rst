Release 1.3.1 from a clean checkout
===================================

Run ``clean-signoff-8``: ``make signoff`` in a fresh clone of 28459c7 (the narrow-read change on release 1.3's
base), from an empty build folder (a link to a new folder under /var/cache), on 15 cores. Nothing in the clone
was changed while it ran. Beside it ran the whole sign-off of the committed change on a copy of release 1.3's
build (``rec11``, ``runs/metal-rev1-1.rst``) during the tile build, two short bench runs with a mutant planted
by hand, a CI dry run of 7f89d2d (passed, 24 min 32 s) during the top's sign-off, and, once the changed top's
sign-off had ended, ``make handoff`` in this clone (``handoff-5``).

::

    make signoff: tile build starts at 13:26:22
    make signoff: signoff-tile starts beside top-gds and top-change at 15:25:29
    make signoff: top-gds ends at 16:02:40
    make signoff: top-change ends at 16:10:29
    make signoff: signoff-tile ends at 16:10:29
    make signoff: signoff-change starts beside scan-shift xprop xprop-change final-checks change-base-layers change-rtl-base at 16:10:29
    make signoff: signoff-change ends; macro-power starts at 17:06:05
    make signoff: macro-power ends; flat-timing starts at 17:18:21
    make signoff: all parts end at 17:40:19
    make signoff: every part passed

    SIGNOFF PASS mlsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN mlsd_top_narrow_reads (not signed off): 31 passed; open: lvs; not applicable: antenna, rebuilt
    build/flow_tile/final.def: OK
    build/flow_top/final.def: OK
    gds_digest: f38761733a66c8a14598d69eae9f4446e68a6fd8ee0ef8871e18084e86594776 build/flow_tile/final.gds (146 cells, 410508 shapes)
    check_held: PASS every cell, block pin, supply and unchanged net is as it was
    check_clock_spacing: closest net109 to clknet_0_hclk on M5, 120.0 nm against 48
    check_clock_spacing: PASS every changed wire keeps the clock nets' spacing (239580 pairs measured)
    scan_shift: PASS, 17 chains
    xprop: PASS, 922 checks over 349 clk and 125 hclk edges, 8 output beats      (base RTL)
    xprop: PASS, 922 checks over 349 clk and 125 hclk edges, 8 output beats      (changed RTL)
    check_wells: PASS, 131 n-wells, 131 tapped, none over 30.0 um from a tap
    check_wells: PASS, 3317 n-wells, 3317 tapped, none over 30.0 um from a tap
    check_slice_columns: 3320 registers, 0 outside their column
    check_slvt_share: 31871 cells, LVT 29611, RVT 1217, SLVT 1043 (3.27%, limit 28%)
    check_slvt_share: 12059 cells, LVT 3791, RVT 7413, SLVT 855 (7.09%, limit 28%)
    check_utilization: cells 62.83% of the core, 63.22% with taps, 31919 of 31919 cells placed
    check_utilization: cells 6.60% of the core, 7.18% with taps, 12161 of 12161 cells placed
    check_spares: PASS build/flow_tile/final.odb
    check_spares: group south2, 10 used, 9 left          (every other group: 0 used, 19 left)
    check_spares: PASS build/eco_top/final.odb
    check_clock_network: 6229 cells on the clock network of build/flow_tile/route.odb, 6229 of build/flow_tile/final.odb
    check_clock_network: 3180 cells on the clock network of build/flow_top/route.odb, 3180 of build/eco_top/final.odb
    compare_base_layers: PASS every base layer is the same
    moved_cell: PASS every comparison fails on its bad input
    rtl_against_base: registers named: ahb_hrdata, u_ahb_slave.hreadyout, u_ahb_slave.hresp
    change-rtl-base: PASS, and the check fails on the changed top as it must
    macro_power: PASS, 152.8 mW at TT
    macro_power: PASS, 133.1 mW at SS
    flat_timing: PASS

The base
--------

The rebuilt base is release 1.3's: both final DEFs pass ``sha256sum --check`` against the checksums recorded
from ``clean-signoff-7`` (``eco/narrow_reads/base.sha256``), and the tile's GDS has the geometry digest of
release 1.3's. The tile's sign-off gives the same 89 figures as ``clean-signoff-7``'s but the simulation time.
No saved database and no network were used: the clone and its build folder began empty.

The change
----------

The stage routed the change in two rounds, as on the copy of release 1.3's build (``metal-rev1-1``): round 1
left the router no marker and the corner check one (M3.S.6 at 163.071, 16.530 um), which round 2 routed away
with four corners guarded. The changed top's final DEF equals that of ``eco_top11`` in ``metal-rev1-1`` but
for its header, and its netlist is the same file, so the whole sign-off of run ``rec11`` holds for it as well;
this run's sign-off of the changed top gives the same checks and figures (setup +89.9 ps at SS, hold +16.4 ps
at FF, 152.84 mW at TT, wire 316,335 um), now with ``record`` passing against them (19 of 19).

Every base layer of the changed top, tiles merged, is the base's: ``well`` to ``LVT``, V0 and M1 included. The
layers that differ, in um2 of XOR against the base: V1 0.0045, M2 0.8530, V2 0.0473, M3 1.1651, V3 0.0194, M4
2.6230, V4 0.0196, M5 3.4773, V5 0.0015, M6 0.0045; M7 and above are the same. With a spare moved by two sites,
the held-layout check and the base-layer comparison each fail (1 component, 13 base layers); with no spare
listed as used, the spare check fails on ``spare_south2_and20``; with ``u_ahb_slave.hrdata[0]`` on another
``hclk`` leaf, the clock-network check fails.

Slack through each used spare, from the stage's timer on the changed top's extraction (ps):

========================  ========  ======  ======  =======  =====  =====
Spare                     Setup SS  TT      FF      Hold SS  TT     FF
========================  ========  ======  ======  =======  =====  =====
``spare_south2_aoi210``   697.9     854.3   939.9   144.0    102.1  74.0
``spare_south2_nor20``    691.1     847.0   934.6   147.4    103.9  75.1
``spare_south2_nand20``   691.1     847.0   934.6   144.0    102.1  74.0
``spare_south2_and20``    691.1     847.0   934.6   127.4    90.9   66.9
``spare_south2_inv1``     743.9     893.8   973.5   121.8    86.2   62.6
``spare_south2_inv0``     691.8     848.8   936.6   160.4    114.0  84.5
``spare_south2_nor21``    691.8     848.8   936.6   121.8    86.2   62.6
``spare_south2_ao221``    811.2     932.2   997.8   148.3    103.1  73.4
``spare_south2_xnor20``   827.9     946.3   1008.6  112.6    79.0   55.7
``spare_south2_xor20``    691.1     847.0   934.6   120.3    83.5   58.9
========================  ========  ======  ======  =======  =====  =====

The AHB-Lite inputs keep their 1.2 ns budget of the 2.5 ns period; the worst path through a spare has 691.1
ps of setup to spare at SS and 55.7 ps of hold at FF, and the top's worst paths are the base's.

Figures
-------

=========================================  ==============================  ==============================
Figure                                     ``clean-signoff-7`` (1.3)       ``clean-signoff-8`` (1.3.1)
=========================================  ==============================  ==============================
Tile: setup at SS / hold at FF, sign-off   +4.0 / +10.7 ps                 +4.0 / +10.7 ps
Top: setup at SS / hold at FF, sign-off    +89.9 / +16.4 ps                +89.9 / +16.4 ps
Top's own power at TT / SS                 9.096 / 7.504 mW                9.099 / 7.506 mW
Macro at TT / SS                           152.835 / 133.117 mW            152.838 / 133.119 mW
Top's wire / vias, sign-off                316,089 um / 157,010            316,335 um / 157,127
Flat: setup at SS / hold at FF             +9.97 / +13.34 ps               +9.97 / +13.34 ps
Top's mutants, all / control               30 of 30 / 18 of 20             29 of 30 / 18 of 20
Top's bench / gatesim items                15 / 22                         16 / 24
``make signoff``                           5 h 17 min                      4 h 14 min
=========================================  ==============================  ==============================

Flat timing of the changed top with its sixteen tiles (``scripts/flat_timing.sh`` on ``build/eco_top``'s
netlist and SPEF) met every mode and corner and gives release 1.3's figures: worst +9.97 ps of setup at SS and
+13.34 ps of hold at FF, both inside a tile, and the tiles' chain inputs within 1 ps of the top alone (+110.68
against +111.68 ps setup at SS, +73.91 against +73.96 ps hold at FF). Only the top alone's hold at TT moved,
by 0.01 ps (24.04 against 24.03 ps).

The top's one n-well item of ``lvs`` fails as in every release, tried again here with signoff 1.6d: the same
2,096 wells, the tiles' own, on the ``tool:`` row of ``signoff/pending``::

    OPEN  lvs          6 of 7 items passed, 374 s
            fail wells: 2096 n-wells reach no tap (fill every row): 188.973,359.91 um, 188.973,360.45 um, ...

The new mutant survivor (``step_slot[i-1]`` inverted in the row-4 east tile) is that of ``rec11``: the draw
follows the changed RTL, and the mutant changes no output (design review V2).

``make signoff`` took 4 h 14 min, against 5 h 17 min for ``clean-signoff-7``: the top's build took 37 min and its
sign-off 56 min (about 1 h each in ``clean-signoff-7``, which shared the machine with rehearsal runs), and the
change stage 8 min.
