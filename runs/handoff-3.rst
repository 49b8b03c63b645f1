Hand-off views of release 1.2
=============================

Run ``handoff-3``: ``make handoff`` in the clone of commit cd25c13 in which ``make signoff`` (run
``clean-signoff-5``) had built both levels from an empty build folder. It was started once that run's sign-off of
the top had ended, beside the run's power and flat timing parts, which read the same final databases; every
stage reported itself up to date, so the views were written from that build. It took 10 min 3 s (16:42 to
16:52). None of the views is committed.

The manifest (``build/handoff/MANIFEST.txt``, sizes in bytes)::

    Commit: cd25c138ae48a01ace3de82351e96009a0b930bf (clean working tree)
    Tile timing models written from the tile's final database; the top's from its final database

         2366  mlsd_tile/mlsd_tile.func.sdc           4157  mlsd_top/mlsd_top.func.sdc
     55197842  mlsd_tile/mlsd_tile.gds            118591426  mlsd_top/mlsd_top.gds
        44600  mlsd_tile/mlsd_tile.lef                59720  mlsd_top/mlsd_top.lef
         1776  mlsd_tile/mlsd_tile.shift.sdc          4049  mlsd_top/mlsd_top.shift.sdc
      4135905  mlsd_tile/mlsd_tile.v                1732293  mlsd_top/mlsd_top.v
       417109  mlsd_tile/mlsd_tile_ff.lib             288539  mlsd_top/mlsd_top_ff.lib
     64262405  mlsd_tile/mlsd_tile_ff.spef          38520999  mlsd_top/mlsd_top_ff.spef
       419387  mlsd_tile/mlsd_tile_ss.lib             289504  mlsd_top/mlsd_top_ss.lib
     64262405  mlsd_tile/mlsd_tile_ss.spef          38520999  mlsd_top/mlsd_top_ss.spef
       417873  mlsd_tile/mlsd_tile_tt.lib             288817  mlsd_top/mlsd_top_tt.lib
     64262405  mlsd_tile/mlsd_tile_tt.spef          38520999  mlsd_top/mlsd_top_tt.spef

Every read-back passed (no line of the log starts with FAIL)::

    PASS: build/handoff/mlsd_tile/mlsd_tile.lef read back
    PASS: mlsd_tile views read back in OpenSTA with the func constraints
    PASS: mlsd_tile views read back in OpenSTA with the shift constraints
    PASS: build/handoff/mlsd_top/mlsd_top.lef read back
    PASS: mlsd_top views read back in OpenSTA with the func constraints
    PASS: mlsd_top views read back in OpenSTA with the shift constraints
    PASS: build/handoff/mlsd_tile/mlsd_tile.gds read back
    PASS: build/handoff/mlsd_top/mlsd_top.gds read back

    PASS size: 247.644 x 661.23 um
    PASS pins: 375 signal pins for 375 ports, missing none, extra or reversed none
    PASS tiles: 16 instances of mlsd_tile, linked to its Liberty
    PASS block instances: 16 instances of mlsd_tile in mlsd_top
    PASS block content: 9914381 shapes under mlsd_tile here, 9914381 in its own GDS
    PASS model ss clk insertion: rise 599.66000 to 689.46000 ps, fall 656.09000 to 760.52000 ps
    PASS model tt clk insertion: rise 477.65000 to 541.01000 ps, fall 507.69000 to 581.02000 ps
    PASS model ff clk insertion: rise 404.65000 to 455.87000 ps, fall 424.08000 to 480.55000 ps
    PASS model ss clk insertion: rise 243.70123 to 312.16330 ps, fall 273.32935 to 354.67029 ps    (tile)
    PASS model ff clk insertion: rise 157.07854 to 190.78256 ps, fall 160.63196 to 196.80424 ps    (tile)
    readback: mlsd_tile func, worst setup slack at SS 6.6 ps
    readback: mlsd_tile func, worst hold slack at FF 8.2 ps
    readback: mlsd_top func, worst setup slack at SS 94.6 ps
    readback: mlsd_top func, worst hold slack at FF 17.8 ps
    readback: mlsd_top shift, worst setup slack at SS 5384.4 ps
    readback: mlsd_top shift, worst hold slack at FF 17.8 ps

The read-back's slacks equal sign-off's at both levels within 0.1 ps (+6.6 / +8.2 ps at the tile, +94.6 / +17.8
ps at the top). Against release 1.1 (``handoff-2``) the macro's insertion at SS is 61 ps later at the earliest
register and 41 ps at the latest (538.6 to 648.1 ps before), and the tile's 50 to 52 ps later (193.5 to 260.4 ps
before): the parent clock gates add a stage to the tile's gated branches and the tree builder delays the rest to
match.

Against the views that ``make handoff`` wrote from the build of ``signoff-record-1`` (the same commit's design,
built stage by stage), the LEF, Liberty, netlist and SDC files have the same SHA-256; the GDS and SPEF files
differ, as in ``handoff-2``, where their only differences were timestamps (not compared record by record here).

Not done: no chip-level tool other than the read-backs above has read the views.
