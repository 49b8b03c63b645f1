# Metal-only change on a copy of the routed tile: the reliability of Gray bit 0 of soft
# symbol 0 saturates at 6, built from one NAND2 and one AND2 of the nearest spare group.
# No cell is placed, moved, sized or removed; only nets and wires change.

set base $::env(REHEARSAL_BASE)
set out $::env(REHEARSAL_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count 8
file mkdir $out

read_db $base
source flow/common/asap7_libraries.tcl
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

# placement before the change, to show that no cell moves
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# rewiring
# bit 0 takes value0 & !(value1 & value2)
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -start_incremental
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
set changed [list $value0 $value1 $value2 $tie $saturated $low_bits]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -verbose 0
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
puts "rehearsal: $markers router markers after the change"

# no cell placed, moved, sized or removed
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    puts "rehearsal: [$inst getName] is new"
    incr moved
  } elseif {[dict get $placed $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    puts "rehearsal: [$inst getName] moved or changed"
    incr moved
  }
}
if {[llength [$block getInsts]] != [dict size $placed]} {
  incr moved
}
puts "rehearsal: $moved cells placed, moved, sized or removed"

write_db $out/changed.odb
write_def $out/changed.def
write_verilog $out/changed.v

# timing of the changed tile at SS and FF in functional mode
set ::clock_tree_built 1
read_sdc constraints/mlsd_tile.func.sdc
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/changed.spef
foreach scene {ss ff} {
  read_spef -corner $scene $out/changed.spef
}
set_propagated_clock [all_clocks]
foreach scene {ss ff} {
  set corner [sta::find_scene $scene]
  puts [format "rehearsal: %s setup WNS %.1f ps, hold WNS %.1f ps" $scene \
    [expr {[sta::worst_slack_scene $corner max] * 1e12}] [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
}
report_checks -path_delay max -scenes ss -through [get_pins [$and getName]/Y] -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $out/changed_setup.rpt
report_checks -path_delay min -scenes ff -through [get_pins [$and getName]/Y] -format full_clock_expanded \
  -digits 1 > $out/changed_hold.rpt
foreach {label path_delay scene} {setup max ss hold min ff} {
  set path_end [lindex [find_timing_paths -path_delay $path_delay -scenes $scene -through [get_pins [$and getName]/Y]] 0]
  puts [format "rehearsal: %s slack through the change %.1f ps at %s" $label [expr {[$path_end slack] * 1e12}] $scene]
}
