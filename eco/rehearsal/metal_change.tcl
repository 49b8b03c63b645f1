# Metal-only change on a copy of the routed tile, first step: the reliability of Gray bit 0
# of soft symbol 0 saturates at 6, built from one NAND2 and one AND2 of the nearest spare
# group. Only connections change here: no cell is placed, moved, sized or removed.
#
# M1 is a base layer (Salakot-MLSD Specification, Base layers), and every V1 via draws an M1
# enclosure, so the change keeps every V1 via of the base where it is: a pin that moves to
# another net takes its via with it. A pin that had no via (an open spare output) gets one
# whose M1 enclosure lies inside the pin. This step lists those via points as the changed
# nets' targets, and the changed nets lose their wires above them; route_held.tcl routes the
# changed nets on M2 and up between the targets, with every other net held as it is.

set base $::env(REHEARSAL_BASE)
set out $::env(REHEARSAL_OUT)
file mkdir $out

read_db $base
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# output flip-flops of bits 0 to 2 of out_data
# Each port is driven from the flip-flop's QN through one inverter, so the D net
# carries the bit's value.
proc output_flop {bit} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "out_data\[$bit\]"] getNet]
  set inversions 0
  for {set depth 0} {$depth < 6} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "rehearsal: out_data\[$bit\] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {$inversions % 2 != 1} {
        error "rehearsal: out_data\[$bit\] reaches QN of [$inst getName] through $inversions inverters"
      }
      return $inst
    }
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      error "rehearsal: out_data\[$bit\] passes $master"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "rehearsal: no flip-flop behind out_data\[$bit\]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance_um {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set flops {}
set values {}
foreach bit {0 1 2} {
  set flop [output_flop $bit]
  lappend flops $flop
  lappend values [[$flop findITerm D] getNet]
}
lassign $flops flop0 flop1 flop2
lassign $values value0 value1 value2
puts "rehearsal: flip-flops [join [lmap flop $flops {$flop getName}] {, }]"

# nearest group with both gates unused
set best ""
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\w+)_nand20$} [$inst getName] -> group]} continue
  set tie [$block findNet spare_${group}_tielo]
  set and [$block findInst spare_${group}_and20]
  if {$and eq "NULL" || [[$inst findITerm A] getNet] ne $tie || [[$and findITerm A] getNet] ne $tie} continue
  set distance [distance_um $inst $flop0]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $group]
  }
}
if {$best eq ""} {
  error "rehearsal: no unused spare group"
}
set group [lindex $best 1]
set nand [$block findInst spare_${group}_nand20]
set and [$block findInst spare_${group}_and20]
set tie [$block findNet spare_${group}_tielo]
foreach cell [list $nand $and] {
  puts [format "rehearsal: %s (%s) is %.1f um from %s" [$cell getName] [[$cell getMaster] getName] \
    [distance_um $cell $flop0] [$flop0 getName]]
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
        default {error "rehearsal: [$inst getName] has orientation [$inst getOrient]"}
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

# VIA12 centres and M2 shapes of a wire
proc wire_shapes {wire} {
  set vias {}
  set m2 {}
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
        }
      } elseif {[[$shape getTechLayer] getName] eq "M2"} {
        lappend m2 $rect
      }
    }
  }
  return [list $vias $m2]
}

# VIA12 geometry: M1 enclosure 18 x 22 nm, cut and M2 enclosure 28 x 18 nm about the centre
proc via_m1 {x y} {
  return [list [expr {$x - 9}] [expr {$y - 11}] [expr {$x + 9}] [expr {$y + 11}]]
}
proc via_m2 {x y} {
  return [list [expr {$x - 14}] [expr {$y - 9}] [expr {$x + 14}] [expr {$y + 9}]]
}

# base vias of every pin on the nets that change
set changed [list $value0 $value1 $value2 $tie]
set pin_vias [dict create]
foreach net $changed {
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
      error "rehearsal: the via at $via of [$net getName] lands on $owners pins"
    }
  }
}

