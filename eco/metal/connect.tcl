# Metal-only change, first step: the connections of a committed change list on a copy of
# the routed database. Only connections change: no cell is placed, moved, sized or removed.
#
# M1 is a base layer (Salakot-MLSD Specification, Base layers), and every V1 via draws an M1
# enclosure, so every V1 via of the base stays where it is and a pin that moves to another
# net takes its via with it. A pin that had no via (an open spare output) gets one whose M1
# enclosure lies inside the pin. This step lists those via points as the changed nets'
# targets, and the changed nets lose their wires above them; route_held.tcl routes the
# changed nets between the targets with every other net held as it is.
#
# A line of the change list is "<instance> <pin> <net>" and moves the pin to the net. The
# net is a net of the base, a new net whose name starts with eco_, or "<instance>/<pin>"
# for the base's net on that pin. "<instance> <pin> via" moves the pin's V1 via instead, to
# another point of the pin, where the base's via lies wholly inside the pin's M1 and so
# drew no M1 of its own. Text after # is a comment.

set base $::env(METAL_BASE)
set out $::env(METAL_OUT)
set change_list $::env(METAL_CHANGES)
file mkdir $out

read_db $base
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_iterm {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "connect: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "connect: $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
  }
  return $iterm
}

# change list, with every net reference resolved on the base before anything moves
set moves {}
set via_moves {}
set list_file [open $change_list]
set number 0
while {[gets $list_file line] >= 0} {
  incr number
  set text [string trim [lindex [split $line "#"] 0]]
  if {$text eq ""} continue
  # split on blanks alone, since instance names hold backslashes
  set fields [regexp -all -inline {\S+} $text]
  if {[llength $fields] != 3} {
    error "connect: line $number of $change_list is not <instance> <pin> <net>: $line"
  }
  lassign $fields inst_name pin_name target
  set iterm [pin_iterm $inst_name $pin_name]
  if {$target eq "via"} {
    lappend via_moves $iterm
    continue
  }
  if {[regexp {^(.+)/([^/]+)$} $target -> ref_inst ref_pin]} {
    set net [[pin_iterm $ref_inst $ref_pin] getNet]
    if {$net eq "NULL"} {
      error "connect: line $number: $target has no net in the base"
    }
    set target [$net getName]
  } elseif {[$block findNet $target] eq "NULL" && ![string match eco_* $target]} {
    error "connect: line $number: $target is no net of the base and not a new eco_ net"
  }
  lappend moves [list $iterm $target]
}
close $list_file
if {[llength $moves] == 0} {
  error "connect: $change_list lists no change"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# pins of an instance terminal on one layer, in the block's coordinates
proc pin_rects {iterm layer} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set bbox [$inst getBBox]
  set lx [$bbox xMin]
  set ly [$bbox yMin]
  set rects {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      switch [$inst getOrient] {
        R0 {lappend rects [list [expr {$lx + $x1}] [expr {$ly + $y1}] [expr {$lx + $x2}] [expr {$ly + $y2}]]}
        MX {lappend rects [list [expr {$lx + $x1}] [expr {$ly + $height - $y2}] [expr {$lx + $x2}] [expr {$ly + $height - $y1}]]}
        MY {lappend rects [list [expr {$lx + $width - $x2}] [expr {$ly + $y1}] [expr {$lx + $width - $x1}] [expr {$ly + $y2}]]}
        R180 {lappend rects [list [expr {$lx + $width - $x2}] [expr {$ly + $height - $y2}] [expr {$lx + $width - $x1}] [expr {$ly + $height - $y1}]]}
        default {error "connect: [$inst getName] has orientation [$inst getOrient]"}
      }
    }
  }
  return $rects
}

proc touches {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# VIA12 centres, M2 shapes and M3 shapes of a wire
proc wire_shapes {wire} {
  set vias {}
  set m2 {}
  set m3 {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [$shape getBox]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via ne "NULL" && [$via getName] eq "VIA12"} {
          lappend vias [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
          lappend m2 $rect
        } elseif {$via ne "NULL" && [$via getName] eq "VIA23"} {
          lappend m2 $rect
          lappend m3 $rect
        } elseif {$via ne "NULL" && [$via getName] eq "VIA34"} {
          lappend m3 $rect
        }
      } elseif {[[$shape getTechLayer] getName] eq "M2"} {
        lappend m2 $rect
      } elseif {[[$shape getTechLayer] getName] eq "M3"} {
        lappend m3 $rect
      }
    }
  }
  return [list $vias $m2 $m3]
}

