# mlsd_tile functional mode (times in ps, capacitances in fF)

# core clock
create_clock -name clk -period 903 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode pins
# Functional mode holds scan shift and test mode off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Spine interface. Every input is captured by a tile flop next to its pin and
# every output leaves from one, while the spine stage across the channel has the
# longer wire and the output chain's OR. The tile therefore keeps 40% of the
# period and the spine gets 60% (542 ps), as the Specification derives under
# Tile port budgets. On the hold side the spine stage's clock-to-output and the
# channel's wire deliver every input at least 30 ps after the mean clock
# arrival, so the tile pads its inputs only beyond that; the top times the
# spine's part against the hold that the tile's views give at each pin.
set spine_inputs [get_ports {rst_n bc_* tbl_*}]
set_input_delay {*}$spine -max 542 $spine_inputs
set_input_delay {*}$spine -min 30 $spine_inputs
set spine_outputs [get_ports {out_valid out_data[*]}]
set_output_delay {*}$spine -max 542 $spine_outputs
set_output_delay {*}$spine -min 0 $spine_outputs

# Tile number. tile_id is tied to a constant at the top, different in every copy,
# so case analysis cannot hold it. It is timed as a spine input instead, which its
# port register meets easily, and needs no exception.
set_input_delay {*}$spine -max 542 [get_ports {tile_id[*]}]
set_input_delay {*}$spine -min 30 [get_ports {tile_id[*]}]

# Scan data. The chains shift only with scan_en high, but the scan flops time SI
# whatever SE holds, so the ports keep the spine budget here rather than take an
# exception.
set_input_delay {*}$spine -max 542 [get_ports {scan_in[*]}]
set_input_delay {*}$spine -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$spine -max 542 [get_ports {scan_out[*]}]
set_output_delay {*}$spine -min 0 [get_ports {scan_out[*]}]