# rewiring
# bit 0 takes value0 & !(value1 & value2)
foreach object [list $nand $and $tie] {
  $object setDoNotTouch 0
}
set saturated [odb::dbNet_create $block eco_rel_saturated]
set low_bits [odb::dbNet_create $block eco_rel_low_bits]
foreach {cell pin net} [list $nand A $value1 $nand B $value2 $nand Y $low_bits $and A $value0 $and B $low_bits] {
  set iterm [$cell findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}
[$and findITerm Y] connect $saturated
[$flop0 findITerm D] disconnect
[$flop0 findITerm D] connect $saturated
foreach object [list $nand $and $tie] {
  $object setDoNotTouch 1
}
lappend changed $saturated $low_bits

# shapes near the spare group that a new via must keep clear of: every V1 via and M2
# shape of the nets that stay, the kept vias, and the cells' own M2
set window [list [expr {[[$nand getBBox] xMin] - 5 * $dbu}] [expr {[[$nand getBBox] yMin] - 5 * $dbu}] \
  [expr {[[$and getBBox] xMax] + 5 * $dbu}] [expr {[[$and getBBox] yMax] + 5 * $dbu}]]
set near_vias {}
set near_m2 {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $changed $net] >= 0 || [$net getWire] eq "NULL"} continue
  lassign [wire_shapes [$net getWire]] vias m2
  foreach via $vias {
    if {[touches $window [via_m2 {*}$via]]} {
      lappend near_vias $via
    }
  }
  foreach shape $m2 {
    if {[touches $window $shape]} {
      lappend near_m2 $shape
    }
  }
}
dict for {pin vias} $pin_vias {
  foreach via $vias {
    lappend near_vias $via
    lappend near_m2 [via_m2 {*}$via]
  }
}
foreach inst [$block getInsts] {
  if {![touches $window [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]]} continue
  foreach iterm [$inst getITerms] {
    lappend near_m2 {*}[pin_rects $iterm M2]
  }
}

# a via inside an open pin: on a vertical M1 strip of the pin, at an M2 track, with its M1
# enclosure inside the strip, and with an M2 patch to one side for the layer's minimum
# area (as the router draws them), 18 nm of V1 spacing and M2 spacing to every near shape
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc new_via {iterm} {
  upvar near_vias near_vias near_m2 near_m2 row_height row_height
  foreach rect [pin_rects $iterm M1] {
    lassign $rect x1 y1 x2 y2
    if {$x2 - $x1 != 18} continue
    set x [expr {($x1 + $x2) / 2}]
    for {set row [expr {$y1 / $row_height}]} {$row * $row_height <= $y2} {incr row} {
      foreach offset {45 81 117 153 189 225} {
        set y [expr {$row * $row_height + $offset}]
        if {$y - 11 < $y1 || $y + 11 > $y2} continue
        set clear 1
        foreach via $near_vias {
          lassign $via vx vy
          if {abs($vx - $x) < 36 && abs($vy - $y) < 36} {
            set clear 0
            break
          }
        }
        if {!$clear} continue
        foreach patch {{-23 -9 0 9} {0 -9 23 9}} {
          lassign $patch dx1 dy1 dx2 dy2
          set keep_out [list [expr {$x + min($dx1, -14) - 18}] [expr {$y - 27}] \
            [expr {$x + max($dx2, 14) + 18}] [expr {$y + 27}]]
          set patch_clear 1
          foreach shape $near_m2 {
            if {[touches $keep_out $shape]} {
              set patch_clear 0
              break
            }
          }
          if {$patch_clear} {
            return [list $x $y {*}$patch]
          }
        }
      }
    }
  }
  error "rehearsal: no clear via point on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# targets of the changed nets: the kept vias, a new via on an open pin, or an M2 pin itself
set targets_file [open $out/targets.txt w]
foreach net $changed {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[llength [pin_rects $iterm M2]] > 0} {
      puts $targets_file [join [list [$net getName] $pin pin] "\t"]
    } elseif {[dict exists $pin_vias $pin]} {
      foreach via [dict get $pin_vias $pin] {
        puts $targets_file [join [list [$net getName] $pin kept {*}$via] "\t"]
      }
    } else {
      set via [new_via $iterm]
      lassign $via x y dx1 dy1 dx2 dy2
      lappend near_vias [list $x $y]
      lappend near_m2 [via_m2 $x $y] [list [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
      puts $targets_file [join [list [$net getName] $pin new {*}$via] "\t"]
      puts "rehearsal: new via on $pin at $x $y, M2 patch $dx1 $dy1 $dx2 $dy2"
    }
  }
}
close $targets_file

# The changed nets lose their wires and are listed for the router.
set names_file [open $out/changed_nets.txt w]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $names_file [$net getName]
  puts "rehearsal: changed net [$net getName] ([llength [$net getITerms]] pins)"
}
close $names_file
set and_file [open $out/changed_cell.txt w]
puts $and_file [$and getName]
close $and_file
write_def $out/unrouted.def
