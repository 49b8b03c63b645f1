# Read-back of one level's hand-off netlist, Liberty, SPEF and SDC in OpenSTA for one mode, exiting 1 on any failure

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set root $::env(HANDOFF_DIR)
set dir $root/$level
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

# Runs a step with its output captured. Any error or warning fails the step.
proc quiet_step {name script} {
  sta::redirect_string_begin
  set crashed [catch {uplevel 1 $script} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$crashed} {
    result $name 0 $message
    return 0
  }
  set complaints [regexp -all -inline -line {^(?:Warning|Error).*$} $output]
  result $name [expr {[llength $complaints] == 0}] \
    [expr {[llength $complaints] ? "[llength $complaints] warning lines, the first: [lindex $complaints 0]" : "read without warnings"}]
  return [expr {[llength $complaints] == 0}]
}

# The first few names of a list, or none.
proc some {names} {
  if {![llength $names]} {
    return none
  }
  return "[llength $names] ([join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? ", ..." : ""}])"
}

proc stop_on_failure {} {
  global failures level mode
  if {$failures} {
    puts "FAIL: $failures failures in the $level views ($mode)"
    exit 1
  }
}

# Port names bit by bit, without bus names and supplies, from a list that
# holds both a bus and its bits.
proc bit_names {names} {
  set buses {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict set buses $bus 1
    }
  }
  return [lsort [lmap name $names {
    if {[dict exists $buses $name] || $name in {VDD VSS}} continue
    set name
  }]]
}

set files [list $dir/$level.v $dir/$level.$mode.sdc]
foreach corner {ss tt ff} {
  lappend files $dir/${level}_$corner.spef
}
foreach file $files {
  if {![file exists $file]} {
    result "file" 0 "$file is missing"
  }
}
stop_on_failure

# kit cells, and the tile as a cell of the top
source scripts/handoff_corners.tcl
if {$level eq "mlsd_top"} {
  foreach corner $handoff_corners {
    quiet_step "liberty $corner" {
      read_liberty -corner $corner $root/mlsd_tile/mlsd_tile_$corner.lib
    }
  }
}
stop_on_failure

# netlist
quiet_step "netlist" {
  read_verilog $dir/$level.v
  link_design $level
}
stop_on_failure
set ports [bit_names [lmap port [get_ports *] {get_full_name $port}]]
result "ports" [expr {[llength $ports] > 0}] "[llength $ports] ports"
if {$level eq "mlsd_top"} {
  set tiles [get_cells -quiet -filter "ref_name == mlsd_tile" *]
  result "tiles" [expr {[llength $tiles] == 16}] "[llength $tiles] instances of mlsd_tile, linked to its Liberty"
}

# The netlist must be the stitched one. The RTL ties every scan_out low, so a
# tie cell on one means that the chains are missing.
set tied {}
foreach port [get_ports scan_out*] {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] -filter "direction == output"] {
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend tied [get_full_name $port]
    }
  }
}
result "scan chains" [expr {[llength $tied] == 0}] \
  "[llength [get_ports scan_out*]] scan_out ports, driven by a tie cell: [some $tied]"

# the level's own timing models against its netlist
foreach corner $handoff_corners {
  set lib_file $dir/${level}_$corner.lib
  if {![file exists $lib_file]} {
    result "model $corner" 0 "$lib_file is missing"
    continue
  }
  if {![quiet_step "model $corner" {read_liberty -corner $corner $lib_file}]} {
    continue
  }
  set lib_pins [get_lib_pins -quiet ${level}_$corner/$level/*]
  set lib_ports [bit_names [lmap pin $lib_pins {get_name $pin}]]
  set missing [lmap name $ports {if {$name in $lib_ports} continue; set name}]
  set extra [lmap name $lib_ports {if {$name in $ports} continue; set name}]
  result "model $corner ports" [expr {[llength $lib_ports] && ![llength $missing] && ![llength $extra]}] \
    "[llength $lib_ports] pins in ${level}_$corner/$level, missing [some $missing], extra [some $extra]"

  # Each clock pin's insertion: a min_clock_tree_path and a max_clock_tree_path on
  # both edges, the min no later than the max.
  set lib_source [open $lib_file]
  set lib_text [read $lib_source]
  close $lib_source
  foreach clock_pin [get_lib_pins -quiet ${level}_$corner/$level/*] {
    if {![get_property $clock_pin is_clock]} {
      continue
    }
    set name [get_name $clock_pin]
    set pin_start [string first "pin(\"$name\")" $lib_text]
    set pin_end [string first "\n    pin(" $lib_text [expr {$pin_start + 1}]]
    if {$pin_end < 0} {
      set pin_end [string length $lib_text]
    }
    set pin_text [string range $lib_text $pin_start $pin_end]
    set tree {}
    foreach bound {min max} {
      set pattern [string map [list BOUND $bound] {timing_type : BOUND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]*)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([^"]*)"}]
      if {$pin_start >= 0 && [regexp $pattern $pin_text -> rise fall]} {
        dict set tree $bound [list $rise $fall]
      }
    }
    if {[dict size $tree] != 2} {
      result "model $corner $name insertion" 0 "no min and max clock tree path on $name in $lib_file"
      continue
    }
    lassign [dict get $tree min] min_rise min_fall
    lassign [dict get $tree max] max_rise max_fall
    result "model $corner $name insertion" [expr {$min_rise <= $max_rise && $min_fall <= $max_fall}] \
      "rise $min_rise to $max_rise ps, fall $min_fall to $max_fall ps"
  }
}
stop_on_failure

# parasitics
# One extraction serves every corner, and each corner reads its own file. A
# driver may be left unannotated only where its net has no load (an unused
# input port, or an output that the layout left dangling).
foreach corner $handoff_corners {
  quiet_step "spef $corner" {
    read_spef -corner $corner $dir/${level}_$corner.spef
  }
}
stop_on_failure
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set unannotated {}
set total -1
set partial -1
set section ""
foreach line $annotation {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section none
    set total $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    set partial $count
  } elseif {$section eq "none" && [regexp {^\s+(\S+)$} $line -> name]} {
    lappend unannotated $name
  }
}
set loaded {}
set unloaded {}
foreach name $unannotated {
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  set loads {}
  if {$net ne ""} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads]} {
    lappend loaded $name
  } else {
    lappend unloaded $name
  }
}
result "spef annotation" [expr {$total == [llength $unannotated] && $partial == 0 && [llength $loaded] == 0}] \
  "unannotated drivers without load [some $unloaded], with a load [some $loaded], partially annotated $partial"

# constraints
quiet_step "sdc $mode" {
  read_sdc $dir/$level.$mode.sdc
}
stop_on_failure
foreach {corner side} {ss max ff min} {
  puts "readback: $level $mode, worst [expr {$side eq "max" ? "setup" : "hold"}] slack at [string toupper $corner]\
    [format %.1f [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]] ps"
}

stop_on_failure
puts "PASS: $level views read back in OpenSTA with the $mode constraints"