# VIA12 geometry: M1 enclosure 18 x 22 nm, cut and M2 enclosure 28 x 18 nm about the centre
proc via_m1 {x y} {
  return [list [expr {$x - 9}] [expr {$y - 11}] [expr {$x + 9}] [expr {$y + 11}]]
}
proc via_m2 {x y} {
  return [list [expr {$x - 14}] [expr {$y - 9}] [expr {$x + 14}] [expr {$y + 9}]]
}

# nets that change: each moved pin's net before and after
set changed {}
foreach move $moves {
  lassign $move iterm target
  set before [$iterm getNet]
  if {$before ne "NULL" && [lsearch -exact $changed [$before getName]] < 0} {
    lappend changed [$before getName]
  }
  if {[lsearch -exact $changed $target] < 0} {
    lappend changed $target
  }
}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    error "connect: the change reaches $name, a supply, clock or special net"
  }
  if {[llength [$net getBTerms]] > 0} {
    error "connect: the change reaches $name, which has a port"
  }
}

# base vias of every pin on those nets
set pin_vias [dict create]
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  lassign [wire_shapes [$net getWire]] vias m2
  foreach via $vias {
    set owners 0
    foreach iterm [$net getITerms] {
      foreach rect [pin_rects $iterm M1] {
        if {[touches [via_m1 {*}$via] $rect]} {
          dict lappend pin_vias [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $via
          incr owners
          break
        }
      }
    }
    if {$owners != 1} {
      error "connect: the via at $via of $name lands on $owners pins"
    }
  }
}

# vias that the change list moves: each must lie wholly inside its pin's M1
set moved_vias {}
foreach iterm $via_moves {
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {[$iterm getNet] eq "NULL" || [lsearch -exact $changed [[$iterm getNet] getName]] < 0} {
    error "connect: $pin moves its via but is on no net that the change reroutes"
  }
  if {![dict exists $pin_vias $pin]} {
    error "connect: $pin has no via to move"
  }
  foreach via [dict get $pin_vias $pin] {
    set inside 0
    foreach rect [pin_rects $iterm M1] {
      lassign [via_m1 {*}$via] x1 y1 x2 y2
      lassign $rect px1 py1 px2 py2
      if {$x1 >= $px1 && $x2 <= $px2 && $y1 >= $py1 && $y2 <= $py2} {
        set inside 1
      }
    }
    if {!$inside} {
      error "connect: the via of $pin at $via draws M1 outside the pin, so it cannot move"
    }
    lappend moved_vias $via
    puts "connect: the via of $pin at $via moves"
  }
  dict unset pin_vias $pin
}

# rewiring
set touched {}
foreach move $moves {
  lassign $move iterm target
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend touched $inst
  }
  set net [$block findNet $target]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $target]
    puts "connect: new net $target"
  }
  foreach object [list [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend touched $object
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}
foreach object [lsort -unique $touched] {
  $object setDoNotTouch 1
}
foreach name $changed {
  set net [$block findNet $name]
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "connect: $name has $drivers drivers after the change"
  }
}

# spares used, and their distance from the logic that they join
set used_file [open $out/spares_used.txt w]
set used [dict create]
foreach move $moves {
  set inst [[lindex $move 0] getInst]
  if {[string match spare_* [$inst getName]]} {
    dict set used [$inst getName] $inst
  }
}
dict for {name inst} $used {
  lassign [centre $inst] sx sy
  set nearest ""
  set farthest ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {[string match spare_* [$peer getName]]} continue
      lassign [centre $peer] px py
      set distance [expr {(abs($px - $sx) + abs($py - $sy)) / $dbu}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance [$peer getName]]
      }
      if {$farthest eq "" || $distance > [lindex $farthest 0]} {
        set farthest [list $distance [$peer getName]]
      }
    }
  }
  if {$nearest eq ""} {
    set line [format "%s %s joins other spares only" $name [[$inst getMaster] getName]]
  } else {
    set line [format "%s %s nearest %.1f um (%s), farthest %.1f um (%s)" $name [[$inst getMaster] getName] \
      {*}$nearest {*}$farthest]
  }
  puts $used_file $line
  puts "connect: spare $line"
}
close $used_file

