The six fewer endpoints under timing exceptions
===============================================

Run ``exceptions-1``: ``scripts/excepted_endpoints.tcl`` on two placed databases of the top, each in
its own clone and build folder, with the same tile views (release 1.3's tile):

- release 1.3's top: a clone of eb1943a, whose ``rtl/`` is release 1.3's, built with ``make top-place``;
- release 1.4's top: the build of ``clean-signoff-9`` (a2dd360), its ``place.odb`` and its ``final.odb``.

The probe lists the setup endpoints of the paths from ``rst_n`` (its ``set_max_delay``) and of the paths
between ``clk`` and ``hclk`` in each mode; the same endpoints carry the hold false paths.

=====  ===========================  ===========  ===========  ===========
Mode   Exception                    Release 1.3  Release 1.4  Release 1.4
                                    placed       placed       routed
=====  ===========================  ===========  ===========  ===========
func   from ``rst_n``               2            2            2
func   ``clk`` to ``hclk``          2            2            2
func   ``hclk`` to ``clk``          80           80           80
shift  from ``rst_n``               29           26           26
shift  ``clk`` to ``hclk``          2            2            2
shift  ``hclk`` to ``clk``          2            2            2
=====  ===========================  ===========  ===========  ===========

The difference is all in ``shift``, where ``test_mode`` passes ``rst_n`` straight to the core's resets:

- four flip-flops of the handshake no longer take the core reset: ``u_enable_core.ack``, ``.req``,
  ``.u_req_sync.stage1`` and ``.u_req_sync.q`` (the mend of the four-phase handshake);
- two new ones do: ``u_enable_core.enable_filled[1:0]``;
- synthesis merged ``g_row[0].u_spine.rst_n``, the first stage of the spine's reset pipeline, with
  ``u_enable_core.enable_filled[0]``, since both register ``core_rst_n`` on ``clk``; the one flip-flop now
  drives both.

So the probe finds three fewer endpoints, and the sign-off figure ``excepted_endpoints`` fell by six (390 to
384). The probe does not show how the command counts; that the six are these three under both of the
``rst_n`` exceptions (the bound and the hold false path) fits the figures, and was not read from the command.
Every other endpoint is the same in both modes; two differ only in generated names: a gate input on
``rst_n``'s path in ``func`` (``_12085_/A1`` against ``_12303_/A1``), and ``u_enable_core.u_req_sync.stage1``,
whose cell name records that it lost its reset (``$_SDFF_PN0_`` against ``$_DFF_P_``). The merge is correct, as the two flops are equal;
timing of the merged flop passes at sign-off.
