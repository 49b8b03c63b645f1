STATUS.BUSY and the enable handshake
====================================

Run ``busy-handshake-1``: the top's bench on the enable handshake of release 1.3.1 and of the repaired RTL. Every
figure below is from Verilator 5.046 runs of ``tb/mlsd_top_tb.sv`` at commit 3af8114 (run ``+test=ahb +seed=7``,
one part at a time with ``+sweep=A`` to ``E``), on the RTL of that commit and on copies with the enable core of
release 1.3.1 or one of the planted faults in ``tests/cases/busy``.

What went wrong
---------------

With STATUS read on every ``hclk`` cycle, BUSY cleared and then set again with no event, and cleared while the
core was still generating:

- A fabric reset of three edges with the core idle, then CTRL writes of 1 and 0 on the next two transfers: reads
  from the first address phase after the writes return BUSY = 1, 1, 1, 1, 1, 0, 1, and a LEVEL write issued on
  the 0 gets ERROR.
- A write of 1, then of 0 28 or 29 cycles later: BUSY reads 1 1 1 1 1 1 0 1 0.
- A write of 1, then 0 and 1 on consecutive transfers 29 cycles later: BUSY reads 0 with RUNNING = 0, some
  24 ``hclk`` cycles before the core reaches RUN.
- A write of 0 with the core in RUN and a core reset of four ``clk`` edges from the 7th or 8th edge after H, or
  a core reset just after a fabric reset: BUSY reads 0, then 1.

The core's acknowledgement was ``ack <= req && settled`` in every ``clk`` cycle. When the core's enable changed
under an open request, ``settled`` fell, the acknowledgement fell with it, and it rose again for the same
request once the core had settled at the new value. The fabric's ``start = pending && !req && !ack`` began its
next request in the gap and retired it on the second, stale pulse, and ``busy_next`` showed the late pulse as
BUSY. The core reset cleared the acknowledgement and the request synchronizer while the fabric kept its
request, so the core answered a request that the fabric might already have retired.

The fix
-------

The acknowledgement now holds until the request falls, ``ack <= req && (ack || (enable_current && settled))``.
The request synchronizer, the extra request flop and the acknowledgement take no core reset, and
``enable_current`` is two flops that the core reset clears, so that after the reset the acknowledgement waits
until the enable synchronizer holds the fabric's value; without that the control would settle at the reset value
of enable. The fabric half was already four-phase (it starts a request only with request and acknowledgement
low) and is unchanged.

The bench now checks, on every STATUS read of every run, that BUSY stays 0 once it has read 0 until ENABLE
changes or the fabric is reset, and that BUSY reads 0 only with RUNNING equal to ENABLE, unless a core reset
came after the settle. The ``ahb`` run adds the cases above (parts A to D, 79 rounds with the narrow-read test
before them), replaces the read after the first BUSY = 0 by a LEVEL 0 write that must get OKAY when ENABLE is
clear and must take effect, and checks two figures (part E).

================================  =====================================================================
RTL                               Failures of ``+test=ahb +seed=7``, by part
================================  =====================================================================
Release 1.3.1's enable core       A: BUSY set again 1, LEVEL write refused 2. B: 2 and 2. C: BUSY 0 with
                                  RUNNING 0, 20 (the run stops there). D: LEVEL write refused 4. E: none
Fault ``ack_not_held``            A: 1 and 2. B: 2 and 2. C: 20. D: 1 and 5. E: none
Fault ``reset_clears_handshake``  D: LEVEL write refused 4. A, B, C, E: none
Fault ``ack_before_enable``       D: BUSY 0 with RUNNING 0, 20. A, B, C, E: none
Repaired (3af8114)                none; all twelve runs of the bench pass
================================  =====================================================================

The three faults stand in the top's sign-off configuration as ``[[fault]]`` entries that must fail the bench;
``signoff run --only faults`` at a2dd360 found all nine planted faults caught (the six of the narrow reads
among them). Part C depends on the phase of ``hclk`` against ``clk``: on release 1.3.1's RTL it fails alone
with seeds 2 and 4 to 9 but not 1 and 3, and in the full run of seed 7 the phases that parts A and B leave let
it pass; parts A, B and D fail on every seed tried.

Not checked
-----------

The figure of 16 ``hclk`` edges after the settle, for a change that meets an open handshake, is derived from the
handshake's stages and measured by ``scripts/busy_figures.sh`` (run ``busy-figures-1``), not checked in the
bench, since the settle is not seen at a port. The figures hold with both clocks at their nominal periods;
other periods were not simulated.
