Top clock trunk, routed with its own net names
==============================================

Run ``top-trunk-trial-2``: the clock trunk of ``top-trunk-trial`` with each stage's output net named apart from
the stage (``clk_trunk_N`` drives ``clk_trunk_N_net``), on a copy of commit 282453a with only
``flow/mlsd_top/cts.tcl`` changed, from the placed top of ``top-route-3`` through ``make top-gds``. Four threads,
eight in detailed routing; 39 minutes to GDS beside another detailed route. The first table holds the flow's own
figures, from its extraction of the routed top; sign-off and flat timing follow below. The trunk is not in the
committed flow.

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

Sign-off and flat timing
------------------------

``signoff run`` (``-j 6``) and ``FLAT_TIMING_JOBS=2 flat_timing.sh`` then ran on the routed trunk, with the tile's
sign-off report of ``clean-signoff-1`` copied beside it::

    SIGNOFF FAIL mlsd_top (not signed off): 25 passed; failed: drc, levels, record; open: lvs; ...
    FAIL  drc    fail rule/M4.W.3: 38 of 'M4 vertical width may not be an even integer multiple of its minimum
                 width' at (134.53, 300.92) in mlsd_top ... ; fail rule/M5.W.3: 2 of ...
    flat_timing: FAIL (negative flat slack: func SS setup -3.93 ps)
         -3.93  crossing  scan_in[14] -> g_row[7].g_tile[0].u_tile/u_control.step_late[0][1]$_DFF_P_/SI

==================================  ======================  ======================
Figure, sign-off                    ``clean-signoff-1``     Trunk, renamed nets
==================================  ======================  ======================
Setup at SS (top's view)            +95.8 ps                +58.0 ps
Hold at FF                          +9.4 ps                 +11.3 ps
Mean clock arrival at SS            817 ps                  687 ps
Port registers against the mean     35 ps                   11 ps
Clock slew at TT                    30.7 ps                 31.5 ps
Clock power at TT                   3.54 mW                 3.05 mW
Static IR drop                      1.73%                   1.52%
Flat timing, setup at SS            +0.20 ps                -3.93 ps
==================================  ======================  ======================

Two faults of the trunk decide against it as it stands. Its non-default rule doubles the width on M4 to M7, and
the deck forbids an even multiple of the minimum width on M4 and M5: the 40 markers lie on the trunk in the
middle of the spine (x = 131 to 135 um). The rule needs a width of three times the minimum, or the trunk must
stay on M6 and M7. And the chain inputs into the northern tiles lose the late capture that the tree builder's
tiles had, so flat timing misses by 3.93 ps on the same path that passes with +0.20 ps today. The ``levels`` and
``record`` failures come from the copied tile report, whose GDS bytes differ from this tile's, so the tiles'
power was not counted.

The trunk stays out of the flow. Before it can replace the tree builder's top levels, the rule's width must
pass the deck and the chain inputs need their margin back (for example a tile clock pin driven a little later
than its spine stage, as the specification's clocking already allows for the tiles' insertion).
