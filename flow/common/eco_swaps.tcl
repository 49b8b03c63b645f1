# Threshold-voltage swaps on a routed database, shared by both levels

# Every instance on the clock network, found by walking from the clock ports
# through buffers, inverters and clock gates to the registers and blocks
# whose clock pins the walk reaches. A swap of any of them moves the clock
# arrivals that both setup and hold were closed with.
proc eco_clock_network {ports} {
  set block [ord::get_db_block]
  set found {}
  set nets {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "eco: clock port $port is missing"
    }
    lappend nets [$bterm getNet]
  }
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      dict set found [$inst getName] 1
      if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
      if {[$master isBlock]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# Worst slack in ps of one scene.
proc eco_worst {scene min_max} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $scene] $min_max] * 1e12}]
}

# Setup repair by swaps to SLVT, in rounds. On each path at SS below the
# target slack (3 ps, for the gap between the flow's timing and sign-off's)
# the cells are taken by their estimated gain, largest first, until the gain
# covers the path's miss. Clock-network cells, registers and spares are never
# swapped, nor a cell whose hold slack is near the floor. After each round,
# any swap found on a hold path below the floor (the worst hold slack at FF
# before the ECO) is taken back.
set eco_gain {L 0.17 R 0.34}
set eco_swapped {}
proc eco_swap_setup {clock_insts rounds {target 3.0}} {
  global eco_gain eco_swapped
  set db [ord::get_db]
  set block [ord::get_db_block]
  set hold_floor [eco_worst ff min]
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set wns [eco_worst ss max]
    if {$wns >= $target} break
    # Paths are read out before any pin is queried, since a query can free them.
    set failing {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $target -scenes ss] {
      lappend failing [list [$path_end slack] [lreverse [[$path_end path] pins]]]
    }
    set chosen {}
    set paths [llength $failing]
    foreach entry $failing {
      lassign $entry slack pins
      set miss [expr {$target + 1.0 - $slack * 1e12}]
      set stages {}
      for {set index 1} {$index < [llength $pins]} {incr index} {
        set pin [lindex $pins $index]
        set name [get_full_name $pin]
        set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
        set previous [get_full_name [lindex $pins [expr {$index - 1}]]]
        if {[string range $previous 0 [expr {[string last / $previous] - 1}]] ne $inst_name} continue
        if {[dict exists $clock_insts $inst_name] || [string match spare_* $inst_name]} continue
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [[$inst getMaster] isSequential]} continue
        if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> cell flavour]} continue
        if {[$db findMaster ${cell}_ASAP7_75t_SL] eq "NULL"} continue
        set hold [get_property $pin slack_min]
        if {[string is double -strict $hold] && $hold < $hold_floor + 3.0} continue
        set delay 0.0
        foreach edge {rise fall} {
          set stage [expr {[get_property $pin arrival_max_$edge] \
            - [get_property [lindex $pins [expr {$index - 1}]] arrival_max_$edge]}]
          set delay [expr {max($delay, $stage)}]
        }
        lappend stages [list $inst_name [expr {$delay * [dict get $eco_gain $flavour]}]]
      }
      set covered 0.0
      foreach stage [lsort -real -decreasing -index 1 $stages] {
        if {$covered >= $miss} break
        lassign $stage inst_name gain
        if {[dict exists $chosen $inst_name]} {
          set covered [expr {$covered + $gain}]
          continue
        }
        dict set chosen $inst_name $gain
        set covered [expr {$covered + $gain}]
      }
    }
    foreach inst_name [dict keys $chosen] {
      set inst [$block findInst $inst_name]
      set master [[$inst getMaster] getName]
      dict set eco_swapped $inst_name $master
      regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> cell
      $inst swapMaster [$db findMaster ${cell}_ASAP7_75t_SL]
    }

    # hold floor
    set undone 0
    while {[eco_worst ff min] < $hold_floor} {
      set path_end [lindex [find_timing_paths -path_delay min -group_path_count 1 -scenes ff] 0]
      set pins [[$path_end path] pins]
      set reverted 0
      foreach pin $pins {
        set name [get_full_name $pin]
        set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
        if {![dict exists $chosen $inst_name]} continue
        set inst [$block findInst $inst_name]
        $inst swapMaster [$db findMaster [dict get $eco_swapped $inst_name]]
        dict unset chosen $inst_name
        dict unset eco_swapped $inst_name
        incr reverted
      }
      if {$reverted == 0} break
      incr undone $reverted
    }
    set count [dict size $chosen]
    puts [format "eco: round %d, %d failing paths, setup %.1f ps at SS before, %d cells to SLVT, %d taken back for hold, after: setup %.1f ps at SS, hold %.1f ps at FF" \
      $round $paths $wns $count $undone [eco_worst ss max] [eco_worst ff min]]
    incr total $count
    if {$count == 0} break
  }
  return $total
}

# Cells on the failing hold paths at FF go to the next slower flavour of the
# same cell (SLVT to LVT, LVT to RVT). Clock-network cells, registers and
# spares keep theirs. A round that leaves setup at SS failing is taken back,
# and the swapping stops.
proc eco_slow_hold_paths {clock_insts rounds} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  for {set round 0} {$round < $rounds} {incr round} {
    set wns [eco_worst ff min]
    if {$wns >= 0.0} break
    set changes {}
    set failing {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0 -scenes ff] {
      lappend failing [[$path_end path] pins]
    }
    foreach pins $failing {
      foreach pin $pins {
        set name [get_full_name $pin]
        set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
        if {[dict exists $clock_insts $inst_name] || [string match spare_* $inst_name]} continue
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [[$inst getMaster] isSequential]} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> cell flavour]} continue
        set slower [$db findMaster ${cell}_ASAP7_75t_[expr {$flavour eq "SL" ? "L" : "R"}]]
        if {$slower eq "NULL" || [dict exists $changes $inst_name]} continue
        dict set changes $inst_name $master
        $inst swapMaster $slower
      }
    }
    set setup_wns [eco_worst ss max]
    if {$setup_wns < 0.0} {
      dict for {inst_name master} $changes {
        [$block findInst $inst_name] swapMaster [$db findMaster $master]
      }
      puts [format "eco: hold round %d, setup would fall to %.1f ps at SS, %d swaps taken back" \
        $round $setup_wns [dict size $changes]]
      break
    }
    puts [format "eco: hold round %d, hold %.1f ps at FF before, %d cells to a slower flavour" $round $wns [dict size $changes]]
    incr swapped [dict size $changes]
    if {[dict size $changes] == 0} break
  }
  return $swapped
}

# SLVT share of the cells, tap and fill cells left out, in percent.
proc eco_slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $cells}]
}
