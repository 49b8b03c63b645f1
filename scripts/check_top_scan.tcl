# mlsd_top scan chains: each traced from its scan_in pin to its scan_out pin, with the tiles as black boxes
# Reads TOP_DB (default build/flow_top/place.odb) and exits 1 on any failure.

set db_file build/flow_top/place.odb
if {[info exists ::env(TOP_DB)]} {
  set db_file $::env(TOP_DB)
}
if {![file exists $db_file]} {
  puts "FAIL database: $db_file is missing"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The port that drives a net, looking back through buffers (and inverters
# where allowed) and, for clocks, through clock gates.
proc source_port {net allow} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $allow $master] && [string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp $allow $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
set clock_cells {^(BUF|HB|INV|CKINV|ICG)}
set enable_cells {^(BUF|HB)}

# Scan loads of a net, through buffers and inverters: SI of a scan flop, a
# tile's scan_in, or a scan_out port.
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {$master eq "mlsd_tile" && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend found [list tile $inst $index]
      } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $found
}

# tiles by the tile_id that the top ties on each
set tile_number {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mlsd_tile"} {
    continue
  }
  set number 0
  for {set bit 0} {$bit < 4} {incr bit} {
    set net [[$inst findITerm "tile_id\[$bit\]"] getNet]
    set level ""
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set driver [[[$iterm getInst] getMaster] getName]
        if {[string match TIEHI* $driver]} {
          set level 1
        } elseif {[string match TIELO* $driver]} {
          set level 0
        }
      }
    }
    if {$level eq ""} {
      set number ""
      break
    }
    incr number [expr {$level << $bit}]
  }
  if {$number eq ""} {
    result "tile [$inst getName]" 0 "tile_id is not tied"
    continue
  }
  dict set tile_number $inst $number
}
set numbers [lsort -integer [dict values $tile_number]]
result "tiles" [expr {$numbers eq [lsort -integer {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}]}] \
  "[llength $numbers] tiles numbered $numbers"
if {$failures} {
  puts "FAIL: $failures failures in $db_file"
  exit 1
}

# synchronizer first stages
set first_stages {}
foreach sync {u_reset_sync u_enable_core.u_enable_sync u_enable_core.u_req_sync
              u_enable_fabric.u_ack_sync u_enable_fabric.u_running_sync} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string first "$sync.stage1" [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  result "synchronizer $sync" [expr {[llength $found] == 1}] "[llength $found] first stage found"
  lappend first_stages {*}$found
}

# scan enables
# Spare flops have every input tied and stay off the chains.
set scan_flops 0
set spare_flops {}
set wrong_enable {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    if {[[$inst getMaster] isSequential]} {
      lappend spare_flops [$inst getName]
    }
    continue
  }
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    set pin SE
  } elseif {$master eq "mlsd_tile"} {
    set pin scan_en
  } else {
    if {[[$inst getMaster] isSequential]} {
      lappend wrong_enable [$inst getName]
    }
    continue
  }
  if {[string match SDFH* $master]} {
    incr scan_flops
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" || [source_port $net $enable_cells] ne "scan_en"} {
    lappend wrong_enable [$inst getName]
  }
}
result "scan enable" [expr {[llength $wrong_enable] == 0}] \
  "[llength $wrong_enable] flops, gates or tiles without scan_en on their scan enable [lrange $wrong_enable 0 4]"

# chains
# Chains 0 to 15 shift on clk through tile c's chains 0 to 3 in order, and
# chain 16 on hclk through the top's own flops alone.
set visited {}
set tile_segments {}
for {set chain 0} {$chain <= 16} {incr chain} {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_name "scan_out\[$chain\]"
  if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    result "chain $chain" 0 "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$in_term getNet]
  set segments {}
  set flops 0
  set clocks {}
  set last ""
  set problem ""
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      set problem "broken after [llength $segments] segments and $flops flops"
      break
    }
    if {[llength $loads] > 1} {
      set problem "forks after [llength $segments] segments and $flops flops"
      break
    }
    set load [lindex $loads 0]
    set kind [lindex $load 0]
    if {$kind eq "port"} {
      if {[lindex $load 1] ne $out_name} {
        set problem "reaches [lindex $load 1]"
      }
      break
    }
    set inst [lindex $load 1]
    if {$kind eq "flop"} {
      set key [$inst getName]
      set clock [source_port [[$inst findITerm CLK] getNet] $clock_cells]
      set next [[$inst findITerm QN] getNet]
      set last $inst
      incr flops
    } else {
      set index [lindex $load 2]
      set key "[$inst getName]/$index"
      set clock [source_port [[$inst findITerm clk] getNet] $clock_cells]
      set next [[$inst findITerm "scan_out\[$index\]"] getNet]
      lappend segments "[dict get $tile_number $inst]:$index"
      set last ""
    }
    if {[dict exists $visited $key]} {
      set problem "meets $key a second time"
      break
    }
    dict set visited $key $chain
    dict set clocks $clock 1
    if {$next eq "NULL"} {
      set problem "broken at the output of $key"
      break
    }
    set net $next
  }

  set wanted_clock [expr {$chain == 16 ? "hclk" : "clk"}]
  set wanted_segments {}
  if {$chain < 16} {
    set wanted_segments [list $chain:0 $chain:1 $chain:2 $chain:3]
  }
  set ending [expr {$last eq "" ? "a tile" : [$last getName]}]
  if {$problem eq ""} {
    if {[dict keys $clocks] ne $wanted_clock} {
      set problem "shifts on [join [dict keys $clocks] {, }] instead of $wanted_clock alone"
    } elseif {$segments ne $wanted_segments} {
      set problem "passes tile chains {$segments} instead of {$wanted_segments}"
    } elseif {$last ne "" && $last in $first_stages} {
      set problem "ends on the synchronizer first stage $ending"
    }
  }
  if {$problem ne ""} {
    result "chain $chain" 0 $problem
  } else {
    result "chain $chain" 1 \
      "[llength $segments] tile chains and $flops own flops on $wanted_clock, ending on $ending"
  }
}

# every scan flop on a chain
set on_chains 0
dict for {key chain} $visited {
  if {![string match */* $key]} {
    incr on_chains
  }
}
result "coverage" [expr {$on_chains == $scan_flops}] "$on_chains of $scan_flops scan flops on a chain"
set chained_spares [lmap name $spare_flops {expr {[dict exists $visited $name] ? $name : [continue]}}]
result "spares" [expr {[llength $chained_spares] == 0}] \
  "[llength $spare_flops] spare flops, [llength $chained_spares] of them on a chain [lrange $chained_spares 0 4]"

if {$failures} {
  puts "FAIL: $failures failures in $db_file"
  exit 1
}
puts "PASS: every scan check in $db_file"
