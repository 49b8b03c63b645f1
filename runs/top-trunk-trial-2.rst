Top clock trunk, routed with its own net names
==============================================

Run ``top-trunk-trial-2``: the clock trunk of ``top-trunk-trial`` with each stage's output net named apart from
the stage (``clk_trunk_N`` drives ``clk_trunk_N_net``), on a copy of commit 282453a with only
``flow/mlsd_top/cts.tcl`` changed, from the placed top of ``top-route-3`` through ``make top-gds``. Four threads,
eight in detailed routing; 39 minutes to GDS beside another detailed route. ``signoff run`` was not run on it, so
the figures below are the flow's own, from its extraction of the routed top. The trunk is not in the committed
flow.

The renamed nets are read whole by the flow's extraction and timing, and the hold miss of the first routed trunk
(-3.5 ps at FF on the table generator's gated branch) is gone.

==========================================  ======================  ======================
Figure, flow's own reports                  ``top-route-3``         Trunk, renamed nets
==========================================  ======================  ======================
Hold buffers in all                         3,848                   1,586
Clock stages on the trees                   249                     266
Setup at SS, global route after repair      n/a                     +76.2 ps
Setup at SS, routed (flow SDC)              +70.0 ps                +25.7 ps
Hold at FF, routed                          +8.4 ps                 +11.3 ps
Mean arrival at SS, top's spine registers   864 ps                  733 ps
Tiles' registers at SS (pin and tree)       916 to 958 ps           739 to 760 ps
==========================================  ======================  ======================

The five worst setup paths that the report lists, down to +67.3 ps, are chain inputs (``scan_in[14]``, ``[10]``
and ``[15]`` first, into the tiles of rows 5 and 7), which the flow bounds at 130 ps where sign-off has 90. With the trunk the tiles' registers sit at the
mean clock arrival instead of about 70 ps after it, so these inputs lose the late capture that they had, and
routing took a further 50 ps from them against global route. Against sign-off's 90 ps they would have about
+66 ps on the top's view, and flat timing reads them about 52 ps worse than that view.

Not done: ``signoff run`` and flat timing on the routed trunk, and a clean rebuild with it. It stays out of the
release flow until both pass.
