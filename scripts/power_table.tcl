# Power of one routed level by class and unit, from a run of the sign-off's power check
#   POWER_DB   the routed database that the check read
#   POWER_RUN  the check's --out folder (power/instances.tsv, power/ports.sdc, activity/activity.tcl,
#              parasitics/CORNER.spef)
#   POWER_CORNER  the check's corner (default TT)
#   POWER_OUT  table file
# Each instance's power is the check's own. Flip-flops are split into the clock pin's
# share, timed again here with every data pin and output of the flops held still, and
# the rest. Clock gates get their enable rate and registers on the ungated clock
# their toggle rate, both from the check's activity.

proc fail {reason} {
  puts "power_table: FAIL $reason"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

set corner [setting POWER_CORNER TT]
set run [setting POWER_RUN]
set files [dict create db [setting POWER_DB] instances $run/power/instances.tsv ports $run/power/ports.sdc \
  activity $run/activity/activity.tcl spef $run/parasitics/$corner.spef]
dict for {key path} $files {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
}

read_db [dict get $files db]
set lib_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
source [setting FLOW_HOME]/platforms/asap7/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
}
# hardened blocks' views as the check read them
foreach lib [lsort [glob -nocomplain $run/power/macro*.lib]] {
  read_liberty $lib
}
set spef [dict get $files spef]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source [dict get $files ports]
namespace eval ::so {}
source [dict get $files activity]

source [file dirname [info script]]/cell_classes.tcl
classify_cells clk
set block [ord::get_db_block]
set scene [sta::cmd_scene]

# the check's power of each instance, in mW
set tsv [open [dict get $files instances]]
gets $tsv header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "unexpected header in [dict get $files instances]: $header"
}
set check_total 0.0
while {[gets $tsv line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    fail "unparsed line in [dict get $files instances]: $line"
  }
  lassign $fields name cell internal switching leakage total
  set power($name) [list [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
  set check_total [expr {$check_total + $total * 1e3}]
}
close $tsv

proc add {array_name key figures} {
  upvar 1 $array_name sums
  if {![info exists sums($key)]} {
    set sums($key) {0 0.0 0.0 0.0}
  }
  lassign $sums($key) count internal switching leakage
  lassign $figures add_internal add_switching add_leakage
  set sums($key) [list [expr {$count + 1}] [expr {$internal + $add_internal}] \
    [expr {$switching + $add_switching}] [expr {$leakage + $add_leakage}]]
}

set names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$class($name) eq "physical"} continue
  set plain [string map {\\ {}} $name]
  if {![info exists power($plain)]} {
    fail "instance $name has no power in [dict get $files instances]"
  }
  lappend names $name
  set figures $power($plain)
  set key $class($name)
  if {$key eq "hold"} {
    set key "hold buffer, $hold($name)"
  }
  add by_class $key $figures
  add by_unit $unit($name) $figures
  add by_unit_class "$unit($name): $key" $figures
  add all total $figures
}
lassign $all(total) count internal switching leakage
set table_total [expr {$internal + $switching + $leakage}]
if {abs($table_total - $check_total) > 1e-3 * $check_total} {
  fail [format "classes add up to %.4f mW, the check to %.4f mW" $table_total $check_total]
}

# activity: toggles per clock cycle of a pin
set clock_density [lindex [get_property [get_ports clk] activity] 0]
if {![string is double -strict $clock_density] || $clock_density <= 0} {
  fail "no activity on the clock port"
}
proc per_cycle {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "no pin $name"
  }
  lassign [get_property $pin activity] density duty
  return [list [expr {2.0 * $density / $::clock_density}] $duty]
}

