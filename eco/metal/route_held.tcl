# Metal-only change, second step: route the changed nets alone, in a scratch session read
# from the DEF. Every other signal net is held: its wiring becomes special wiring of the
# same shapes, which the routers treat as fixed, so that they route nothing else and
# leave every other wire, via and patch where it was. A changed net's pins on M1 are
# reached through the V1 vias that metal_change.tcl kept or placed: here each such pin
# becomes a block pin on the via's M2 enclosure, so that the router joins them on M2 and
# up and places no V1 via and no M1 of its own. splice_def.py then takes the changed nets'
# wiring from this session's DEF, with the vias, into the changed DEF.
#
# METAL_OUT is the change's folder, METAL_LAYERS the level's signal layers (M2-M6 in the tile,
# M2-M7 at the top) and METAL_LEFS any block views that the level places.

set out $::env(METAL_OUT)
set layers $::env(METAL_LAYERS)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count 8

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists ::env(METAL_LEFS)]} {
  foreach lef $::env(METAL_LEFS) {
    read_lef $lef
  }
}
read_def $out/unrouted.def
set block [ord::get_db_block]

set changed {}
set names_file [open $out/changed_nets.txt]
foreach name [split [string trim [read $names_file]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_held: changed net $name is missing"
  }
  if {[$net getWire] ne "NULL"} {
    error "route_held: changed net $name still has a wire"
  }
  dict set changed $name 1
}
close $names_file

# Clock nets keep their non-default spacing against the new wires. A held net loses its rule
# with its wiring, so each shape of a net with a rule gets an obstruction as much wider on
# each side as the rule's spacing exceeds the layer's, and the router's plain spacing to it
# then gives the rule's spacing.
set tech [ord::get_db_tech]
set extra_spacing [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} continue
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} continue
    set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
    if {$extra > 0} {
      dict set extra_spacing [$net getName] [$layer getName] $extra
    }
  }
}
puts "route_held: [dict size $extra_spacing] nets with a non-default spacing"

# Hold every other routed net: each shape of its wiring (held.txt, from held_shapes.py)
# becomes a special shape of the net.
set held 0
set shapes 0
set spacing_obstructions 0
set swires [dict create]
set held_file [open $out/held.txt]
while {[gets $held_file line] >= 0} {
  set fields [split $line "\t"]
  set name [lindex $fields 1]
  if {![dict exists $swires $name]} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $changed $name]} {
      error "route_held: held shape of $name, which is missing or changed"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net setSpecial
    dict set swires $name [odb::dbSWire_create $net ROUTED]
    incr held
  }
  set swire [dict get $swires $name]
  set rects {}
  switch [lindex $fields 0] {
    S {
      lassign [lrange $fields 2 end] layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      lappend rects [list $layer $x1 $y1 $x2 $y2]
    }
    V {
      lassign [lrange $fields 2 end] via_name x y
      set via [$tech findVia $via_name]
      if {$via eq "NULL"} {
        set via [$block findVia $via_name]
      }
      if {$via eq "NULL"} {
        error "route_held: unknown via $via_name"
      }
      odb::dbSBox_create $swire $via $x $y NONE
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        lappend rects [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
    default {
      error "route_held: unparsed held line: $line"
    }
  }
  if {[dict exists $extra_spacing $name]} {
    foreach rect $rects {
      lassign $rect layer x1 y1 x2 y2
      if {![dict exists $extra_spacing $name $layer]} continue
      set extra [dict get $extra_spacing $name $layer]
      odb::dbObstruction_create $block [$tech findLayer $layer] [expr {$x1 - $extra}] [expr {$y1 - $extra}] \
        [expr {$x2 + $extra}] [expr {$y2 + $extra}]
      incr spacing_obstructions
    }
  }
  incr shapes
}
close $held_file
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed [$net getName]] && [$net getWire] ne "NULL"} {
    error "route_held: [$net getName] has wiring that held.txt does not hold"
  }
}
puts "route_held: $held nets held with $shapes shapes, [dict size $changed] nets to route"
puts "route_held: $spacing_obstructions obstructions keep the non-default spacing"

