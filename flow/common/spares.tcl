# Spare cell groups for metal-only changes

# One group's mix. Gates are SLVT, the fastest flavour, because a change on
# metal alone cannot swap a Vt later. The flops are LVT like the design's own,
# so a used one times and holds like its neighbours. TIELO feeds every spare
# input of the group; TIEHI stays free for a changed constant.
set spare_mix {
  SDFHx1_ASAP7_75t_L    flop  2
  AO22x1_ASAP7_75t_SL   ao22  2
  XOR2x1_ASAP7_75t_SL   xor2  1
  XNOR2x1_ASAP7_75t_SL  xnor2 1
  AOI22x1_ASAP7_75t_SL  aoi22 1
  AOI21x1_ASAP7_75t_SL  aoi21 1
  OAI21x1_ASAP7_75t_SL  oai21 1
  NAND2x1_ASAP7_75t_SL  nand2 2
  NOR2x1_ASAP7_75t_SL   nor2  2
  AND2x2_ASAP7_75t_SL   and2  1
  BUFx2_ASAP7_75t_SL    buf   1
  INVx2_ASAP7_75t_SL    inv   2
  TIEHIx1_ASAP7_75t_L   tiehi 1
}
set spare_tie_master TIELOx1_ASAP7_75t_L

# Intervals of each row that fixed and firm instances and hard blockages
# already take, keyed by the row's y.
proc spare_taken_intervals {} {
  set block [ord::get_db_block]
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  }
  # Where a row is cut, the stretch between its pieces is taken too.
  set taken {}
  dict for {row_y pieces} $segments {
    set edge -1
    foreach piece [lsort -integer -index 0 $pieces] {
      dict lappend taken $row_y [list $edge [lindex $piece 0]]
      set edge [lindex $piece 1]
    }
    dict lappend taken $row_y [list $edge [expr {1 << 40}]]
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend boxes [$blockage getBBox]
    }
  }
  foreach box $boxes {
    foreach row_y [dict keys $taken] {
      if {$row_y >= [$box yMin] && $row_y < [$box yMax]} {
        dict lappend taken $row_y [list [$box xMin] [$box xMax]]
      }
    }
  }
  return $taken
}

# The free x in one row nearest to x_target for a cell of the given width, on
# the site grid, or -1.
proc spare_nearest_x {intervals origin site x_target width} {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  set best -1
  set best_distance {}
  for {set index 0} {$index < [llength $merged] - 1} {incr index} {
    set gap_low [lindex $merged $index 1]
    set gap_high [lindex $merged [expr {$index + 1}] 0]
    set low [expr {$origin + int(ceil(double($gap_low - $origin) / $site)) * $site}]
    set high [expr {$origin + int(floor(double($gap_high - $width - $origin) / $site)) * $site}]
    if {$high < $low} continue
    set x [expr {$origin + int(round(double($x_target - $width / 2 - $origin) / $site)) * $site}]
    set x [expr {max($low, min($high, $x))}]
    set distance [expr {abs($x + $width / 2 - $x_target)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $x
      set best_distance $distance
    }
  }
  return $best
}

# Place one group around (x, y), in dbu, as fixed instances named
# spare_<group>_<kind><n>, with every input on the group's TIELO and every
# output open, except each flop's clock pin, which joins the net of the clock
# port given for it (the last one for the rest). Sign-off rejects a register
# that no clock reaches, so the spare flops are sinks of the tree, and the tree
# builder stops on a do-not-touch sink, so they alone are left touchable.
# Each cell takes the free spot nearest the point over the rows near it, so the
# group packs into a few rows.
proc spare_place_group {group x y clocks} {
  global spare_mix spare_tie_master spare_taken
  set db [ord::get_db]
  set block [ord::get_db_block]
  set cells [list [list $spare_tie_master tielo 0]]
  foreach {master kind count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $master $kind $index]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && [$box xMax] >= $x} {
      lappend rows [list [expr {abs([$box yMin] - $y)}] $row]
    }
  }
  set rows [lrange [lsort -integer -index 0 $rows] 0 9]
  if {[llength $rows] == 0} {
    error "spares: no row at group $group"
  }

  set tie_net [odb::dbNet_create $block spare_${group}_tielo]
  $tie_net setSigType SIGNAL
  foreach cell $cells {
    lassign $cell master_name kind index
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set width [$master getWidth]
    set best {}
    foreach entry $rows {
      set row [lindex $entry 1]
      set row_y [[$row getBBox] yMin]
      set site [[$row getSite] getWidth]
      set origin [lindex [$row getOrigin] 0]
      set cell_x [spare_nearest_x [dict get $spare_taken $row_y] $origin $site $x $width]
      if {$cell_x < 0} continue
      set cost [expr {abs($cell_x + $width / 2 - $x) + 2 * abs($row_y - $y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $cell_x]
      }
    }
    if {$best eq ""} {
      error "spares: no room for $master_name in group $group"
    }
    lassign $best cost row cell_x
    set row_y [[$row getBBox] yMin]
    set inst [odb::dbInst_create $block $master spare_${group}_${kind}$index]
    $inst setOrient [$row getOrient]
    $inst setLocation $cell_x $row_y
    $inst setPlacementStatus FIRM
    dict lappend spare_taken $row_y [list $cell_x [expr {$cell_x + $width}]]
    # Supplies are joined here, since global_connect skips a do-not-touch cell.
    foreach iterm [$inst getITerms] {
      set sig_type [[$iterm getMTerm] getSigType]
      if {$sig_type eq "POWER"} {
        $iterm connect [$block findNet VDD]
      } elseif {$sig_type eq "GROUND"} {
        $iterm connect [$block findNet VSS]
      } elseif {$sig_type eq "CLOCK" || ([$master isSequential] && [[$iterm getMTerm] getName] eq "CLK")} {
        set port [lindex $clocks [expr {min($index, [llength $clocks] - 1)}]]
        $iterm connect [[$block findBTerm $port] getNet]
      } elseif {$sig_type ne "SIGNAL"} {
        continue
      } elseif {$kind eq "tielo" && [$iterm isOutputSignal]} {
        $iterm connect $tie_net
      } elseif {$kind ne "tielo" && [$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
}

# Place every group at its point {name x y clocks}, in dbu, and report the
# count and area.
proc spare_place_groups {points} {
  global spare_taken
  set spare_taken [spare_taken_intervals]
  foreach point $points {
    lassign $point group x y clocks
    spare_place_group $group $x $y $clocks
  }
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    incr count
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "spares: %d groups, %d cells, %.2f um2" [llength $points] $count [expr {$area / $dbu / $dbu}]]
}
