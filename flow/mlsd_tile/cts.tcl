# mlsd_tile clock tree and timing repair

set build [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "build/flow_tile"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4

read_db $build/place.odb
source flow/common/asap7_libraries.tcl

# typical corner
# The kit's clock slew limit is judged at TT, so TT is loaded beside SS and FF.
set lib_dir $platform_dir/lib/NLDM
set typical_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend typical_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]
  }
}
define_scene tt -mode default -liberty $typical_libs
foreach lib $typical_libs {
  read_liberty -corner tt $lib
}

read_sdc flow/mlsd_tile/mlsd_tile.flow.sdc
source $platform_dir/setRC.tcl
# The platform's clock wire has 51 ohm/um, and the tree is routed on M5, which has 19.
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQ* DFFLQ* SDFHx4*}]

# Latest rising arrival and worst slew at each register clock pin in one corner,
# as {pin_name arrival_ps slew_ps}.
proc register_clock_pins {scene} {
  sta::worst_slack_cmd max
  set figures {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set arrival ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) } [$path tag] -> corner] || $corner ne $scene} continue
      if {$arrival eq "" || [$path arrival] > $arrival} {
        set arrival [$path arrival]
      }
    }
    $paths finish
    set slew 0.0
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list [sta::find_scene $scene]] max 0 3])}]
    }
    lappend figures [list [get_full_name $pin] [expr {$arrival * 1e12}] $slew]
  }
  return $figures
}

# clock gates
# The kit's ICGx1 gives each gated branch 50 ps of its own delay with a slow edge,
# which the tree builder does not see, so every gate is upsized first.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    lappend gates $inst
  }
}
puts "cts: [llength $gates] clock gates resized to ICGx4"

# clock tree
clock_tree_synthesis -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# gated branches against the free ones
# The builder underrates the delay below a gate, so at SS its branches land 40 to
# 70 ps apart. Each gate whose registers are early by more than half a buffer
# gets BUFx12 stages (about 25 ps each) right after it.
set arrivals {}
foreach entry [register_clock_pins ss] {
  lassign $entry pin arrival
  dict set arrivals $pin $arrival
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set target [expr {$latest - 20.0}]
set stage_delay 25.0
set added 0
foreach gate $gates {
  # latest register below the gate
  # A gate that clocks other gates gets no stages, since each gate below it gets
  # its own for the same registers.
  set gate_latest 0.0
  set parent 0
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[string match ICG* [[$load getMaster] getName]]} {
        set parent 1
      } else {
        set pin [get_full_name [sta::find_pin "[$load getName]/[[$iterm getMTerm] getName]"]]
        if {[dict exists $arrivals $pin]} {
          set gate_latest [expr {max($gate_latest, [dict get $arrivals $pin])}]
        }
      }
    }
  }
  if {$parent} continue
  set stages [expr {int(($target - $gate_latest) / $stage_delay + 0.5)}]
  set box [$gate getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set gated_net [[$gate findITerm GCLK] getNet]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets [$gated_net getName]] \
      -location $location -buffer_name clkdelay_$added -net_name clkdelay_$added
    incr added
  }
}
puts [format "cts: latest register clock %.1f ps at SS, %d delay stages added for %.1f ps" $latest $added $target]
estimate_parasitics -placement
detailed_placement

# scan chains along the tree
# Chains stitched by location join flops of different leaves, and every such hop
# needs hold buffers, which toggle with the data in functional mode too. Along
# the tree most hops stay on one leaf net.
source flow/common/scan.tcl
scan_restitch_by_clock 4 scan_in scan_out clk {*stage1*}
estimate_parasitics -placement

# port budgets on the built tree
# The SDC measures the mean register clock arrival once clock_tree_built is set,
# so the spine budgets now count from the tree rather than from the clock port.
set ::clock_tree_built 1
read_sdc flow/mlsd_tile/mlsd_tile.flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair
# SS binds setup and FF binds hold. The hold margin covers flat timing at the top,
# which reads hold inside a block a few ps worse than the block alone.
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 15 -verbose
detailed_placement
check_placement -verbose
# Cells added by the tree and repair join the supply nets here.
global_connect

write_db $build/cts.odb

# timing in functional mode
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
report_design_area
puts "cts: [llength [$block getInsts]] instances"
foreach scene {ss tt ff} {
  set corner [sta::find_scene $scene]
  puts [format "cts: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $scene \
    [expr {[sta::worst_slack_scene $corner max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}] \
    [expr {[sta::worst_slack_scene $corner min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e12}]]
  report_clock_skew -setup -scenes $scene
  report_clock_skew -hold -scenes $scene
  report_clock_latency -scenes $scene
}
report_checks -path_delay max -scenes ss -group_path_count 30 -format end > $reports/cts_setup_ends.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/cts_setup_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/cts_electrical.rpt

# register clock pins per corner
# The kit's limit is 60 ps at TT.
set clock_report [open $reports/cts_clock_pins.rpt w]
foreach scene {ss tt ff} {
  set figures [register_clock_pins $scene]
  set arrival_list [lmap entry $figures {lindex $entry 1}]
  set worst [lindex [lsort -real -index 2 $figures] end]
  set mean [expr {[tcl::mathop::+ {*}$arrival_list] / [llength $arrival_list]}]
  set line [format "cts: %s clock at %d registers: insertion %.1f to %.1f ps (mean %.1f, spread %.1f), worst slew %.1f ps at %s" \
    $scene [llength $figures] [tcl::mathfunc::min {*}$arrival_list] [tcl::mathfunc::max {*}$arrival_list] \
    $mean [expr {[tcl::mathfunc::max {*}$arrival_list] - [tcl::mathfunc::min {*}$arrival_list]}] \
    [lindex $worst 2] [lindex $worst 0]]
  puts $line
  puts $clock_report $line
  foreach entry $figures {
    puts $clock_report [format "%s %s %.1f %.1f" $scene {*}$entry]
  }
}
close $clock_report
