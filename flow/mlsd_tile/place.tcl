# mlsd_tile placement

set build [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "build/flow_tile"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4

read_db $build/pdn.odb
source flow/common/asap7_libraries.tcl
read_sdc flow/mlsd_tile/mlsd_tile.flow.sdc
source $platform_dir/setRC.tcl
# The platform's clock wire has 51 ohm/um, and the tree is routed on M5, which has 19.
set_wire_rc -clock -layer M5
# As in synthesis, except that repair may resize scan flops up to SDFHx3 and the
# clock gates.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQ* DFFLQ* SDFHx4*}]

set block [ord::get_db_block]
set core [$block getCoreArea]

# slice columns
source flow/mlsd_tile/slice_columns.tcl

# Intervals taken in each row, keyed by the row's y, so that the registers
# land on free sites between the tap cells.
set row_of {}
set taken {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set row_of $row_y $row
  dict set taken $row_y {}
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
  set box [$inst getBBox]
  if {[dict exists $taken [$box yMin]]} {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# The first free x at or after x_start in one row, on the site grid.
proc free_x {row_y x_start width x_limit} {
  global taken row_of
  set row [dict get $row_of $row_y]
  set origin [lindex [$row getOrigin] 0]
  set site [[$row getSite] getWidth]
  set x [expr {$origin + int(ceil(double($x_start - $origin) / $site)) * $site}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach interval [dict get $taken $row_y] {
      lassign $interval low high
      if {$x < $high && $x + $width > $low} {
        set x [expr {$origin + int(ceil(double($high - $origin) / $site)) * $site}]
        set moved 1
      }
    }
  }
  if {$x + $width > $x_limit} {
    return -1
  }
  return $x
}

# Place one column's registers in order over the rows of its box, either one
# to a row in consecutive rows (stack) or spread evenly (spread). Each gets the
# room of SDFHx3, the largest scan flop that repair may use, so that it can be
# upsized where it stands.
proc place_column {insts box direction layout} {
  global taken row_of
  set room [[[ord::get_db] findMaster SDFHx3_ASAP7_75t_R] getWidth]
  lassign $box x_low y_low x_high y_high
  set rows {}
  foreach row_y [lsort -integer [dict keys $row_of]] {
    set height [[[dict get $row_of $row_y] getSite] getHeight]
    if {$row_y >= $y_low && $row_y + $height <= $y_high} {
      lappend rows $row_y
    }
  }
  if {$direction eq "down"} {
    set rows [lreverse $rows]
  }
  set count [llength $insts]
  set row_count [llength $rows]
  set first_row [dict get $row_of [lindex $rows 0]]
  set origin [lindex [$first_row getOrigin] 0]
  set site [[$first_row getSite] getWidth]
  set x_low [expr {$origin + int(ceil(double($x_low - $origin) / $site)) * $site}]
  if {$layout eq "stack"} {
    if {$count > $row_count} {
      error "place: a column of $count registers is taller than its box"
    }
    set first [expr {($row_count - $count) / 2}]
    # The first x that is free in every row of the stack keeps the column straight.
    set stack_rows [lrange $rows $first [expr {$first + $count - 1}]]
    set x_start $x_low
    set straight -1
    while {$straight < 0 && $x_start + $room <= $x_high} {
      set straight $x_start
      foreach row_y $stack_rows {
        set x [free_x $row_y $x_start $room $x_high]
        if {$x != $x_start} {
          set straight -1
          set x_start [expr {$x < 0 ? $x_high : $x}]
          break
        }
      }
    }
    if {$straight >= 0} {
      set x_low $straight
    }
  } else {
    set per_row [expr {int(ceil(double($count) / $row_count))}]
    set used_rows [expr {int(ceil(double($count) / $per_row))}]
  }
  set index 0
  foreach inst $insts {
    # A row cut by tap cells passes the register on to the nearest row with room.
    if {$layout eq "stack"} {
      set target [expr {$first + $index}]
    } else {
      set target [expr {int((($index / $per_row) + 0.5) * $row_count / $used_rows)}]
    }
    set x -1
    for {set offset 0} {$offset < 2 * $row_count && $x < 0} {incr offset} {
      set candidate [expr {$target + ($offset % 2 ? ($offset + 1) / 2 : -$offset / 2)}]
      if {$candidate < 0 || $candidate >= $row_count} continue
      set row_y [lindex $rows $candidate]
      set x [free_x $row_y $x_low $room $x_high]
    }
    if {$x < 0} {
      error "place: [$inst getName] does not fit in its column"
    }
    set row [dict get $row_of $row_y]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    dict lappend taken $row_y [list $x [expr {$x + $room}]]
    incr index
  }
}

# y span of a port group's pins, in dbu
proc pin_span {pattern} {
  set low {}
  set high {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set y [[$bterm getBBox] yCenter]
    if {$low eq "" || $y < $low} { set low $y }
    if {$high eq "" || $y > $high} { set high $y }
  }
  return [list $low $high]
}

set registers [slice_registers]
set columns {}
foreach entry $registers {
  lassign $entry inst group column order
  dict update columns $group members {
    dict lappend members $column [list $order $inst]
  }
}
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
dict for {group region} $slice_regions {
  if {![dict exists $columns $group]} {
    error "place: no registers found for slice group $group"
  }
  lassign $region x_from x_to y_from y_to tiers direction layout
  set x_low [expr {[$core xMin] + int($x_from * $core_width)}]
  set x_high [expr {[$core xMin] + int($x_to * $core_width)}]
  if {[string is double $y_from]} {
    set y_low [expr {[$core yMin] + int($y_from * $core_height)}]
    set y_high [expr {[$core yMin] + int($y_to * $core_height)}]
  } else {
    lassign [pin_span $y_from] y_low y_high
    set y_low [expr {$y_low - $row_height}]
    set y_high [expr {$y_high + $row_height}]
  }
  set group_columns [dict get $columns $group]
  set column_ids [lsort -integer [dict keys $group_columns]]
  set per_tier [expr {int(ceil(double([llength $column_ids]) / $tiers))}]
  set column_width [expr {($x_high - $x_low) / $per_tier}]
  set tier_height [expr {($y_high - $y_low) / $tiers}]
  set index 0
  foreach column $column_ids {
    set tier [expr {$index / $per_tier}]
    set left [expr {$x_low + ($index % $per_tier) * $column_width}]
    set bottom [expr {$y_low + $tier * $tier_height}]
    set box [list $left $bottom [expr {$left + $column_width}] [expr {$bottom + $tier_height}]]
    set insts [lmap entry [lsort -integer -index 0 [dict get $group_columns $column]] {lindex $entry 1}]
    place_column $insts $box $direction $layout
    odb::dbStringProperty_create $block "slice_column:$group:$column" $box
    foreach inst $insts {
      odb::dbStringProperty_create $inst slice_column "$group:$column"
    }
    incr index
  }
  puts "place: $group in [llength $column_ids] columns"
}

# spare groups
# Six by four groups over the core put every register within about 13 um of
# one. They are fixed before global placement, so logic is placed around them.
source flow/common/spares.tcl
set spare_points {}
for {set column 0} {$column < 6} {incr column} {
  for {set row 0} {$row < 4} {incr row} {
    lappend spare_points [list g$column$row \
      [expr {[$core xMin] + int(($column + 0.5) * $core_width / 6)}] \
      [expr {[$core yMin] + int(($row + 0.5) * $core_height / 4)}] clk]
  }
}
spare_place_groups $spare_points

# global placement
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1

# scan chains
# Stitched by location after global placement, before repair sees the chain nets.
source flow/common/scan.tcl
scan_stitch_chains 4 scan_in scan_out {*stage1*}

# repair and legalization
buffer_ports
repair_design
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
# Cells added since the grid was built join the supply nets here.
global_connect

write_db $build/place.odb

# timing at the slow corner in functional mode
set reports $build/reports
file mkdir $reports
read_sdc constraints/mlsd_tile.func.sdc
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 30 -format end > $reports/place_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/place_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/place_electrical.rpt

# congestion from a global route on M2 to M6
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt

# pictures
gui::show "source flow/mlsd_tile/place_images.tcl" false
