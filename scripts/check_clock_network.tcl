# The clock network of a routed database and of its post-ECO database: the same
# cells, masters and connections
# usage: CHECK_BEFORE=build/flow_tile/route.odb CHECK_AFTER=build/flow_tile/final.odb \
#          CHECK_CLOCKS="clk" openroad -no_init -no_splash -exit scripts/check_clock_network.tcl

foreach name {CHECK_BEFORE CHECK_AFTER CHECK_CLOCKS} {
  if {![info exists ::env($name)]} {
    puts "check_clock_network: FAIL $name is not set"
    exit 1
  }
}
foreach name {CHECK_BEFORE CHECK_AFTER} {
  if {![file isfile $::env($name)]} {
    puts "check_clock_network: FAIL $::env($name) is missing"
    exit 1
  }
}

# Walk from the clock ports through every cell whose input a clock net reaches,
# stopping at registers and blocks, and give each cell its master and its
# pins' nets: every pin of a buffer, inverter or clock gate, and the clock pin of
# a register or block, whose data pins a metal-only change may rewire.
proc clock_network {file ports} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set found {}
  set nets {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      puts "check_clock_network: FAIL clock port $port is missing in $file"
      exit 1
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
      set sink [expr {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])}]
      set pins {}
      foreach pin [expr {$sink ? [list $iterm] : [$inst getITerms]}] {
        set pin_net [$pin getNet]
        if {[[$pin getMTerm] getSigType] in {POWER GROUND}} continue
        lappend pins [[$pin getMTerm] getName] [expr {$pin_net eq "NULL" ? "-" : [$pin_net getName]}]
      }
      if {$sink && [dict exists $found [$inst getName]]} {
        lappend pins {*}[lindex [dict get $found [$inst getName]] 1]
      }
      dict set found [$inst getName] [list [$master getName] [lsort -stride 2 $pins]]
      if {$sink} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  odb::dbDatabase_destroy $db
  return $found
}

set before [clock_network $::env(CHECK_BEFORE) $::env(CHECK_CLOCKS)]
set after [clock_network $::env(CHECK_AFTER) $::env(CHECK_CLOCKS)]
set failures 0
dict for {name entry} $before {
  if {![dict exists $after $name]} {
    puts "check_clock_network: FAIL $name left the clock network"
    incr failures
  } elseif {[lindex [dict get $after $name] 0] ne [lindex $entry 0]} {
    puts "check_clock_network: FAIL $name is [lindex [dict get $after $name] 0], was [lindex $entry 0]"
    incr failures
  } elseif {[lindex [dict get $after $name] 1] ne [lindex $entry 1]} {
    puts "check_clock_network: FAIL $name is connected {[lindex [dict get $after $name] 1]}, was {[lindex $entry 1]}"
    incr failures
  }
}
dict for {name entry} $after {
  if {![dict exists $before $name]} {
    puts "check_clock_network: FAIL $name joined the clock network"
    incr failures
  }
}
puts "check_clock_network: [dict size $before] cells on the clock network of $::env(CHECK_BEFORE), [dict size $after] of $::env(CHECK_AFTER)"
if {$failures} {
  puts "check_clock_network: FAIL $failures differences"
  exit 1
}
puts "check_clock_network: PASS"