# shapes near the pins that need a new via, which it must keep clear of: every V1 via and
# M2 shape of the nets that stay, the kept vias, and the cells' own M2
set open_pins {}
foreach name $changed {
  foreach iterm [[$block findNet $name] getITerms] {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[llength [pin_rects $iterm M1]] > 0 && [llength [pin_rects $iterm M2]] == 0 && ![dict exists $pin_vias $pin]} {
      lappend open_pins $iterm
    }
  }
}
set near_vias {}
set near_m2 {}
set near_m3 {}
if {[llength $open_pins] > 0} {
  set margin [expr {5 * $dbu}]
  set windows {}
  foreach iterm $open_pins {
    set box [[$iterm getInst] getBBox]
    lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  proc in_windows {rect} {
    upvar windows windows
    foreach window $windows {
      if {[touches $window $rect]} {
        return 1
      }
    }
    return 0
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0 || [$net getWire] eq "NULL"} continue
    lassign [wire_shapes [$net getWire]] vias m2 m3
    foreach via $vias {
      if {[in_windows [via_m2 {*}$via]]} {
        lappend near_vias $via
      }
    }
    foreach shape $m2 {
      if {[in_windows $shape]} {
        lappend near_m2 $shape
      }
    }
    foreach shape $m3 {
      if {[in_windows $shape]} {
        lappend near_m3 $shape
      }
    }
  }
  # a kept via's M2 patch, placed later, may reach 37 nm to either side
  dict for {pin vias} $pin_vias {
    foreach via $vias {
      lassign $via x y
      lappend near_vias $via
      lappend near_m2 [list [expr {$x - 37}] [expr {$y - 9}] [expr {$x + 37}] [expr {$y + 9}]]
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![in_windows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} continue
    foreach iterm [$inst getITerms] {
      lappend near_m2 {*}[pin_rects $iterm M2]
    }
  }
}

# a via inside an open pin: on a vertical M1 strip of the pin, at an M2 track, with its M1
# enclosure inside the strip, and with an M2 patch to one side for the layer's minimum
# area (as the router draws them), 18 nm of V1 spacing and M2 spacing to every near shape:
# 18 nm across the track, which the wires of the next tracks keep exactly, along it the 31
# nm that the layer asks between two line ends, and 20 nm between convex corners. Of the
# points that qualify, the one with the most free track on its shorter side, and then along
# M3 above or below it, is taken, since a via boxed in on its track left the router no clean
# way out.
proc m2_conflict {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
  set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
  if {$gap_x < 0 && $gap_y < 0} {
    return 1
  }
  if {$gap_y < 0} {
    return [expr {$gap_x < 31}]
  }
  if {$gap_x < 0} {
    return [expr {$gap_y < 18}]
  }
  if {hypot($gap_x, $gap_y) < 20} {
    return 1
  }
  # end-of-line keep-out ahead of either end of the first box: 31 nm ahead, 12.5 nm aside
  foreach x [list $bx1 $bx2] {
    foreach y [list $by1 $by2] {
      set ahead [expr {($ax2 < $x && $x < $ax2 + 31) || ($ax1 - 31 < $x && $x < $ax1)}]
      if {$ahead && $ay1 - 12.5 < $y && $y < $ay2 + 12.5} {
        return 1
      }
    }
  }
  return 0
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc new_via {iterm} {
  upvar near_vias near_vias near_m2 near_m2 near_m3 near_m3 row_height row_height moved_vias moved_vias
  set best ""
  foreach rect [pin_rects $iterm M1] {
    lassign $rect x1 y1 x2 y2
    if {$x2 - $x1 != 18} continue
    set x [expr {($x1 + $x2) / 2}]
    for {set row [expr {$y1 / $row_height}]} {$row * $row_height <= $y2} {incr row} {
      foreach offset {45 81 117 153 189 225} {
        set y [expr {$row * $row_height + $offset}]
        if {$y - 11 < $y1 || $y + 11 > $y2} continue
        set clear 1
        foreach via [concat $near_vias $moved_vias] {
          lassign $via vx vy
          if {abs($vx - $x) < 36 && abs($vy - $y) < 36} {
            set clear 0
            break
          }
        }
        if {!$clear} continue
        foreach patch {{-23 -9 0 9} {0 -9 23 9}} {
          lassign $patch dx1 dy1 dx2 dy2
          set own [list [expr {$x + min($dx1, -14)}] [expr {$y - 9}] [expr {$x + max($dx2, 14)}] [expr {$y + 9}]]
          set patch_clear 1
          foreach shape $near_m2 {
            if {[m2_conflict $own $shape]} {
              set patch_clear 0
              break
            }
          }
          if {!$patch_clear} continue

          # free M2 along the track on each side, up to 1 um, so that the router can leave the via
          set left 1000
          set right 1000
          set box_x1 [expr {$x + min($dx1, -14)}]
          set box_x2 [expr {$x + max($dx2, 14)}]
          foreach shape $near_m2 {
            lassign $shape sx1 sy1 sx2 sy2
            if {$sy2 <= $y - 9 || $sy1 >= $y + 9} continue
            if {$sx2 <= $box_x1} {
              set left [expr {min($left, $box_x1 - $sx2)}]
            } elseif {$sx1 >= $box_x2} {
              set right [expr {min($right, $sx1 - $box_x2)}]
            }
          }
          # and free M3 up or down from the via, for a way out on the next layer
          set up 1000
          set down 1000
          foreach shape $near_m3 {
            lassign $shape sx1 sy1 sx2 sy2
            if {$sx2 <= $box_x1 - 9 || $sx1 >= $box_x2 + 9} continue
            if {$sy1 >= $y} {
              set up [expr {min($up, $sy1 - $y)}]
            } elseif {$sy2 <= $y} {
              set down [expr {min($down, $y - $sy2)}]
            } else {
              set up 0
              set down 0
            }
          }
          set free [expr {min($left, $right) + $left + $right + max($up, $down)}]
          if {$best eq "" || $free > [lindex $best 0]} {
            set best [list $free $x $y {*}$patch]
          }
        }
      }
    }
  }
  if {$best eq ""} {
    error "connect: no clear via point on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lrange $best 1 end]
}

# targets of the changed nets: the kept vias, a new via on an open pin, or the pin itself
# where it has M2 or no M1 (a block's pin)
set targets_file [open $out/targets.txt w]
foreach name $changed {
  foreach iterm [[$block findNet $name] getITerms] {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[llength [pin_rects $iterm M2]] > 0 || [llength [pin_rects $iterm M1]] == 0} {
      puts $targets_file [join [list $name $pin pin] "\t"]
    } elseif {[dict exists $pin_vias $pin]} {
      foreach via [dict get $pin_vias $pin] {
        puts $targets_file [join [list $name $pin kept {*}$via] "\t"]
      }
    } else {
      set via [new_via $iterm]
      lassign $via x y dx1 dy1 dx2 dy2
      lappend near_vias [list $x $y]
      lappend near_m2 [via_m2 $x $y] [list [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
      puts $targets_file [join [list $name $pin new {*}$via] "\t"]
      puts "connect: new via on $pin at $x $y, M2 patch $dx1 $dy1 $dx2 $dy2"
    }
  }
}
close $targets_file

# M2 pins of the cells near the via targets, with their nets, which a target's M2 patch must keep clear of
set margin [expr {$dbu / 2}]
set points {}
set targets_file [open $out/targets.txt]
foreach line [split [string trim [read $targets_file]] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 2] in {kept new}} {
    lappend points [lrange $fields 3 4]
  }
}
close $targets_file
if {[llength $points] == 0} {
  error "connect: the change has no via target"
}
set xs [lmap point $points {lindex $point 0}]
set ys [lmap point $points {lindex $point 1}]
set region [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
set pins_file [open $out/m2_pins.txt w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![touches $region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} continue
  set near 0
  foreach point $points {
    lassign $point x y
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      set near 1
      break
    }
  }
  if {!$near} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    foreach rect [pin_rects $iterm M2] {
      puts $pins_file [join [list [expr {$net eq "NULL" ? "-" : [$net getName]}] {*}$rect] "\t"]
    }
  }
}
close $pins_file

# The changed nets lose their wires and are listed for the router.
set names_file [open $out/changed_nets.txt w]
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $names_file $name
  puts "connect: changed net $name ([llength [$net getITerms]] pins)"
}
close $names_file
write_def $out/unrouted.def
puts "connect: [llength $moves] pins moved, [llength $changed] nets changed, [dict size $used] spares used"
