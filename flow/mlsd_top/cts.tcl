# mlsd_top clock tree and timing repair

set flow_dir build/flow_top
set report_dir $flow_dir/reports
file mkdir $report_dir
set_thread_count 4
read_db $flow_dir/place.odb
set block [ord::get_db_block]

source flow/mlsd_top/corners.tcl

# clock gate
# The table generator's ICGx1 is upsized, as in the tile.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    lappend gates $inst
  }
}

# clock trunk
# The core clock climbs the middle of the spine on BUFx16f stages and forks
# there as a binary tree, so that every row's tap, level with its tile clock
# pins, sits behind the same wire and the same stages. The tap drives the two
# tiles directly, and a second stage beside it the row's spine registers, the
# first row's also those of the south band and the last row's the output
# register. A tile and the spine registers that it exchanges data with then
# part at their tap, and the derates act on the tile's own tree and a short
# branch rather than on two trees that split near the root.
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set trunk_count 0
set trunk_nets {}
proc trunk_stage {input_net x y} {
  global trunk_master trunk_count trunk_nets
  set block [ord::get_db_block]
  set name clk_trunk_$trunk_count
  incr trunk_count
  set inst [odb::dbInst_create $block $trunk_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  lappend trunk_nets $net
  return $net
}

# Each half of a group of rows gets a stage at its middle, with a repeater
# halfway there on the longer branches.
set tap_nets [dict create]
proc trunk_fork {input_net y rows} {
  global tap_height spine_x tap_nets
  set half [expr {[llength $rows] / 2}]
  foreach part [list [lrange $rows 0 $half-1] [lrange $rows $half end]] {
    set centre [expr {([dict get $tap_height [lindex $part 0]] + [dict get $tap_height [lindex $part end]]) / 2.0}]
    set net $input_net
    if {abs($centre - $y) > 90.0} {
      set net [trunk_stage $net $spine_x [expr {($y + $centre) / 2.0}]]
    }
    set net [trunk_stage $net $spine_x $centre]
    if {[llength $part] == 1} {
      dict set tap_nets [lindex $part 0] $net
    } else {
      trunk_fork $net $centre $part
    }
  }
}

# rows by their tile clock pins
set tap_height [dict create]
set tile_pins [dict create]
set pin_columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regexp {^g_row\\?\[(\d+)} [$inst getName] -> row
  set box [[$inst findITerm clk] getBBox]
  dict set tap_height $row [ord::dbu_to_microns [$box yCenter]]
  dict lappend tile_pins $row [sta::find_pin "[$inst getName]/clk"]
  lappend pin_columns [ord::dbu_to_microns [$box xCenter]]
}
set spine_x [expr {([tcl::mathfunc::min {*}$pin_columns] + [tcl::mathfunc::max {*}$pin_columns]) / 2.0}]
set rows [lsort -integer [dict keys $tap_height]]
set middle [expr {([dict get $tap_height [lindex $rows 0]] + [dict get $tap_height [lindex $rows end]]) / 2.0}]

# from the pin to the middle of the spine
set clock_net [$block findNet clk]
set sinks [$clock_net getITerms]
set port_box [[$block findBTerm clk] getBBox]
set port_x [ord::dbu_to_microns [$port_box xCenter]]
set port_y [expr {[ord::dbu_to_microns [$port_box yMax]] + 1.5}]
set net [trunk_stage $clock_net $port_x $port_y]
set steps [expr {int(ceil(($middle - $port_y + abs($spine_x - $port_x)) / 90.0))}]
for {set step 1} {$step <= $steps} {incr step} {
  set net [trunk_stage $net $spine_x [expr {$port_y + $step * ($middle - $port_y) / $steps}]]
}
trunk_fork $net $middle $rows

# register branch of each tap
set register_nets [dict create]
dict for {row net} $tap_nets {
  dict set register_nets $row [trunk_stage $net [expr {$spine_x + 2.0}] [dict get $tap_height $row]]
}

# wide trunk
# With the default rule the global router took M5 for some trunk nets and M7
# for others, and the two halves of the spine came out 10 to 15 ps apart. A
# wide rule keeps the trunk on M5. The kit allows a wide wire on M4 to M7 only
# if it covers an odd number of tracks, which leaves 1, 5, 9 ... times the
# minimum width (the technology LEF's width table), so the rule takes five
# times, with the 72 nm that the LEF asks beside wide metal. On the tap nets the
# rule blocked access to the tile clock pins (GRT-0273), so those keep the default.
create_ndr -name clock_trunk -spacing {M4:M7 0.072} -width {M4:M7 *5}
foreach net $trunk_nets {
  if {$net ni [dict values $tap_nets] && $net ni [dict values $register_nets]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# sinks to their taps
# Tiles and the clock gate hang on the tap itself, so that the register nets
# hold registers only and the builder gives each a plain tree.
set tap_registers [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[regexp {^spare_spine(\d+)_} $name -> row]} {
    set row [lindex $rows $row]
  } elseif {![regexp {^g_row\\?\[(\d+)} $name -> row]} {
    set row [expr {[string match u_output_register* $name] || [string match spare_north* $name] \
      ? [lindex $rows end] : [lindex $rows 0]}]
  }
  $iterm disconnect
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
    $iterm connect [dict get $tap_nets $row]
  } else {
    $iterm connect [dict get $register_nets $row]
    dict lappend tap_registers $row [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
  }
}
dict for {row registers} $tap_registers {
  puts [format "cts: tap of row %d at %.1f um, %d registers" $row [dict get $tap_height $row] [llength $registers]]
}
puts "cts: $trunk_count trunk stages"

# clock tree below the taps
# Only the listed nets get a tree, so the gate's output is listed too.
set tree_nets [list [[$block findNet hclk] getName]]
dict for {row net} $register_nets {
  lappend tree_nets [$net getName]
}
foreach gate $gates {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
foreach scene {ss tt ff} {
  puts [join [clock_groups $scene tree] "\n"]
}

# registers against their row's tiles
# The builder delays registers by the tiles' insertion only where both share a
# net, and on a tap net it finds no clock path to time (CTS-0179) and adds
# nothing, so the delay is added here. Each row's register branch gets BUFx12
# stages (about 24 ps each at SS) ahead of its root, beside the tap, until the
# mean SS arrival of its registers reaches that of its tiles' registers (pin
# arrival plus the tiles' own tree). A second pass corrects the estimate.
proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [pin_arrival $pin ss]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set delay_stages 0
dict for {row net} $register_nets {
  set root [sta::find_pin "[[[$net getFirstOutput] getInst] getName]/A"]
  set tile_target [expr {[mean_arrival [dict get $tile_pins $row]] + [dict get $insertion ss]}]
  set location [list [expr {$spine_x + 2.0}] [dict get $tap_height $row]]
  for {set pass 0} {$pass < 2} {incr pass} {
    estimate_parasitics -placement
    set stages [expr {int(($tile_target - [mean_arrival [dict get $tap_registers $row]]) / 24.0 + 0.5)}]
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $root -location $location \
        -buffer_name clkdelay_row${row}_ -net_name clkdelay_row${row}_net_
      incr delay_stages
    }
  }
  estimate_parasitics -placement
  puts [format "cts: row %d registers at %.1f ps against %.1f for its tiles (SS)" $row \
    [mean_arrival [dict get $tap_registers $row]] $tile_target]
}
detailed_placement
estimate_parasitics -placement
puts "cts: $delay_stages stages ahead of the register trees"
foreach scene {ss tt ff} {
  puts [join [clock_groups $scene rows] "\n"]
}

# gated branch against the free registers
# The table generator's gate hangs on the first row's tap, ahead of that row's
# delay stages, and drives its 78 registers through a short tree of its own,
# which lands about 170 ps ahead of the rest of the core clock. The scan chain
# runs between the two, so that skew is a hold miss in shift. BUFx12 stages
# (about 25 ps each at SS) after the gate bring its registers to the mean.
sta::worst_slack_cmd max
set free_arrivals {}
set gated_arrivals {}
set gated_pins [dict create]
foreach gate $gates {
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^(BUF|CLKBUF)} [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      } else {
        set pin [sta::find_pin "[$load getName]/[[$iterm getMTerm] getName]"]
        dict set gated_pins [get_full_name $pin] $gate
      }
    }
  }
}
foreach pin [sta::all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[string match *u_tile/* $name] || [regexp {^u_(ahb_slave|config_regs|enable_fabric)} $name]
      || [string match spare_south*_flop1/* $name]} continue
  set arrival [pin_arrival $pin ss]
  if {[dict exists $gated_pins $name]} {
    lappend gated_arrivals $arrival
  } else {
    lappend free_arrivals $arrival
  }
}
if {[llength $gated_arrivals] == 0 || [llength $free_arrivals] == 0} {
  error "cts: no registers found below the clock gates"
}
set free_mean [expr {[tcl::mathop::+ {*}$free_arrivals] / [llength $free_arrivals]}]
set gated_mean [expr {[tcl::mathop::+ {*}$gated_arrivals] / [llength $gated_arrivals]}]
set stages [expr {max(0, int(($free_mean - $gated_mean) / 25.0 + 0.5))}]
foreach gate $gates {
  set box [$gate getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set gated_net [[$gate findITerm GCLK] getNet]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets [$gated_net getName]] \
      -location $location -buffer_name clkdelay_$stage -net_name clkdelay_$stage
  }
}
puts [format "cts: gated registers at %.1f ps, free ones at %.1f ps (SS mean), %d delay stages added" \
  $gated_mean $free_mean $stages]
estimate_parasitics -placement
detailed_placement
foreach scene {ss tt ff} {
  puts [join [clock_groups $scene balanced] "\n"]
}

# tiles against the top's registers
# Each row's registers now follow its own tiles. A tile that is still early
# against the mean of all the top's registers gets stages ahead of its clock
# pin here, before any repair, and again at global route, since hold repair
# would otherwise pad every output-chain path from it.
set added [balance_tiles cts]
estimate_parasitics -placement
puts "cts: $added stages ahead of the tiles' clock pins"
foreach scene {ss tt ff} {
  puts [join [clock_groups $scene tiles] "\n"]
}

# port budgets on the built tree
set ::clock_tree_built 1
read_sdc flow/mlsd_top/mlsd_top.flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair
# As in placement, no wire runs more than 160 um unbuffered, and setup repair
# keeps the repeaters: removing them left the 0.6 mm scan_in nets to the
# northern tiles as one wire with a 1.1 ns slew.
# The slew margin allows for extraction: the spine's broadcast nets (an INVx1
# after each stage register, 86 um to the next stage and two tile pins) read
# under the 320 ps limit here and up to 433 ps once routed and extracted at SS.
repair_design -max_wire_length 160 -slew_margin 30 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
report_checks -path_delay min -scenes ff -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
  > $report_dir/cts_hold_paths_before_repair.rpt
repair_timing -hold -hold_margin 10 -max_buffer_percent 60
detailed_placement
check_placement -verbose
global_connect

write_db $flow_dir/cts.odb

# timing in functional mode
estimate_parasitics -placement
set clock_report [open $report_dir/cts_clock_groups.rpt w]
foreach scene {ss tt ff} {
  set corner [sta::find_scene $scene]
  puts [format "cts: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $scene \
    [expr {[sta::worst_slack_scene $corner max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}] \
    [expr {[sta::worst_slack_scene $corner min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e12}]]
  set lines [clock_groups $scene cts]
  puts [join $lines "\n"]
  puts $clock_report [join $lines "\n"]
}
close $clock_report
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $report_dir/cts_setup_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $report_dir/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/cts_electrical.rpt
slew_misses cts $report_dir/cts_slew.rpt
