# mlsd_top after a metal-only change: the changed database from the spliced DEF, its netlist,
# parasitics and timing, the slack of the paths through the spares that the change uses, and
# its picture

set out $::env(METAL_OUT)
set base_db $::env(METAL_BASE)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count 8

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $out/final.def
set block [ord::get_db_block]

# do-not-touch marks, which a DEF does not carry, as the base database has them
set base [odb::dbDatabase_create]
odb::read_db $base $base_db
set base_block [[$base getChip] getBlock]
set marks 0
foreach inst [$base_block getInsts] {
  if {![$inst isDoNotTouch]} continue
  set changed_inst [$block findInst [$inst getName]]
  if {$changed_inst eq "NULL"} {
    error "change: [$inst getName] of the base is missing"
  }
  $changed_inst setDoNotTouch 1
  incr marks
}
foreach net [$base_block getNets] {
  if {![$net isDoNotTouch]} continue
  set changed_net [$block findNet [$net getName]]
  if {$changed_net ne "NULL"} {
    $changed_net setDoNotTouch 1
    incr marks
  }
}
odb::dbDatabase_destroy $base
puts "change: $marks do-not-touch marks taken from the base"

write_db $out/final.odb
write_verilog $out/final.v

# parasitics and timing in functional mode, as the base's ECO stage reads them
set ::clock_tree_built 1
set ::eco_stage 1
source flow/mlsd_top/corners.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
foreach scene {ss tt ff} {
  read_spef -corner $scene $out/final.spef
}
set_propagated_clock [all_clocks]
corner_slack change

# slack through the output of every spare that the change uses
set spares {}
set used_file [open $out/spares_used.txt]
foreach line [split [string trim [read $used_file]] "\n"] {
  lappend spares [lindex $line 0]
}
close $used_file
set report [open $out/changed_paths.txt w]
puts $report [format "%-24s %8s %8s %8s %8s %8s %8s" spare "setup SS" TT FF "hold SS" TT FF]
foreach spare $spares {
  set pin [get_pins $spare/Y]
  set row [list $spare]
  foreach {path_delay} {max min} {
    foreach scene {ss tt ff} {
      set path_end [lindex [find_timing_paths -path_delay $path_delay -scenes $scene -through $pin] 0]
      if {$path_end eq ""} {
        error "change: no timed path through $spare/Y at $scene"
      }
      lappend row [format "%.1f" [expr {[$path_end slack] * 1e12}]]
    }
  }
  puts $report [format "%-24s %8s %8s %8s %8s %8s %8s" {*}$row]
  puts "change: slack through $spare/Y, setup SS TT FF, hold SS TT FF (ps): [lrange $row 1 end]"
}
close $report
set through [get_pins [lmap spare $spares {string cat $spare /Y}]]
report_checks -path_delay max -scenes ss -through $through -group_path_count 3 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $out/changed_setup.rpt
report_checks -path_delay min -scenes ff -through $through -group_path_count 3 -format full_clock_expanded \
  -digits 1 > $out/changed_hold.rpt

# picture
gui::show "source eco/metal/change_view.tcl" false
