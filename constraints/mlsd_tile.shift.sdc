# mlsd_tile scan shift mode (times in ps, capacitances in fF)

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode pins
# Shift mode holds test mode on. scan_en stays a timed input, since it switches
# between shift and capture.
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# lane environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set spine [at_mean_arrival clk]

# scan interface, half the shift period each way
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$spine -max 5000 $scan_inputs
set_input_delay {*}$spine -min 0 $scan_inputs
set_output_delay {*}$spine -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$spine -min 0 [get_ports {scan_out[*]}]

# Spine interface. The functional ports stay driven by the spine flops while
# scan data shifts, so they keep their functional budgets and hold checks,
# the 30 ps minimum on the inputs included.
set spine_inputs [get_ports {rst_n bc_* tbl_* tile_id[*]}]
set_input_delay {*}$spine -max 542 $spine_inputs
set_input_delay {*}$spine -min 30 $spine_inputs
set spine_outputs [get_ports {out_valid out_data[*]}]
set_output_delay {*}$spine -max 542 $spine_outputs
set_output_delay {*}$spine -min 0 $spine_outputs