# clock gates: the share of cycles with the enable high, by unit
foreach name $names {
  if {$class($name) ne "clock_gate"} continue
  lassign [per_cycle $name/ENA] toggles duty
  lappend gate_rates($unit($name)) $duty
  # flops below the gate
  set nets [list [[[$block findInst $name] findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [class_loads $net] {
      set load [$iterm getInst]
      if {$class([$load getName]) eq "clock_tree"} {
        lappend nets [class_output_net $load]
      } elseif {$class([$load getName]) eq "flop"} {
        set gated([$load getName]) $name
      }
    }
  }
}

# clock tree buffers: on the ungated tree, or below a gate of a unit
foreach name $names {
  if {$class($name) ne "clock_gate"} continue
  set nets [list [[[$block findInst $name] findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [class_loads $net] {
      set load [$iterm getInst]
      if {$class([$load getName]) eq "clock_tree"} {
        set below_gate([$load getName]) $unit($name)
        lappend nets [class_output_net $load]
      }
    }
  }
}
foreach name $names {
  if {$class($name) ne "clock_tree"} continue
  set where [expr {[info exists below_gate($name)] ? "below gates of $below_gate($name)" : "ungated"}]
  add clock_tree "clock tree, $where" $power([string map {\\ {}} $name])
}

# registers on the ungated clock and how often their output toggles
foreach name $names {
  if {$class($name) ne "flop" || [info exists gated($name)]} continue
  lassign [per_cycle $name/QN] toggles
  set bucket($name) [expr {$toggles < 0.01 ? "under 1%" : $toggles < 0.1 ? "1 to 10%" : $toggles < 0.5 ? "10 to 50%" : "50% or more"}]
}

# clock pins: flops timed again with their data pins and outputs held
set flop_pins {}
set recomputed 0.0
set held_total 0.0
foreach name $names {
  if {$class($name) ne "flop"} continue
  lassign [sta::instance_power [sta::find_instance $name] $scene] internal switching leakage
  set recomputed [expr {$recomputed + ($internal + $switching + $leakage) * 1e3}]
  foreach pin {D SI SE QN} {
    set found [sta::find_pin $name/$pin]
    if {$found ne "NULL"} {
      lappend flop_pins $found
    }
  }
}
lassign $by_class(flop) count internal switching leakage
set flop_check [expr {$internal + $switching + $leakage}]
if {abs($recomputed - $flop_check) > 1e-3 * $flop_check} {
  fail [format "flops recomputed at %.4f mW, the check gave %.4f mW" $recomputed $flop_check]
}
foreach pin $flop_pins {
  sta::set_power_pin_activity $pin 0.0 0.0
}
foreach name $names {
  if {$class($name) ne "flop"} continue
  lassign [sta::instance_power [sta::find_instance $name] $scene] internal switching
  if {$switching > 1e-12} {
    fail "the held flop $name still switches"
  }
  set internal [expr {$internal * 1e3}]
  set clock_pin($name) $internal
  add by_class "flop, clock pin" [list $internal 0.0 0.0]
  add clock_by_unit $unit($name) [list $internal 0.0 0.0]
  if {[info exists bucket($name)]} {
    add ungated "$unit($name): toggles on $bucket($name) of cycles" [list $internal 0.0 0.0]
  }
}

# table
proc row {label figures} {
  lassign $figures count internal switching leakage
  set total [expr {$internal + $switching + $leakage}]
  return [format "%-58s %6d %9.4f %9.4f %9.4f %9.4f" $label $count $internal $switching $leakage $total]
}
set header [format "%-58s %6s %9s %9s %9s %9s" "" cells internal switching leakage total]
set lines {}
lappend lines "Power of [dict get $files db] at $corner, mW, from the power check in $run"
lappend lines [format "Total %.4f mW, as the check" $check_total]
lappend lines ""
lappend lines "By class (the flops' clock-pin row is part of the flop row)"
lappend lines $header
foreach key [lsort [array names by_class]] {
  lappend lines [row $key $by_class($key)]
}
lappend lines [row total $all(total)]
lappend lines ""
lappend lines "By unit (logic counts with the registers, gates or outputs that it feeds)"
lappend lines $header
foreach key [lsort [array names by_unit]] {
  lappend lines [row $key $by_unit($key)]
}
lappend lines ""
lappend lines "By unit and class"
lappend lines $header
foreach key [lsort [array names by_unit_class]] {
  lappend lines [row $key $by_unit_class($key)]
}
lappend lines ""
lappend lines "Clock tree buffers and their nets, ungated or below the gates of a unit"
lappend lines $header
foreach key [lsort [array names clock_tree]] {
  lappend lines [row $key $clock_tree($key)]
}
lappend lines ""
lappend lines "Flip-flops' clock pins by unit (internal power with the data pins and outputs held)"
lappend lines $header
foreach key [lsort [array names clock_by_unit]] {
  lappend lines [row $key $clock_by_unit($key)]
}
lappend lines ""
lappend lines "Clock gates by unit: enable high on the share of cycles"
foreach key [lsort [array names gate_rates]] {
  set rates [lsort -real $gate_rates($key)]
  set mean [expr {[tcl::mathop::+ {*}$rates] / [llength $rates]}]
  lappend lines [format "%-58s %6d  mean %.4f  least %.4f  most %.4f" $key [llength $rates] $mean [lindex $rates 0] [lindex $rates end]]
}
lappend lines ""
lappend lines "Flip-flops on the ungated clock by how often their output toggles, with their clock-pin power"
lappend lines $header
foreach key [lsort [array names ungated]] {
  lappend lines [row $key $ungated($key)]
}

set out [open [setting POWER_OUT] w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
puts "power_table: wrote [setting POWER_OUT]"
