# mlsd_top placement: spine registers by row, then global placement, repair and legalization

set flow_dir build/flow_top
set report_dir $flow_dir/reports
file mkdir $report_dir
set_thread_count 4
read_db $flow_dir/pdn.odb
set block [ord::get_db_block]

# slow corner, tile included
# Until the tile is routed its view comes from a placed tile with an ideal
# clock, so the slack below is an estimate.
set tile_views build/flow_tile/views
if {[info exists ::env(TILE_VIEWS)]} {
  set tile_views $::env(TILE_VIEWS)
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $tile_views/mlsd_tile_ss.lib
read_sdc flow/mlsd_top/mlsd_top.flow.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# cell restrictions, as in synthesis except that repair may resize scan flops
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQ* DFFLQ*}]

# tie cells, one per load
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# spine registers
# The spine stage of each row drives that row's two tiles, and the output chain
# stage of each row takes their outputs. These registers are found from the
# tile pins, through at most a few inverters or OR gates, and each is placed in
# the spine at the height of the pins that it serves. Both tiles of a row have
# their pins at the same heights, because the west one is mirrored.
proc driving_flop {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return $inst
    }
    if {$depth > 0 && [regexp {^(INV|BUF)} $master]} {
      return [driving_flop [[$inst findITerm A] getNet] [expr {$depth - 1}]]
    }
  }
  return ""
}

proc loading_flops {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$depth > 0 && ![$master isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loading_flops [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

set pin_heights [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mlsd_tile"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^(bc_|tbl_|rst_n|out_)} $pin]} {
      continue
    }
    set y [lindex [$iterm getAvgXY] 2]
    if {[$iterm isInputSignal]} {
      set flops [driving_flop $net 2]
    } else {
      set flops [loading_flops $net 3]
    }
    foreach flop $flops {
      dict lappend pin_heights [$flop getName] $y
    }
  }
}

# The spine's rows lie between the tile columns. Each row takes at most four
# registers, centred on the spine, to leave room for the logic around them.
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tile_boxes [$inst getBBox]
  }
}
set die_center [expr {[[$block getDieArea] xMax] / 2}]
set spine_low 0
set spine_high [expr {2 * $die_center}]
foreach box $tile_boxes {
  if {[$box xMax] < $die_center} {
    set spine_low [expr {max($spine_low, [$box xMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box xMin])}]
  }
}
set spine_center [expr {($spine_low + $spine_high) / 2}]
set spine_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $spine_center && [$box xMax] >= $spine_center} {
    lappend spine_rows [list [$box yMin] [$row getOrient] [$box xMin] [$box xMax]]
  }
}
set spine_rows [lsort -integer -index 0 $spine_rows]
set row_height [expr {[lindex $spine_rows 1 0] - [lindex $spine_rows 0 0]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set slot_width [expr {int(ceil(1.512 * [$block getDbUnitsPerMicron] / $site_width)) * $site_width}]
set slot_count 4

set targets {}
dict for {name heights} $pin_heights {
  set sum 0
  foreach y $heights {
    incr sum $y
  }
  lappend targets [list $name [expr {$sum / [llength $heights]}]]
}
set row_fill [lrepeat [llength $spine_rows] 0]
set placed 0
foreach target [lsort -integer -index 1 $targets] {
  lassign $target name y
  set inst [$block findInst $name]
  set wanted [expr {($y - [lindex $spine_rows 0 0]) / $row_height}]
  set wanted [expr {max(0, min([llength $spine_rows] - 1, $wanted))}]
  for {set step 0} {$step < [llength $spine_rows]} {incr step} {
    set index [expr {$wanted + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
    if {$index >= 0 && $index < [llength $spine_rows] && [lindex $row_fill $index] < $slot_count} {
      break
    }
  }
  lassign [lindex $spine_rows $index] row_y orient row_low row_high
  set slot [lindex $row_fill $index]
  set x [expr {$spine_center + ($slot - $slot_count / 2) * $slot_width}]
  set x [expr {$row_low + (($x - $row_low) / $site_width) * $site_width}]
  $inst setOrient $orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  lset row_fill $index [expr {$slot + 1}]
  incr placed
}
puts "place: $placed spine registers placed beside their rows"

# spare groups
# One group in the spine at the middle of each tile row, three in the south
# band 40 um apart about the spine, where its logic gathers, and one in the
# north band, fixed before global placement. A south group's second flop is on
# hclk, for a configuration bit.
source flow/common/spares.tcl
set tile_rows {}
foreach box $tile_boxes {
  dict set tile_rows [$box yMin] [$box yMax]
}
set core [$block getCoreArea]
set spare_points {}
set row 0
foreach tile_y [lsort -integer [dict keys $tile_rows]] {
  lappend spare_points [list spine$row $spine_center [expr {($tile_y + [dict get $tile_rows $tile_y]) / 2}] clk]
  incr row
}
set south_y [expr {([$core yMin] + [lindex [lsort -integer [dict keys $tile_rows]] 0]) / 2}]
set north_y [expr {([$core yMax] + [tcl::mathfunc::max {*}[dict values $tile_rows]]) / 2}]
foreach index {0 1 2} {
  lappend spare_points [list south$index [expr {$spine_center + ($index - 1) * [ord::microns_to_dbu 40.0]}] $south_y {clk hclk}]
}
lappend spare_points [list north0 $spine_center $north_y clk]
spare_place_groups $spare_points

# global placement
global_placement -density 0.6 -pad_left 1 -pad_right 1

# scan chains
# Stitched by location once the flops have their places, before repair
# buffers the long chain nets.
source flow/mlsd_top/scan_stitch.tcl

# repair and legalization
# The ports get buffers of their own, and no wire runs more than 160 um without
# one. The tiles' pins carry no slew limit, so without the length bound repair
# leaves nets such as scan_in to the northern tiles, 0.7 mm long, unbuffered.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -max_wire_length 160
detailed_placement
check_placement -verbose
foreach target $targets {
  [$block findInst [lindex $target 0]] setPlacementStatus PLACED
}

write_db $flow_dir/place.odb

# timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max > $report_dir/place_timing.rpt
report_tns >> $report_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report_dir/place_timing.rpt
report_worst_slack -min >> $report_dir/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/place_timing.rpt
report_worst_slack -max
report_tns

# own cells
# Tiles and tap cells left out; SLVT is counted against the cells.
set own_cells 0
set own_area 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr own_cells
  set own_area [expr {$own_area + [$master getWidth] * [$master getHeight]}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set own_area [expr {$own_area / double([$block getDbUnitsPerMicron]) ** 2}]
set summary [format "own cells %d, area %.1f um2, SLVT %.1f%%" $own_cells $own_area \
  [expr {100.0 * $slvt_cells / $own_cells}]]
puts "place: $summary"
set summary_file [open $report_dir/place_timing.rpt a]
puts $summary_file $summary
close $summary_file

# congestion estimate
# A global route of the placed design, with the platform's layer adjustment,
# gives the overflow; its guides give the picture.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose -congestion_report_file $report_dir/place_congestion.rpt
write_guides $flow_dir/place.guide

# pictures
set boxes [open $report_dir/place_boxes.txt w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind tile
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    continue
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spare
  } elseif {[string match SDF* [$master getName]]} {
    set kind flop
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes
exec $::env(PYTHON_EXE) flow/mlsd_top/pictures.py $report_dir/place_boxes.txt $flow_dir/place.guide \
  $report_dir/place_layout.png $report_dir/place_congestion.png $report_dir/place_spares.png \
  [$block getDbUnitsPerMicron] >@ stdout
