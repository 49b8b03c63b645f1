Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C) in ``func`` with 5% OCV and the
specification's uncertainty; "n/a" means the run did not reach the stage that gives the figure.

=================  ==========  =================  =========  =========  ==========  =========  ====  ===============  =================  ================
Run                Level       Stage              WNS (ps)   TNS (ps)   Hold (ps)   Overflow   DRC   Cells            Cell area (um2)    Die area (um2)
=================  ==========  =================  =========  =========  ==========  =========  ====  ===============  =================  ================
tile-synth-depth   mlsd_tile   synthesis          n/a        n/a        n/a         n/a        n/a   36,492           4,821              n/a
tile-place-1       mlsd_tile   placement          -4.7       -19.2      +8.2        0          n/a   37,285           5,380              10,052
tile-cts-1         mlsd_tile   global route       +2.7       0          +15.0 FF    0          n/a   n/a              n/a                n/a
top-place-1        mlsd_top    placement          +78.6      0          n/a         0          n/a   8,898            1,618              196,524
top-grt-trial      mlsd_top    global route       +28.6      0          +10.0 FF    0          n/a   n/a              n/a                n/a
tile-route-1       mlsd_tile   routed, ECO        +7.8       0          +8.9 FF     n/a        0     40,713           5,753              n/a
signoff-tile-1     mlsd_tile   sign-off           +7.8       0          +8.9 FF     n/a        0     n/a              n/a                n/a
top-route-1        mlsd_top    routed, ECO        +88.8      0          -2.5 FF     0          0     12,382           n/a                n/a
bench-mutants      both        RTL bench          n/a        n/a        n/a         n/a        n/a   n/a              n/a                n/a
gatesim-1          both        gate level         n/a        n/a        n/a         n/a        n/a   n/a              n/a                n/a
wells-1            mlsd_top    routed GDS         n/a        n/a        n/a         n/a        n/a   n/a              n/a                n/a
top-route-2        mlsd_top    routed, ECO        +98.0      0          +6.8 FF     0          0     13,875           n/a                n/a
signoff-tile-2     mlsd_tile   sign-off           +7.8       0          +8.9 FF     n/a        0     n/a              n/a                n/a
signoff-top-2      mlsd_top    sign-off           +87.5      0          +10.8 FF    n/a        0     13,875           n/a                n/a
own-checks-2       both        own checks         -7.3 flat  -15.5      +8.9 FF     n/a        n/a   n/a              n/a                n/a
tile-rebuild-1     mlsd_tile   routed, ECO        +7.8       0          +8.9 FF     n/a        0     n/a              n/a                n/a
power-ss-1         both        power at SS        n/a        n/a        n/a         n/a        n/a   n/a              n/a                n/a
top-trunk-trial    mlsd_top    global route       +93.3      0          +20.2 FF    0          n/a   11,553           n/a                n/a
top-route-3        mlsd_top    routed, ECO        +70.0      0          +8.4 FF     0          0     13,846           n/a                n/a
signoff-top-3      mlsd_top    sign-off           +95.8      0          +9.4 FF     n/a        0     n/a              n/a                n/a
own-checks-3       both        own checks         +0.2 flat  0          +8.9 FF     n/a        n/a   n/a              n/a                n/a
top-trunk-trial-2  mlsd_top    routed, ECO        +25.7      0          +11.3 FF    0          0     n/a              n/a                n/a
clean-signoff-1    both        make signoff       +7.8       0          +8.9 FF     n/a        0     40,713 / 13,846  n/a                n/a
handoff-1          both        views              n/a        n/a        n/a         n/a        n/a   n/a              n/a                n/a
release-1          both        release            +7.8       0          +8.9 FF     n/a        0     n/a              n/a                n/a
area-1             both        routed, read only  n/a        n/a        n/a         n/a        n/a   41,865 / 19,898  5,787.0 / 2,215.9  10,052 / 196,524
wells-2            mlsd_top    lvs item only      n/a        n/a        n/a         n/a        n/a   n/a              n/a                n/a
tile-map-1         mlsd_tile   global route       -0.9       -1.8       +12.5 FF    0          n/a   34,531           5,125.3            8,366
tile-chain-1       mlsd_tile   global route       -18.9      n/a        +14.5 FF    n/a        n/a   n/a              n/a                n/a
top-trunk-legal-1  mlsd_top    routed, ECO        +66.3      0          +13.2 FF    0          0     11,577           n/a                196,524
tile-route-2       mlsd_tile   detailed route     -0.9 GRT   -1.8 GRT   +12.5 FF    0           31   34,531           5,125.3            8,366
wells-3            mlsd_top    lvs item only      n/a        n/a        n/a         n/a        n/a   n/a              n/a                n/a
tile-route-3       mlsd_tile   routed, ECO        +7.7       0          +10.9 FF    0          0     34,090           5,076.2            8,366
signoff-tile-3     mlsd_tile   sign-off           +7.7       0          +10.9 FF    n/a        0     33,042           5,045.6            8,366
signoff-top-4      mlsd_top    sign-off           +66.7      0          +6.9 FF     0          0     10,130           1,648.6            163,750
power-ss-2         both        power at SS        n/a        n/a        n/a         n/a        n/a   n/a              n/a                n/a
clean-signoff-2    both        make signoff       +7.7       0          +10.9 FF    n/a        0     33,042 / 10,130  5,045.6 / 1,648.6  8,366 / 163,750
clean-signoff-3    both        make signoff       +7.7       0          +10.9 FF    n/a        0     33,042 / 10,130  5,045.6 / 1,648.6  8,366 / 163,750
handoff-2          both        views              n/a        n/a        n/a         n/a        n/a   n/a              n/a                n/a
release-1-1        both        release            +7.7       0          +10.9 FF    n/a        0     n/a              n/a                n/a
clean-signoff-4    both        make signoff       +7.7       0          +10.9 FF    n/a        0     33,042 / 10,130  5,045.6 / 1,648.6  8,366 / 163,750
tile-stitch-1      mlsd_tile   routed, ECO        +10.4      0          +12.2 FF    0          0     31,573           n/a                8,366
power-1            mlsd_tile   power at TT        n/a        n/a        n/a         n/a        n/a   n/a              n/a                n/a
flat-shift-1       both        flat, shift, SS    +5557.7    0          +22.7 SS    n/a        n/a   n/a              n/a                n/a
hrdata-trace-1     mlsd_top    rtl, equiv only    n/a        n/a        n/a         n/a        n/a   n/a              n/a                n/a
top-spine-1        mlsd_top    global route       +104.4     0          +17.0 FF    0          n/a   n/a              n/a                163,750
tile-gates-1       mlsd_tile   routed, ECO        +6.6       0          +8.2 FF     0          0     31,411           4,941.7            8,366
glitch-1           mlsd_tile   SDF simulation     n/a        n/a        n/a         n/a        n/a   n/a              n/a                n/a
signoff-record-1   both        signoff --record   +6.6       0          +8.2 FF     n/a        0     31,411 / 11,775  4,941.7 / 1,792.0  8,366 / 163,750
clean-signoff-5    both        make signoff       +6.6       0          +8.2 FF     n/a        0     31,411 / 11,775  4,941.7 / 1,792.0  8,366 / 163,750
handoff-3          both        views              n/a        n/a        n/a         n/a        n/a   n/a              n/a                n/a
release-1-2        both        release record     +6.6       0          +8.2 FF     n/a        0     31,411 / 11,775  4,941.7 / 1,792.0  8,366 / 163,750
eco-swaps-1        mlsd_tile   routed, ECO        +3.1       0          +11.4 FF    n/a        n/a   n/a              n/a                n/a
spares-1           both        placement          -1.7       -1.8       +8.1        n/a        n/a   n/a              n/a                n/a
input-hold-1       both        flat hold, FF      n/a        n/a        +69.3 FF    n/a        n/a   n/a              n/a                n/a
clean-signoff-6    both        make signoff       +4.0       0          +10.7 FF    n/a        0     31,919 / 12,161  5,004.4 / 1,844.5  8,366 / 163,750
rehearsal-1        mlsd_tile   metal-only change  +3.9       0          +10.6 FF    n/a        0     n/a              n/a                n/a
rehearsal-2        mlsd_tile   metal-only change  +4.0       0          +10.7 FF    n/a        0     n/a              n/a                n/a
clean-signoff-7    both        make signoff       +4.0       0          +10.7 FF    n/a        0     31,919 / 12,161  5,004.4 / 1,844.5  8,366 / 163,750
handoff-4          both        views              n/a        n/a        n/a         n/a        n/a   n/a              n/a                n/a
release-1-3        both        release record     +4.0       0          +10.7 FF    n/a        0     31,919 / 12,161  5,004.4 / 1,844.5  8,366 / 163,750
metal-rev1-1       mlsd_top    metal-only change  +89.9      0          +16.4 FF    n/a        0     12,161           1,844.5            163,750
rehearsal-3        mlsd_tile   metal-only change  +4.0       0          +10.7 FF    n/a        0     n/a              n/a                n/a
clean-signoff-8    both        make signoff       +4.0       0          +10.7 FF    n/a        0     31,919 / 12,161  5,004.4 / 1,844.5  8,366 / 163,750
handoff-5          both        views              n/a        n/a        n/a         n/a        n/a   n/a              n/a                n/a
release-1-3-1      both        release record     +4.0       0          +10.7 FF    n/a        0     31,919 / 12,161  5,004.4 / 1,844.5  8,366 / 163,750
busy-handshake-1   mlsd_top    RTL bench          n/a        n/a        n/a         n/a        n/a   n/a              n/a                n/a
busy-figures-1     mlsd_top    RTL probe          n/a        n/a        n/a         n/a        n/a   n/a              n/a                n/a
clean-signoff-9    both        make signoff       +4.0       0          +10.7 FF    n/a        0     31,919 / 12,042  5,004.4 / 1,838.7  8,366 / 163,750
handoff-6          both        views              n/a        n/a        n/a         n/a        n/a   n/a              n/a                n/a
exceptions-1       mlsd_top    timing probe       n/a        n/a        n/a         n/a        n/a   n/a              n/a                n/a
chain-hold-1       mlsd_top    hold probe         n/a        n/a        n/a         n/a        n/a   n/a              n/a                n/a
input-budget-1     mlsd_tile   global route       +5.0       0          +15.2 FF    n/a        n/a   n/a              n/a                n/a
input-budget-1     mlsd_tile   routed, ECO        +3.1       0          +10.5 FF    n/a        0     31,594           4,981              n/a
clean-signoff-10   both        make signoff       +4.0       0          +10.7 FF    n/a        0     31,919 / 12,042  5,004.4 / 1,838.7  8,366 / 163,750
release-1-4        both        release record     +4.0       0          +10.7 FF    n/a        0     31,919 / 12,042  5,004.4 / 1,838.7  8,366 / 163,750
=================  ==========  =================  =========  =========  ==========  =========  ====  ===============  =================  ================

