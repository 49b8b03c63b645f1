Hand-off views of release 1.4
=============================

Run ``handoff-6``: ``make handoff`` in a clone of 1e12aba whose build folder is the one that ``make signoff`` of
``clean-signoff-9`` filled from empty. It started once that run's top had been built (06:45), beside the top's
sign-off; every stage reported itself up to date, so the views were written from that build. The build
inputs of 1e12aba equal those of a2dd360, the commit of ``clean-signoff-9`` (they differ in the bench, the
documents and ``scripts/busy_figures.sh``). It took 13 min 20 s, exit 0, with 116 PASS lines and no line
starting with FAIL. None of the views is committed.

::

    PASS pins: 375 signal pins for 375 ports, missing none, extra or reversed none
    PASS block content: 9915333 shapes under mlsd_tile here, 9915333 in its own GDS
    PASS model ss clk insertion: rise 625.74000 to 725.57000 ps, fall 687.15000 to 792.27000 ps
    PASS model tt clk insertion: rise 489.19000 to 563.04000 ps, fall 523.00000 to 601.04000 ps
    PASS model ff clk insertion: rise 410.79000 to 469.44000 ps, fall 431.53000 to 493.69000 ps
    PASS model ss hclk insertion: rise 79.77000 to 96.92000 ps, fall 90.66000 to 107.35000 ps
    readback: mlsd_tile func, worst setup slack at SS 4.0 ps
    readback: mlsd_tile func, worst hold slack at FF 11.5 ps
    readback: mlsd_top func, worst setup slack at SS 84.5 ps
    readback: mlsd_top func, worst hold slack at FF 16.7 ps
    readback: mlsd_top shift, worst setup slack at SS 5323.3 ps
    readback: mlsd_top shift, worst hold slack at FF 16.7 ps

Views against release 1.3's
---------------------------

``scripts/compare_views.py`` compared the views by content with release 1.3's (``handoff-4``, digests in
``eco/narrow_reads/base_views.txt``), by hand::

    compare_views: same     mlsd_tile/mlsd_tile.func.sdc      (and every other view of the tile)
    compare_views: differs  mlsd_top/mlsd_top.func.sdc
    compare_views: differs  mlsd_top/mlsd_top.gds
    compare_views: same     mlsd_top/mlsd_top.lef, bytes the same
    compare_views: differs  mlsd_top/mlsd_top.shift.sdc
    compare_views: differs  mlsd_top/mlsd_top.v
    compare_views: differs  mlsd_top/mlsd_top_ff.lib          (and the SS and TT models)
    compare_views: differs  mlsd_top/mlsd_top_ff.spef         (and the SS and TT files)
    compare_views: 12 views the same, 10 differ

Every view of the tile is release 1.3's, as its final DEF is (``clean-signoff-9``). The top's LEF is release
1.3's byte for byte, so the outline, pins and obstructions are unchanged. The top's SDC files differ in the
registers that stand for the mean clock arrival (``-reference_pin``), which the hand-off picks from the new
layout; the netlist, GDS, SPEF and Liberty models are the new layout's. Against release 1.3's hand-off, the
macro's ``clk`` insertion at SS is 625.74 to 725.57 ps (621.96 to 723.25 ps) and at FF 410.79 to 469.44 ps
(408.47 to 470.91 ps), and ``hclk``'s at SS 79.77 to 96.92 ps.
