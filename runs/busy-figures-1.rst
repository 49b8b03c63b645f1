STATUS.BUSY figures of the repaired handshake
=============================================

Run ``busy-figures-1``: ``bash scripts/busy_figures.sh 48`` at commit 3af8114 with the probe of this record's
commit, which binds ``tb/mlsd_busy_probe.sv`` into the top's bench and runs ``+test=ahb`` on seeds 1 to 48 and
the ``reset_min`` (both sweeps), ``reset_core`` and ``reset_fabric`` tests on seeds 1 to 4, with both clocks at
their nominal periods. All 64 runs passed. The probe opens an episode at each change of ENABLE and at each
fabric reset, takes the settle as the first ``clk`` edge at which the core is in RUN (ENABLE set) or IDLE
(ENABLE clear) after its synchronized enable has matched ENABLE for two edges, and counts ``hclk`` edges to the
first edge at which a STATUS read returns BUSY = 0.

::

    episode                                         count     after settle    after R after fabric reset
    ENABLE 0                                         1836           6 to 8          -                  -
    ENABLE 1                                         1560           7 to 7          -                  -
    ENABLE 0, fabric reset                            229           6 to 9          -                 63
    ENABLE 0, fabric reset (core idle)                369           8 to 9          -                  8
    ENABLE 0, core reset                             1094           1 to 8          9                  -
    ENABLE 1, core reset                              324           7 to 7         36                  -
    ENABLE 0, core reset, fabric reset (core idle)    432           2 to 7          9                 10
    ENABLE 0, change meets an open handshake          576         11 to 15          -                  -
    ENABLE 1, change meets an open handshake         1156          7 to 15          -                  -
    acknowledged, then core reset                      54
    busy_figures: 64 runs, 7630 episodes

The rows with a fabric reset count the settle from the first ``clk`` edge after the reset began, which is
earlier than the core's real settle when the core was already idle, so their settle column is not a figure. The
last row counts core resets that came after the core had acknowledged: BUSY then clears while the core is still
in reset or regenerating, which the interface allows, since the core had settled before the reset.

What the interface states from these
------------------------------------

- No handshake open at the last change: at most 8 edges after the settle (6 to 8 seen), as before.
- A change that meets an open handshake: at most 16 edges after the settle. The core answers the open request
  one ``clk`` edge after the settle, and the fabric drops its request 3 or 4 ``hclk`` edges after the settle.
  The fall of the answer, the new request with its answer, and the last fall each come back to the fabric 4
  edges later (two synchronizers, three core flops and one fabric edge), so BUSY reads 0 at edge 15 or 16; 11
  to 15 were seen.
- ENABLE cleared during a core reset, no other handshake open: at most 10 edges after edge R. The core's
  reset leaves its synchronizer two ``clk`` edges after R and the acknowledgement waits two more for the enable
  synchronizer, then the handshake ends as in the first case; a request that the fabric starts just before R
  adds one ``hclk`` edge. The bench's part E checks it: over 64 seeds run alone (``+sweep=E``) it read 8 to 10,
  and 10 in 23 of 832 rounds. The probe's full runs above saw at most 9.
- A fabric reset alone with the core idle: the 8th edge after the first with ``ahb_hresetn`` high, in every
  case. A core reset right after it moves BUSY to the core-reset figure (9 after R, 10 after the fabric reset
  in the row above).

Not run
-------

Other clock periods were not simulated; the interface states the figures for the nominal periods only. The
probe reads the RTL's internal state, so it runs on the RTL alone and not on the netlists.
