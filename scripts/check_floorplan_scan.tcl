# Floorplan and scan targets of a placed database and of the flow's settings
# usage: CHECK_DB=build/flow_tile/place.odb [CHECK_FLOW=flow/mlsd_tile] [CHECK_CHAINS=4] \
#          openroad -no_init -no_splash -exit scripts/check_floorplan_scan.tcl
#
# Checked: outline aspect and short pin edge, utilization ceiling, cells inside
# the core, pin edge and layers, supply pins, routing layers in the database and
# in the flow scripts, the scan chains, and the orientation of hardened blocks.

set aspect 1.6
set aspect_tolerance 0.05
set utilization_ceiling_pct 60.0
set top_layer M6
set chain_count [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : 4}]
set failures 0

proc fail {message} {
  global failures
  puts "check_floorplan_scan: FAIL $message"
  incr failures
}

if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
  error "check_floorplan_scan: set CHECK_DB to an existing database"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
set core_aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "check_floorplan_scan: die %.3f x %.3f um, core aspect %.3f" \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] $core_aspect]
if {abs($core_aspect - $aspect) > $aspect_tolerance} {
  fail "core aspect $core_aspect is not $aspect"
}
if {[$die dy] >= [$die dx]} {
  fail "the west edge is not the short edge"
}

# utilization and keep-outs
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} continue
  set box [$inst getBBox]
  if {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
    fail "[$inst getName] is not placed"
  } elseif {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
            || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "check_floorplan_scan: utilization %.2f%% with taps" $utilization]
if {$utilization > $utilization_ceiling_pct} {
  fail "utilization $utilization% is over $utilization_ceiling_pct%"
}

# pins
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set signal_pins 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply} {
        if {[$layer getName] ne $top_layer} {
          fail "supply pin [$bterm getName] is on [$layer getName], not $top_layer"
        }
        continue
      }
      incr signal_pins
      if {[$box xMin] != [$die xMin]} {
        fail "pin [$bterm getName] is not on the west edge"
      }
      if {[$layer getDirection] ne "HORIZONTAL" || [$layer getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] is on [$layer getName]"
      }
    }
  }
}
puts "check_floorplan_scan: $signal_pins signal pin shapes checked"

# routing layers in the database
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "supply net [$net getName] has a wire on [$layer getName]"
      }
    }
  }
}

# routing layers in the flow scripts
set flow_dir [expr {[info exists ::env(CHECK_FLOW)] ? $::env(CHECK_FLOW) : "flow/mlsd_tile"}]
set settings 0
foreach script [glob -nocomplain $flow_dir/*.tcl] {
  set file [open $script]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {[regexp {^\s*set_routing_layers\s} $line]} {
      if {![regexp {^\s*set_routing_layers(\s+-(signal|clock)\s+M[1-9]-M[1-9])+\s*$} $line]} {
        close $file
        error "check_floorplan_scan: cannot read [file tail $script]:$number: $line"
      }
      foreach range [regexp -all -inline {M[1-9]-M[1-9]} $line] {
        if {[lindex [split $range -] 1] ne $top_layer} {
          fail "[file tail $script]:$number routes up to [lindex [split $range -] 1]"
        }
      }
      incr settings
    } elseif {[regexp {^\s*(add_pdn_stripe|define_pdn_grid)\s} $line]} {
      if {![regexp {\-(layer|pins)\s+(\S+)} $line -> key layer]} {
        close $file
        error "check_floorplan_scan: cannot read [file tail $script]:$number: $line"
      }
      if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
        fail "[file tail $script]:$number puts supply on $layer"
      }
      incr settings
    }
  }
  close $file
}
if {$settings == 0} {
  error "check_floorplan_scan: no routing or grid settings found in $flow_dir"
}

# Loads of a net, looking through the buffers that repair inserted.
proc loads_through_buffers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# The clock port that reaches a register, through buffers, inverters and gates.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# scan chains
# Spare flops stay off the chains until a change uses them.
set scan_flops 0
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    if {[[$inst getMaster] isSequential]} {
      lappend spare_flops [$inst getName]
    }
  } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
    fail "[$inst getName] is a flop without scan"
  }
}
set visited {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    fail "chain $chain has no scan_in or scan_out port"
    continue
  }
  set net [$in_term getNet]
  set length 0
  set clocks {}
  set last ""
  while 1 {
    set next {}
    set reaches_out 0
    foreach load [loads_through_buffers $net] {
      if {[string match *dbBTerm* $load]} {
        if {$load eq $out_term} { set reaches_out 1 }
      } elseif {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "SI"} {
        lappend next [$load getInst]
      }
    }
    if {[llength $next] == 0} {
      if {!$reaches_out} {
        fail "chain $chain stops after $length flops without reaching [$out_term getName]"
      }
      break
    }
    if {[llength $next] > 1} {
      fail "chain $chain forks after $length flops"
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $visited [$inst getName]]} {
      fail "[$inst getName] is on two chains or loops"
      break
    }
    dict set visited [$inst getName] $chain
    dict set clocks [clock_source $inst] 1
    set last $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {[dict size $clocks] != 1 || [dict exists $clocks ""]} {
    fail "chain $chain mixes or loses clocks: [dict keys $clocks]"
  }
  if {$last ne "" && [string match *stage1* [$last getName]]} {
    fail "chain $chain ends on a synchronizer's first stage [$last getName]"
  }
  puts "check_floorplan_scan: chain $chain has $length flops on clock [dict keys $clocks]"
}
foreach name $spare_flops {
  if {[dict exists $visited $name]} {
    fail "spare flop $name is on chain [dict get $visited $name]"
    dict unset visited $name
  }
}
if {[dict size $visited] != $scan_flops} {
  fail "[dict size $visited] of $scan_flops scan flops are on a chain"
}
puts "check_floorplan_scan: [llength $spare_flops] spare flops off the chains"

# Hardened blocks face the die's vertical centre line with their pin edge.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} continue
  set west 0
  set east 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMin] == 0} { incr west } else { incr east }
      }
    }
  }
  set pin_side [expr {$west >= $east ? "west" : "east"}]
  if {[$inst getOrient] in {MY R180}} {
    set pin_side [expr {$pin_side eq "west" ? "east" : "west"}]
  }
  set box [$inst getBBox]
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set side [expr {([$box xMin] + [$box xMax]) / 2 < $centre ? "west" : "east"}]
  if {$pin_side eq $side} {
    fail "[$inst getName] ([$inst getOrient]) turns its pins away from the centre"
  }
}

if {$failures} {
  error "check_floorplan_scan: $failures failures"
}
puts "check_floorplan_scan: PASS"
