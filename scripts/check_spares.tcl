# Spare groups of a database against the mix and against the placed database
# usage: CHECK_DB=build/flow_tile/final.odb CHECK_PLACED=build/flow_tile/place.odb \
#          [CHECK_REACH_UM=20] [CHECK_USED=FILE] openroad -no_init -no_splash -exit scripts/check_spares.tcl
# CHECK_USED names the spares that a metal-only change connects, one at the start of each line; those
# keep their place, master and supplies but not their tie.

source flow/common/spares.tcl
set share_range {1.0 2.0}
set failures 0

proc fail {message} {
  global failures
  if {$failures < 20} {
    puts "check_spares: FAIL $message"
  }
  incr failures
}

foreach name {CHECK_DB CHECK_PLACED} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "check_spares: FAIL set $name to an existing database"
    exit 1
  }
}

# spare places in the placed database
set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $::env(CHECK_PLACED)
set placed {}
foreach inst [[[$placed_db getChip] getBlock] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict set placed [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
}
odb::dbDatabase_destroy $placed_db

set used [dict create]
if {[info exists ::env(CHECK_USED)]} {
  if {![file isfile $::env(CHECK_USED)]} {
    puts "check_spares: FAIL CHECK_USED names no file"
    exit 1
  }
  set used_file [open $::env(CHECK_USED)]
  foreach line [split [string trim [read $used_file]] "\n"] {
    dict set used [lindex [regexp -all -inline {\S+} $line] 0] 1
  }
  close $used_file
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# kinds and masters of one group
set wanted [dict create tielo [list $spare_tie_master 1]]
foreach {master kind count} $spare_mix {
  dict set wanted $kind [list $master $count]
}

# group and kind of a spare's name, or an empty list
proc spare_name {name} {
  global wanted
  if {![regexp {^spare_([a-z]+[0-9]+)_([a-z0-9]+)$} $name -> group rest]} {
    return {}
  }
  foreach kind [dict keys $wanted] {
    if {[regexp "^${kind}(\\d+)\$" $rest]} {
      return [list $group $kind]
    }
  }
  return [list $group {}]
}

set groups {}
set used_by_group [dict create]
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set spare_area [expr {$spare_area + $area}]
  lassign [spare_name $name] group kind
  if {$group eq ""} {
    fail "$name does not follow spare_<group>_<kind><n>"
    continue
  }
  if {$kind eq ""} {
    fail "$name is of no kind in the mix"
    continue
  }
  dict lappend groups $group $inst
  if {[$master getName] ne [lindex [dict get $wanted $kind] 0]} {
    fail "$name is [$master getName], not [lindex [dict get $wanted $kind] 0]"
  }
  if {![$master isSequential] && ![$inst isDoNotTouch]} {
    fail "$name is not do-not-touch"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {![dict exists $placed $name]} {
    fail "$name was not in the placed database"
  } elseif {[dict get $placed $name] ne [list {*}[$inst getLocation] [$inst getOrient] [$master getName]]} {
    fail "$name is at [$inst getLocation] [$inst getOrient] as [$master getName], was [dict get $placed $name]"
  }

  # inputs on the group's TIELO but a flop's clock, outputs open, unless a change uses the spare
  set tie_net [$block findNet spare_${group}_tielo]
  if {[dict exists $used $name]} {
    dict set used $name placed
    dict incr used_by_group $group
    foreach iterm [$inst getITerms] {
      set sig_type [[$iterm getMTerm] getSigType]
      if {$sig_type ni {POWER GROUND}} continue
      set supply [expr {$sig_type eq "POWER" ? "VDD" : "VSS"}]
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $supply} {
        fail "$name/[[$iterm getMTerm] getName] is not on $supply"
      }
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set sig_type [[$iterm getMTerm] getSigType]
    set net [$iterm getNet]
    if {$sig_type in {POWER GROUND}} {
      set supply [expr {$sig_type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $supply} {
        fail "$name/[[$iterm getMTerm] getName] is not on $supply"
      }
      continue
    }
    if {$sig_type ni {SIGNAL CLOCK}} continue
    set pin [[$iterm getMTerm] getName]
    if {$kind eq "tielo"} {
      if {$net eq "NULL" || $net ne $tie_net} {
        fail "$name/$pin does not drive spare_${group}_tielo"
      }
    } elseif {[$master isSequential] && $pin eq "CLK"} {
      if {$net eq "NULL" || $net eq $tie_net} {
        fail "$name/CLK has no clock"
      }
    } elseif {[$iterm isInputSignal]} {
      if {$net eq "NULL" || $net ne $tie_net} {
        fail "$name/$pin is not on spare_${group}_tielo"
      }
    } elseif {$net ne "NULL"} {
      fail "$name/$pin drives [$net getName]"
    }
  }
}

# every group complete, and nothing else on its tie net
dict for {group insts} $groups {
  set counts {}
  foreach inst $insts {
    dict incr counts [lindex [spare_name [$inst getName]] 1]
  }
  dict for {kind entry} $wanted {
    set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if {$have != [lindex $entry 1]} {
      fail "group $group has $have $kind, not [lindex $entry 1]"
    }
  }
  set tie_net [$block findNet spare_${group}_tielo]
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      if {![string match spare_${group}_* [[$iterm getInst] getName]]} {
        fail "spare_${group}_tielo reaches [[$iterm getInst] getName]"
      }
    }
    if {[llength [$tie_net getBTerms]]} {
      fail "spare_${group}_tielo reaches a port"
    }
  }
}
dict for {name entry} $placed {
  if {[$block findInst $name] eq "NULL"} {
    fail "$name was removed"
  }
}
dict for {name state} $used {
  if {$state ne "placed"} {
    fail "$name is listed as used but is no spare of the database"
  }
}
if {[dict size $used] > 0} {
  foreach group [lsort [dict keys $groups]] {
    set count [expr {[dict exists $used_by_group $group] ? [dict get $used_by_group $group] : 0}]
    puts [format "check_spares: group %s, %d used, %d left" $group $count [expr {[llength [dict get $groups $group]] - $count}]]
  }
}

set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0}]
puts [format "check_spares: %d groups, %d cells, %.2f um2, %.2f%% of %.1f um2 of cells" \
  [dict size $groups] [dict size $placed] $spare_area $share $cell_area]
if {[dict size $groups] == 0} {
  fail "no spare groups"
} elseif {$share < [lindex $share_range 0] || $share > [lindex $share_range 1]} {
  fail [format "spares take %.2f%% of the cell area, outside %s%%" $share [join $share_range " to "]]
}

# distance from every register to the nearest group's middle
set middles {}
dict for {group insts} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  lappend middles [list $group [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}
set farthest 0.0
set farthest_name ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]] || [llength $middles] == 0} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest {}
  foreach middle $middles {
    set distance [expr {hypot($x - [lindex $middle 1], $y - [lindex $middle 2]) / $dbu}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}
puts [format "check_spares: every register within %.1f um of a group (farthest %s)" $farthest $farthest_name]
if {[info exists ::env(CHECK_REACH_UM)] && $farthest > $::env(CHECK_REACH_UM)} {
  fail [format "%s is %.1f um from the nearest group, over %s um" $farthest_name $farthest $::env(CHECK_REACH_UM)]
}

if {$failures} {
  puts "check_spares: FAIL $failures failures in $::env(CHECK_DB)"
  exit 1
}
puts "check_spares: PASS $::env(CHECK_DB)"