Cells counts the cells of the level named (the top's own without the tiles, and in ``area-1`` also the tap and
end-cap cells), in the netlist at synthesis and placed after it, Cell area is their area and Die area that of the
level's outline. A row of both levels gives the tile before the slash and the top after it, and in these three
columns n/a means that the record states no such figure.

Records: ``tile-synth-depth.rst``, ``tile-place-1.rst``, ``tile-cts-1.rst``, ``top-place-1.rst``, ``bench-mutants.rst``,
``top-grt-trial.rst``, ``tile-route-1.rst``, ``signoff-tile-1.rst``, ``top-route-1.rst``, ``signoff-top-1.rst``,
``own-checks-1.rst``, ``gatesim-1.rst``, ``wells-1.rst``, ``top-route-2.rst``, ``signoff-tile-2.rst``,
``signoff-top-2.rst``, ``own-checks-2.rst``, ``tile-rebuild-1.rst``,
``power-ss-1.rst``, ``top-trunk-trial.rst``, ``top-route-3.rst``, ``signoff-top-3.rst``,
``own-checks-3.rst``, ``top-trunk-trial-2.rst``, ``clean-signoff-1.rst``, ``handoff-1.rst``, ``release-1.rst``,
``area-1.rst``, ``wells-2.rst``, ``tile-map-1.rst``, ``tile-chain-1.rst``, ``top-trunk-legal-1.rst``, ``tile-route-2.rst``,
``wells-3.rst``, ``tile-route-3.rst``,
``signoff-tile-3.rst``, ``signoff-top-4.rst``,
``power-ss-2.rst``,
``clean-signoff-2.rst``, ``clean-signoff-3.rst``, ``handoff-2.rst``, ``release-1-1.rst``,
``clean-signoff-4.rst``, ``tile-stitch-1.rst``, ``power-1.rst``, ``flat-shift-1.rst``, ``hrdata-trace-1.rst``,
``glitch-1.rst``, ``tile-gates-1.rst``, ``top-spine-1.rst``, ``signoff-record-1.rst``,
``clean-signoff-5.rst``, ``handoff-3.rst``, ``release-1-2.rst``, ``eco-swaps-1.rst``, ``spares-1.rst``,
``input-hold-1.rst``, ``clean-signoff-6.rst``, ``rehearsal-1.rst``, ``release-1-3.rst``, ``rehearsal-2.rst``,
``clean-signoff-7.rst``, ``handoff-4.rst``, ``metal-rev1-1.rst``, ``rehearsal-3.rst``, ``clean-signoff-8.rst``,
``handoff-5.rst``, ``release-1-3-1.rst``, ``busy-handshake-1.rst``, ``busy-figures-1.rst``, ``clean-signoff-9.rst``, ``handoff-6.rst``,
``exceptions-1.rst``, ``release-1-4.rst``, ``chain-hold-1.rst``, ``input-budget-1.rst``, ``clean-signoff-10.rst``.
The DRC column counts the router's markers; the decks' own DRC is in the
sign-off records.
