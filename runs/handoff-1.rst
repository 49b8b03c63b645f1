Hand-off views of the clean build
=================================

Run ``handoff-1``: the hand-off views of both levels, written from the databases that ``make signoff`` built from
an empty build folder in run ``clean-signoff-1`` (commit 0f8b8e2), by the recipe of ``make handoff`` at commit
d34482b. The commits between them change the hand-off step, documents and records, and no file that a flow
stage or a sign-off check reads. The views were written in a second clone of d34482b next to the build with the
targets ``handoff-views`` and ``handoff-readback`` and the manifest script, without the stage prerequisites,
because a synthesis stage's key holds the checkout's absolute path (``WORK_HOME``), so the prerequisites would
have synthesized both levels again in a clone at another path. It took 8 minutes beside the top's sign-off. None
of the views is committed.

The manifest (``build/handoff_rel/MANIFEST.txt``, sizes in bytes)::

    Commit: d34482b4885538800a560f78025f03d5aedfc8e5 (clean working tree)
    Tile timing models written from the tile's final database; the top's from its final database

         2376  mlsd_tile/mlsd_tile.func.sdc           4156  mlsd_top/mlsd_top.func.sdc
     68461380  mlsd_tile/mlsd_tile.gds            134138896  mlsd_top/mlsd_top.gds
        44767  mlsd_tile/mlsd_tile.lef                60348  mlsd_top/mlsd_top.lef
         1786  mlsd_tile/mlsd_tile.shift.sdc          4046  mlsd_top/mlsd_top.shift.sdc
      4999619  mlsd_tile/mlsd_tile.v                1823192  mlsd_top/mlsd_top.v
       242580  mlsd_tile/mlsd_tile_ff.lib             288541  mlsd_top/mlsd_top_ff.lib
     80336153  mlsd_tile/mlsd_tile_ff.spef         37546934  mlsd_top/mlsd_top_ff.spef
       243392  mlsd_tile/mlsd_tile_ss.lib             290308  mlsd_top/mlsd_top_ss.lib
     80336153  mlsd_tile/mlsd_tile_ss.spef         37546934  mlsd_top/mlsd_top_ss.spef
       242840  mlsd_tile/mlsd_tile_tt.lib             288818  mlsd_top/mlsd_top_tt.lib
     80336153  mlsd_tile/mlsd_tile_tt.spef         37546934  mlsd_top/mlsd_top_tt.spef

The tile's Liberty and LEF are the views that the top was built and signed off against (same SHA-256 as the
inputs of the top's sign-off). Every read-back passed::

    PASS: build/handoff_rel/mlsd_tile/mlsd_tile.lef read back
    PASS: mlsd_tile views read back in OpenSTA with the func constraints
    PASS: mlsd_tile views read back in OpenSTA with the shift constraints
    PASS: build/handoff_rel/mlsd_top/mlsd_top.lef read back
    PASS: mlsd_top views read back in OpenSTA with the func constraints
    PASS: mlsd_top views read back in OpenSTA with the shift constraints
    PASS: build/handoff_rel/mlsd_tile/mlsd_tile.gds read back
    PASS: build/handoff_rel/mlsd_top/mlsd_top.gds read back

    PASS tiles: 16 instances of mlsd_tile, linked to its Liberty
    PASS model ss ports: 375 pins in mlsd_top_ss/mlsd_top, missing none, extra none
    PASS model ss clk insertion: rise 737.86000 to 894.62000 ps, fall 816.60000 to 983.24000 ps
    PASS model ff clk insertion: rise 481.82000 to 582.92000 ps, fall 501.98000 to 619.12000 ps
    PASS model ss clk insertion: rise 208.56172 to 283.04779 ps, fall 228.59126 to 309.05273 ps    (tile)
    PASS model ff clk insertion: rise 134.15968 to 176.12323 ps, fall 137.96942 to 182.55685 ps    (tile)
    readback: mlsd_top func, worst setup slack at SS 92.8 ps
    readback: mlsd_top func, worst hold slack at FF 8.5 ps

The read-back's slacks come from the hand-off SDC, whose port budgets count from one register's clock pin near
the mean arrival, so they differ from sign-off's by a few ps (+95.8 ps setup and +9.4 ps hold there).

The top's timing models
-----------------------

This is the first run with a Liberty model of ``mlsd_top``. ``write_timing_model`` chose the earliest and latest
clock sinks with the tiles' own trees included but wrote only the arrival at the chosen tile's pin, so the
model's latest insertion fell below its earliest at SS and TT. The hand-off step now takes each clock's bounds
from the clock latency report, without derates as the model writer gives them::

    handoff: clk max_clock_tree_path at SS: rise 611.57379 -> 894.62 ps, fall 674.19177 -> 983.24 ps
    handoff: clk min_clock_tree_path at FF: rise 347.65936 -> 481.82 ps, fall 364.00720 -> 501.98 ps

The earliest bound at SS and TT was already right (a register of the top's own), and 611.57 + 283.05 (the tile's
own latest insertion) gives the 894.62 ps. The read-back now checks that each clock pin's earliest insertion does
not exceed its latest. It was seen to fail on the TT model written before the correction::

    FAIL model tt clk insertion: rise 579.37592 to 481.46753 ps, fall 616.28943 to 522.69141 ps
    FAIL: 1 failures in the mlsd_top views (func)

That check catches an inverted pair only. A model whose two bounds both lack the tile's tree, as the FF model did
before the correction (347.7 to 406.8 ps), still passes it.

Once ``make signoff`` had ended, its own clone was moved forward to d34482b and ``make handoff`` ran there with
its prerequisites, in 7.5 minutes. All 25 stages and views reported themselves up to date, every read-back passed
again, and the manifest in ``build/handoff`` lists the same size and SHA-256 for every file as the one above.

Not done: no chip-level tool other than the read-backs above has read the views.
