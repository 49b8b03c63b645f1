# mlsd_top timing setup shared by the stages after placement

# every corner, the tile by its view of each
set tile_views build/flow_tile/views
if {[info exists ::env(TILE_VIEWS)]} {
  set tile_views $::env(TILE_VIEWS)
}
source flow/common/asap7_libraries.tcl
read_liberty -corner ss $tile_views/mlsd_tile_ss.lib
read_liberty -corner ff $tile_views/mlsd_tile_ff.lib
set typical_libs [list $tile_views/mlsd_tile_tt.lib]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend typical_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]
  }
}
define_scene tt -mode default -liberty $typical_libs
foreach lib $typical_libs {
  read_liberty -corner tt $lib
}
read_sdc flow/mlsd_top/mlsd_top.flow.sdc
source $platform_dir/setRC.tcl
# The platform's clock wire has 51 ohm/um, and the tree is routed on M5, which has 19.
set_wire_rc -clock -layer M5
# The ECO stage routes nothing, and with the layers set the global router's
# callback stops a swap of a cell's master on the routed database.
if {![info exists ::eco_stage]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQ* DFFLQ*}]
# Hold repair along the spine and at the sample inputs needs thousands of delays,
# so the kit's hold buffers are freed from the ban on the small cells.
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_*}]


# The tile's clock tree, from its view, at each corner.
proc tile_insertion {lib_file} {
  set lib [open $lib_file]
  set text [read $lib]
  close $lib
  if {![regexp {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"} $text -> value]} {
    error "cts: no clock tree path in $lib_file"
  }
  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
    error "cts: no time unit in $lib_file"
  }
  return [expr {$unit eq "ns" ? $value * 1000.0 : $value}]
}
set insertion [dict create]
foreach scene {ss tt ff} {
  dict set insertion $scene [tile_insertion $tile_views/mlsd_tile_$scene.lib]
}
puts [format "cts: tile insertion %.1f ps at SS, %.1f at TT, %.1f at FF" \
  [dict get $insertion ss] [dict get $insertion tt] [dict get $insertion ff]]

# Latest rising arrival at a pin in one corner, in ps.
proc pin_arrival {pin scene} {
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
  if {$arrival eq ""} {
    return ""
  }
  return [expr {$arrival * 1e12}]
}

# Clock arrival by group of registers: the south input stage, the spine rows,
# the north output register, the rest of the core and the fabric, and the
# registers inside the tiles (pin arrival plus the tile's own tree).
proc group_arrivals {scene} {
  global insertion
  sta::worst_slack_cmd max
  set groups [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    set arrival [pin_arrival $pin $scene]
    if {$arrival eq ""} continue
    if {[string match *u_tile/* $name]} {
      set group tiles
      set arrival [expr {$arrival + [dict get $insertion $scene]}]
    } elseif {[string match g_row* $name]} {
      set group spine
    } elseif {[string match u_sample_input* $name]} {
      set group input
    } elseif {[string match u_output_register* $name]} {
      set group output
    } elseif {[regexp {^u_(ahb_slave|config_regs|enable_fabric)} $name] || [string match spare_south*_flop1/* $name]} {
      set group fabric
    } else {
      set group core
    }
    dict lappend groups $group $arrival
  }
  return $groups
}

proc clock_groups {scene stage} {
  set groups [group_arrivals $scene]
  set lines {}
  foreach group {input spine output core tiles fabric} {
    if {![dict exists $groups $group]} continue
    set values [dict get $groups $group]
    lappend lines [format "%s: %s %-6s %5d clock pins, arrival %.1f to %.1f ps, mean %.1f" $stage $scene $group \
      [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  return $lines
}

# Mean core clock arrival of the top's own registers less that of the tiles'
# registers, at SS, in ps.
proc tile_clock_gap {} {
  set groups [group_arrivals ss]
  set own {}
  foreach group {input spine output core} {
    lappend own {*}[dict get $groups $group]
  }
  set tiles [dict get $groups tiles]
  return [expr {[tcl::mathop::+ {*}$own] / [llength $own] - [tcl::mathop::+ {*}$tiles] / [llength $tiles]}]
}

# Setup and hold in each corner, in ps.
proc corner_slack {stage} {
  foreach scene {ss tt ff} {
    set corner [sta::find_scene $scene]
    puts [format "%s: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $scene \
      [expr {[sta::worst_slack_scene $corner max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e12}]]
  }
}

# Mean SS clock arrival of the top's own core registers, in ps.
proc own_mean_arrival {} {
  sta::worst_slack_cmd max
  set own {}
  foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[string match *u_tile/* $name] || [regexp {^u_(ahb_slave|config_regs|enable_fabric)} $name]} continue
    lappend own [pin_arrival $pin ss]
  }
  return [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
}

# Tiles against the top's registers
# Each tile's clock pin gets as many BUFx12 stages (about 22 ps each at SS) as
# bring its registers (pin arrival plus the tile's own tree) to the mean of the
# top's. A tile that is already late gets none. The stages sit in the spine,
# 3 um out from the pin, since a place on the tile itself stops the legalizer,
# and the legalizer that places them needs the grid that a pass of the detailed
# placer builds. Returns the number of stages added.
proc balance_tiles {prefix} {
  global insertion
  set block [ord::get_db_block]
  set own_mean [own_mean_arrival]
  set stage_delay 22.0
  set added 0
  detailed_placement
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set tile_pin [get_pins "[$inst getName]/clk"]
    set tile_arrival [expr {[pin_arrival $tile_pin ss] + [dict get $insertion ss]}]
    set stages [expr {max(0, int(($own_mean - $tile_arrival) / $stage_delay + 0.5))}]
    set pin_box [[$inst findITerm clk] getBBox]
    set pin_x [ord::dbu_to_microns [$pin_box xMin]]
    set side [expr {$pin_x < [ord::dbu_to_microns [[$block getDieArea] xMax]] / 2 ? 3.0 : -3.0}]
    set location [list [expr {$pin_x + $side}] [ord::dbu_to_microns [$pin_box yMin]]]
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $tile_pin \
        -location $location -buffer_name ${prefix}_tileclk_$added -net_name ${prefix}_tileclk_net_$added
      incr added
    }
    puts [format "%s: [$inst getName] at %.1f ps against %.1f, %d stages" $prefix $tile_arrival $own_mean $stages]
  }
  detailed_placement
  return $added
}

# Slew misses over every corner, counted for the log and listed in a report.
proc slew_misses {stage report} {
  report_check_types -max_slew -violators > $report
  puts "$stage: [sta::max_slew_violation_count] pins over their slew limit"
}
