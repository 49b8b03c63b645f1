# Class and unit of every instance of a placed or routed level, for the power
# table and the hold-buffer count. Sourced by scripts/power_table.tcl and
# scripts/hold_buffers.tcl with a database loaded.

proc class_fail {reason} {
  puts "cell_classes: FAIL $reason"
  exit 1
}

proc class_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc class_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc class_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Unit of a register or clock gate from its name (u_bmu.metric[3]$_DFF_P_ is in
# u_bmu); registers at the level's own top are "top".
proc class_unit_of_name {name} {
  if {[regexp {^g_row\\?\[[0-9]+\\?\]\.(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^\\?([A-Za-z0-9_]+)\.} $name -> unit]} {
    if {[string match u_* $unit]} {
      return $unit
    }
  }
  return top
}

# Fills the arrays class() and unit() keyed by instance name, and hold() with
# the hold buffers' subclass. Classes:
#   hardened_block, flop, clock_gate, clock_tree, hold, port_buffer,
#   repair_buffer, logic, inverter, tie, physical (taps, fill, decap).
# A hold buffer protects a scan hop (it ends at a scan input and starts at a
# flop), a chain input (scan input fed from a port), a hardened block's input
# (at the top), an input port (any other load fed from a port) or a functional
# path.
proc classify_cells {clock_port} {
  global class unit hold
  array unset class
  array unset unit
  array unset hold
  set block [ord::get_db_block]

  # clock network from the clock port, through buffers and gates
  set net [[$block findBTerm $clock_port] getNet]
  if {$net eq "NULL"} {
    class_fail "no net on the clock port $clock_port"
  }
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [class_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set class([$inst getName]) clock_gate
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        set class([$inst getName]) clock_tree
        lappend nets [class_output_net $inst]
      }
    }
  }

  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[info exists class($name)]} continue
    if {[[$inst getMaster] isBlock]} {
      set class($name) hardened_block
    } elseif {[string match SDFH* $master] || [string match DFF* $master]} {
      set class($name) flop
    } elseif {[string match ICG* $master]} {
      set class($name) clock_gate
    } elseif {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
      set class($name) physical
    } elseif {[string match TIE* $master]} {
      set class($name) tie
    } elseif {[string match hold* $name]} {
      set class($name) hold
    } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
      set class($name) port_buffer
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set class($name) repair_buffer
    } elseif {[string match INV* $master]} {
      set class($name) inverter
    } else {
      set class($name) logic
    }
  }

  # hold buffers by what they protect: sinks past the string of hold buffers,
  # and the source before it
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$class($name) ne "hold"} continue
    set source [$inst findITerm A]
    while 1 {
      set net [$source getNet]
      if {[llength [$net getBTerms]]} {
        set source port
        break
      }
      set driver [class_driver $net]
      if {$driver eq ""} {
        set source none
        break
      }
      set driver_name [[$driver getInst] getName]
      if {$class($driver_name) eq "hold"} {
        set source [[$driver getInst] findITerm A]
        continue
      }
      if {$class($driver_name) eq "port_buffer" && [string match input* $driver_name]} {
        set source port
      } elseif {$class($driver_name) eq "flop"} {
        set source flop
      } else {
        set source logic
      }
      break
    }
    set scan 0
    set tile 0
    set other 0
    set nets [list [class_output_net $inst]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {[llength [$net getBTerms]]} {
        incr other
      }
      foreach iterm [class_loads $net] {
        set load [$iterm getInst]
        if {$class([$load getName]) eq "hold"} {
          lappend nets [class_output_net $load]
        } elseif {$class([$load getName]) eq "hardened_block"} {
          incr tile
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
          incr scan
        } else {
          incr other
        }
      }
    }
    if {$scan && !$other && !$tile} {
      set hold($name) [expr {$source eq "port" ? "chain_input" : "scan_hop"}]
    } elseif {$tile && !$scan && !$other} {
      set hold($name) tile_input
    } elseif {$source eq "port"} {
      set hold($name) input_port
    } else {
      set hold($name) functional
    }
  }

  # Units: a register or gate by its name, every other cell by the nearest
  # register, gate or output port that its output reaches, so that logic counts
  # with the registers it feeds.
  set frontier {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$class($name) eq "hardened_block"} {
      set unit($name) tiles
      continue
    }
    if {$class($name) in {flop clock_gate}} {
      set unit($name) [class_unit_of_name $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
          lappend frontier [list [$iterm getNet] $unit($name)]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      lappend frontier [list [$bterm getNet] ports]
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net owner
      set driver [class_driver $net]
      if {$driver eq ""} continue
      set inst [$driver getInst]
      set name [$inst getName]
      if {[info exists unit($name)]} continue
      set unit($name) $owner
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [list [$iterm getNet] $owner]
        }
      }
    }
    set frontier $next
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists unit($name)]} {
      set unit($name) [expr {$class($name) eq "clock_tree" ? "clock" : $class($name) in {physical tie} ? "none" : "unreached"}]
    }
  }
}
