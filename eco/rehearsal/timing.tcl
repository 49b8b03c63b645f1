# Metal-only change, last step: the changed tile's database, netlist and timing, read from
# the spliced DEF with the kit's LEFs as the flow read them

set out $::env(REHEARSAL_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count 8

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $out/changed.def
source flow/common/asap7_libraries.tcl
set block [ord::get_db_block]
set and_file [open $out/changed_cell.txt]
set and [string trim [read $and_file]]
close $and_file
if {[$block findInst $and] eq "NULL"} {
  error "rehearsal: $and is missing"
}
write_db $out/changed.odb
write_verilog $out/changed.v

# timing of the changed tile at SS and FF in functional mode
set ::clock_tree_built 1
read_sdc constraints/mlsd_tile.func.sdc
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/changed.spef
foreach scene {ss ff} {
  read_spef -corner $scene $out/changed.spef
}
set_propagated_clock [all_clocks]
foreach scene {ss ff} {
  set corner [sta::find_scene $scene]
  puts [format "rehearsal: %s setup WNS %.1f ps, hold WNS %.1f ps" $scene \
    [expr {[sta::worst_slack_scene $corner max] * 1e12}] [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
}
report_checks -path_delay max -scenes ss -through [get_pins $and/Y] -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $out/changed_setup.rpt
report_checks -path_delay min -scenes ff -through [get_pins $and/Y] -format full_clock_expanded \
  -digits 1 > $out/changed_hold.rpt
foreach {label path_delay scene} {setup max ss hold min ff} {
  set path_end [lindex [find_timing_paths -path_delay $path_delay -scenes $scene -through [get_pins $and/Y]] 0]
  puts [format "rehearsal: %s slack through the change %.1f ps at %s" $label [expr {[$path_end slack] * 1e12}] $scene]
}
