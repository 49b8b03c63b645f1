Clock gates in flat shift timing
================================

Run ``flat-shift-1``: why flat timing in ``shift`` mode left the sixteen chain inputs untimed, traced in the
smallest session that shows it, and the change to ``scripts/flat_timing.tcl`` that times them.

Cause
-----

Each tile's first scan flip-flop sits behind a kit clock gate, and ``shift`` holds ``scan_en``, and with it every
gate's ``SE``, at 1. The session below is one flip-flop, an ``ICGx4_ASAP7_75t_L`` and a flip-flop on its
``GCLK``, timed in OpenSTA 3.1.0 with the kit's sequential Liberty at FF::

    module icg_case (clk, se, ena, d, q);
      input clk, se, ena, d;
      output q;
      wire q1n, gclk, q2n;
      DFFHQNx1_ASAP7_75t_L launch (.CLK(clk), .D(d), .QN(q1n));
      ICGx4_ASAP7_75t_L gate (.CLK(clk), .ENA(ena), .SE(se), .GCLK(gclk));
      DFFHQNx1_ASAP7_75t_L capture (.CLK(gclk), .D(q1n), .QN(q2n));
      assign q = q2n;
    endmodule

    create_clock -name clk -period 1000 [get_ports clk]
    set_input_delay 0 -clock clk [get_ports {d ena}]
    set_case_analysis 1 [get_ports se]
    report_checks -to capture/D

=================================  ==================================
Case analysis                      ``report_checks -to capture/D``
=================================  ==================================
none                               slack 959.68 ps (setup), 16.40 ps (hold)
``se`` at 0                        the same
``se`` at 1                        No paths found
``ena`` at 1                       No paths found
``se`` at 0 and ``ena`` at 0       No paths found (the gate is closed)
=================================  ==================================

``report_disabled_edges`` names the arc::

    gate CLK GCLK constant SE=1
    gate CLK GCLK when: !ENA*!SE constant SE=1

The kit's ICG cells have three ``CLK`` to ``GCLK`` timing groups: a ``combinational_fall`` group with
``when : "(ENA) + (!ENA * SE)"``, a ``combinational_fall`` group with ``when : "(!ENA * !SE)"``, and a group with
rise and fall tables and no condition. OpenSTA takes the group without a condition as the default arc between
those pins and disables it as soon as another group's condition is true under the constants. With ``SE`` or
``ENA`` at 1 only the first group stays, which has no rising edge, so no rising edge reaches ``GCLK`` and the
gated registers go untimed. Copies of the cell were timed in the same session to rule out the other parts:

=====================================================================  =======================
Copy of ``ICGx4_ASAP7_75t_L``                                          ``se`` at 1
=====================================================================  =======================
without the ``statetable``, its internal pin and ``state_function``    No paths found
``function`` in place of ``state_function``                            No paths found
without ``clock_gating_integrated_cell``                               No paths found
without the ``clock_gate_*_pin`` attributes                            No paths found
without the condition of the first ``combinational_fall`` group        timed, as with no case
=====================================================================  =======================

So the cause is the Liberty model's arcs as OpenSTA reads them, not the case analysis on the pins, the
``statetable`` or the tile's netlist. All ten ICG cells of each of the nine sequential libraries (three Vt
flavours, three corners) have that group.

Change
------

``scripts/flat_timing.tcl`` reads each sequential library through a run-time copy in which the condition of that
first group (its ``sdf_cond`` and ``when``) is removed, so both groups time both edges whatever ``SE`` and ``ENA``
hold. The copy fails the session unless it removes exactly one condition for every clock gate of the library.
Every view, mode and corner reads the copies, so flat and single-level figures stay comparable. A session whose
chain inputs are untimed is now rejected by ``scripts/flat_timing.sh``, in ``shift`` as in ``func``.

The sign-off command times gated registers in its own ``shift`` sessions, and the flows time ``func`` with
``SE`` low, which this does not touch.

Result
------

One flat session in ``shift`` at SS, on the routed tile and top of a clean build of ceb0dcf (release 1.1's
netlists), with the changed script::

    clock_gates LVT 10
    clock_gates RVT 10
    clock_gates SLVT 10
    setup wns 5557.70 tns 0.00
    hold wns 22.74 tns 0.00
    inside setup 9110.57 ...u_survivor_select.later_wins_q[70]$_DFF_P_/QN ...u_survivor_select.pm_state[0][5]$_DFF_P_/D
    chain setup 9162.74 16 u_table_gen.product[8]$_DFFE_PP_/QN g_row[7].g_tile[0].u_tile/u_output_buffer.out_data[80]$_DFF_P_/SI
    chain hold 234.58 16 u_table_gen.product[2]$_DFFE_PP_/QN g_row[0].g_tile[1].u_tile/u_output_buffer.out_data[80]$_DFF_P_/SI
    runtime 498 memory 11183

All sixteen chain inputs are now timed in ``shift``, with +9,162.74 ps of setup and +234.58 ps of hold at SS,
where ``clean-signoff-3`` had "untimed". The worst path inside a tile moved from +9,133.81 to +9,110.57 ps,
since the registers behind the gates are timed too. The other 17 sessions of the script were not run in this
record.