# where the changed nets' pins are, before the targets take their place
set access {}
foreach name [dict keys $changed] {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [$iterm getBBox]
    lappend access [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# targets: a block pin on the M2 enclosure of each kept or new via, in place of the M1 pin
set m2 [[ord::get_db_tech] findLayer M2]
set free {}
set target_count 0
set targets_file [open $out/targets_patched.txt]
foreach line [split [string trim [read $targets_file]] "\n"] {
  set fields [split $line "\t"]
  lassign $fields name pin kind x y
  set net [$block findNet $name]
  if {$net eq "NULL" || ![dict exists $changed $name]} {
    error "route_held: target of $name, which is not a changed net"
  }
  regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  if {$kind eq "pin"} {
    set box [$iterm getBBox]
    lappend free [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  if {$kind ni {kept new}} {
    error "route_held: unparsed target line: $line"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  set bterm [odb::dbBTerm_create $net eco_target_$target_count]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $m2 [expr {$x - 14}] [expr {$y - 9}] [expr {$x + 14}] [expr {$y + 9}]
  lappend access [list [expr {$x - 23}] [expr {$y - 9}] [expr {$x + 23}] [expr {$y + 9}]]
  lappend free [list [expr {$x - 50}] [expr {$y - 9}] [expr {$x + 50}] [expr {$y + 9}]]
  foreach {dx1 dy1 dx2 dy2} [lrange $fields 5 end] {
    odb::dbBox_create $bpin $m2 [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]
  }
  $bpin setPlacementStatus FIRM
  incr target_count
}
close $targets_file
puts "route_held: $target_count via targets"

# Corner spacing: the router keeps the kit's convex-corner spacing (20 nm on M2 and M3, 40
# nm on M4 to M7) between its own wires but not against the held shapes, whose corners it
# passed at the plain spacing in a first trial (three M3 corners in sign-off's routing
# check). Each corner of a held shape near the change therefore gets a small obstruction,
# as large as the corner spacing exceeds the plain spacing, which the router's plain
# spacing then keeps clear. Corners within 40 nm of a via target or of a cell pin that the
# router reaches itself are left free: on M2 an obstruction there stands within the plain
# spacing of the fixed pin and leaves markers that no route can mend, and on M3 it left the
# top's change with 12 to 31 markers after 24 passes, where the free corners gave none.
# held_shapes.py has placed the targets' patches clear of every held corner, and sign-off's
# routing check judges the corners that stay free.
set corner_margin {M2 2 M3 2 M4 16 M5 16 M6 8 M7 8}
set region_margin 1000
lassign [lindex $access 0] rx1 ry1 rx2 ry2
foreach box $access {
  lassign $box x1 y1 x2 y2
  set rx1 [expr {min($rx1, $x1 - $region_margin)}]
  set ry1 [expr {min($ry1, $y1 - $region_margin)}]
  set rx2 [expr {max($rx2, $x2 + $region_margin)}]
  set ry2 [expr {max($ry2, $y2 + $region_margin)}]
}
proc near_access {x y} {
  upvar free free
  foreach box $free {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 - 40 && $x < $x2 + 40 && $y > $y1 - 40 && $y < $y2 + 40} {
      return 1
    }
  }
  return 0
}
set obstructions 0
set guarded 0
set corners [dict create]
set held_file [open $out/held.txt]
while {[gets $held_file line] >= 0} {
  set fields [split $line "\t"]
  set rects {}
  if {[lindex $fields 0] eq "S"} {
    lassign [lrange $fields 2 end] layer x1 y1 x2 y2
    lappend rects [list $layer $x1 $y1 $x2 $y2]
  } else {
    lassign [lrange $fields 2 end] via_name x y
    if {$x < $rx1 || $x > $rx2 || $y < $ry1 || $y > $ry2} continue
    set via [$tech findVia $via_name]
    if {$via eq "NULL"} {
      set via [$block findVia $via_name]
    }
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      lappend rects [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  foreach rect $rects {
    lassign $rect layer x1 y1 x2 y2
    if {![dict exists $corner_margin $layer]} continue
    if {$x2 < $rx1 || $x1 > $rx2 || $y2 < $ry1 || $y1 > $ry2} continue
    foreach {cx cy} [list $x1 $y1 $x1 $y2 $x2 $y1 $x2 $y2] {
      if {$cx < $rx1 || $cx > $rx2 || $cy < $ry1 || $cy > $ry2} continue
      if {[dict exists $corners "$layer $cx $cy"] || [near_access $cx $cy]} continue
      dict set corners "$layer $cx $cy" 1
      set margin [dict get $corner_margin $layer]
      odb::dbObstruction_create $block [$tech findLayer $layer] [expr {$cx - $margin}] [expr {$cy - $margin}] \
        [expr {$cx + $margin}] [expr {$cy + $margin}]
      incr obstructions
    }
  }
}
close $held_file

# corners that check_corners.py found too near a changed wire in an earlier round, guarded
# whatever their distance to a target
if {[file exists $out/guarded_corners.txt]} {
  set guarded_file [open $out/guarded_corners.txt]
  foreach line [split [string trim [read $guarded_file]] "\n"] {
    if {$line eq ""} continue
    if {[llength $line] != 3 || ![dict exists $corner_margin [lindex $line 0]]} {
      error "route_held: unparsed guarded corner: $line"
    }
    lassign $line layer cx cy
    if {[dict exists $corners "$layer $cx $cy"]} continue
    dict set corners "$layer $cx $cy" 1
    set margin [dict get $corner_margin $layer]
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {$cx - $margin}] [expr {$cy - $margin}] \
      [expr {$cx + $margin}] [expr {$cy + $margin}]
    incr obstructions
    incr guarded
  }
  close $guarded_file
}
puts "route_held: $obstructions corner obstructions near the change, $guarded of them guarded after an earlier round"

# the flow's routing layers and global-route adjustment
set_global_routing_layer_adjustment $layers 0.25
set_routing_layers -signal $layers
global_route -allow_congestion -verbose
detailed_route -output_drc $out/route_drc.rpt -verbose 1
set markers 0
if {[file exists $out/route_drc.rpt]} {
  set drc_file [open $out/route_drc.rpt]
  foreach line [split [read $drc_file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $drc_file
}
puts "route_held: $markers router markers"
foreach name [dict keys $changed] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "route_held: changed net $name is left unrouted"
  }
}
write_def $out/routed_scratch.def
