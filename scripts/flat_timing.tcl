# One sta session for scripts/flat_timing.sh, timing one view (flat, tile or top) in one mode and corner

proc fail {reason} {
  puts "flat_timing.tcl: FAIL $reason"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$name ($path) is missing or empty"
  }
  return $path
}

# Run a command and return what it printed. A warning or error in that text is
# a mismatch between the inputs (a name in the SPEF or SDC that the netlist lacks),
# so the session stops there.
proc quiet_run {label command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail "$label: $message"
  }
  set problems [regexp -all -inline -line {^.*(?:Warning|Error).*$} $text]
  if {[llength $problems]} {
    fail "$label: [llength $problems] warnings, first: [lindex $problems 0]"
  }
  return $text
}

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

set start_time [clock seconds]
set view [setting FLAT_VIEW]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set result_file [setting FLAT_RESULT]
set paths_file [setting FLAT_PATHS]
set path_count [setting FLAT_PATH_COUNT]
set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT]
if {$view ni {flat tile top}} {
  fail "unknown view $view"
}
if {$corner ni {SS TT FF}} {
  fail "unknown corner $corner"
}
set results [list "session $view $mode $corner"]

# Copy of a sequential Liberty whose clock gates pass a rising edge in shift.
# The kit's ICG cells carry the rising CLK->GCLK arc only in a timing group
# without a condition, beside a falling group conditioned on "(ENA) + (!ENA * SE)".
# OpenSTA takes the unconditioned group as the default arc and disables it once a
# conditioned one holds under case analysis, so with scan_en at 1 no rising edge
# reaches a gated register and those registers go untimed (runs/flat-shift-1.rst).
# The copy drops that condition, so both groups time every edge.
proc icg_liberty_copy {lib copy} {
  set in [open $lib]
  set text [read $in]
  close $in
  set gates [regexp -all {clock_gating_integrated_cell} $text]
  set pattern {sdf_cond : "\(ENA\) \| \(~ENA & SE\)";(\s*timing_sense : positive_unate;\s*timing_type : combinational_fall;)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";}
  set arcs [regsub -all $pattern $text {\1} text]
  if {$gates == 0 || $arcs != $gates} {
    fail "[file tail $lib]: $arcs conditioned falling clock-gate arcs for $gates clock gates"
  }
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  return $gates
}

# Liberty of the corner, every Vt flavour
set lib_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
set lib_copies [file dirname $result_file]/liberty_${view}_${mode}_$corner
file mkdir $lib_copies
foreach vt {LVT RVT SLVT} {
  foreach {group date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 ""} {
    set lib $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib$suffix
    if {![file isfile $lib]} {
      fail "no Liberty $lib"
    }
    if {$group eq "SEQ"} {
      set copy $lib_copies/[file tail $lib]
      lappend results "clock_gates $vt [icg_liberty_copy $lib $copy]"
      set lib $copy
    }
    read_liberty $lib
  }
}
file delete -force $lib_copies
if {$view eq "top"} {
  read_liberty [input_file TILE_LIB]
}

# netlists
if {$view in {flat tile}} {
  read_verilog [input_file TILE_NETLIST]
}
if {$view in {flat top}} {
  read_verilog [input_file TOP_NETLIST]
}
set design [expr {$view eq "tile" ? "mlsd_tile" : "mlsd_top"}]
if {![link_design $design]} {
  fail "link_design $design failed"
}

# unlinked instances
# Tap cells have no Liberty and no pins, so the linker leaves them as empty
# black boxes. Any other leaf instance without a Liberty cell is unlinked.
set leaf_count 0
set unlinked {}
foreach instance [sta::network_leaf_instances] {
  incr leaf_count
  if {[$instance liberty_cell] ne "NULL"} continue
  set pins [$instance pin_iterator]
  if {[$pins has_next]} {
    lappend unlinked [get_full_name $instance]
  }
  $pins finish
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] unlinked instances, first [lindex $unlinked 0]"
}
lappend results "instances $leaf_count"

# tile instances
set tiles {}
if {$view in {flat top}} {
  set tiles [get_cells -quiet -filter "ref_name == mlsd_tile" *]
  if {[llength $tiles] != 16} {
    fail "[llength $tiles] instances of mlsd_tile in $design, expected 16"
  }
  foreach tile $tiles {
    set hierarchical [expr {[$tile liberty_cell] eq "NULL"}]
    if {$view eq "flat" && !$hierarchical} {
      fail "[get_full_name $tile] is linked to a Liberty cell, not to the tile netlist"
    }
    if {$view eq "top" && $hierarchical} {
      fail "[get_full_name $tile] is not linked to the tile's Liberty view"
    }
  }
  lappend results "tiles [llength $tiles]"
}

# parasitics
# The top's SPEF goes first. A tile SPEF read with -path joins each boundary net
# to the top's part of that net, and a later top SPEF would replace the join.
if {$view eq "tile"} {
  quiet_run "read_spef" {read_spef [input_file TILE_SPEF]}
} else {
  quiet_run "read_spef" {read_spef [input_file TOP_SPEF]}
}
if {$view eq "flat"} {
  set tile_spef [input_file TILE_SPEF]
  foreach tile $tiles {
    quiet_run "read_spef -path [get_full_name $tile]" {read_spef -path [get_full_name $tile] $tile_spef}
  }
}

# parasitic annotation
# A driver with no load has no wire and no SPEF entry (unused inputs, a spare
# buffer), so only drivers with a load count as unannotated.
set annotation [quiet_run "report_parasitic_annotation" {report_parasitic_annotation -report_unannotated}]
set list_name ""
set missing 0
set partial 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set list_name missing
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set list_name partial
    continue
  }
  if {[string trim $line] eq ""} continue
  # the loads that a partly annotated driver misses
  if {$list_name eq "partial" && [regexp {^  \S+$} $line]} continue
  if {$list_name eq "" || ![regexp {^ (\S+)$} $line -> name]} {
    fail "unparsed line in report_parasitic_annotation: $line"
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {[llength $port] == 1} {
      set pin [sta::find_pin [get_name $port]]
    }
  }
  if {[llength $pin] != 1 || $pin eq "NULL"} {
    fail "unannotated driver $name not found"
  }
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr loads
      }
    }
    $edges finish
  }
  if {$loads} {
    incr $list_name
  }
}
if {$list_name ne "missing" && $list_name ne "partial"} {
  fail "report_parasitic_annotation printed no summary"
}
set net_count [llength [get_nets -hierarchical *]]
set unannotated_fraction [expr {double($missing + $partial) / max($net_count, 1)}]
lappend results "unannotated $missing partial $partial nets $net_count limit $unannotated_limit"
if {$unannotated_fraction > $unannotated_limit} {
  fail "[expr {$missing + $partial}] of $net_count nets unannotated or partly annotated, limit $unannotated_limit"
}

# Paths from and to the tiles' own cells form one group, so that the flat
# figure and the tile-alone figure cover the same paths. The group is set before
# the SDC, whose mean clock arrival times the design for the first time.
if {$view in {flat tile}} {
  if {$view eq "tile"} {
    set cells [get_cells *]
  } else {
    set cells {}
    foreach tile $tiles {
      lappend cells {*}[get_cells [string map {[ \\[ ] \\]} [get_full_name $tile]]/*]
    }
  }
  group_path -name inside_tile -from $cells -to $cells
  unset cells
}

# constraints
# With clock_tree_built set, at_mean_arrival in the SDC propagates the clocks and
# measures their mean arrival on this layout.
set ::clock_tree_built 1
quiet_run "read_sdc" {read_sdc [input_file SDC]}
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    set_propagated_clock $clock
  }
}
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    fail "clock [get_name $clock] is not propagated"
  }
  lappend results "clock [get_name $clock] period [ps [$clock period]]"
}

# Tile a pin belongs to, or top. A port of the tile alone stands for the spine.
proc owner {pin} {
  if {[$pin is_top_level_port]} {
    return [expr {$::view eq "tile" ? "spine" : "top"}]
  }
  set instance [$pin instance]
  set top [sta::top_instance]
  while {[$instance parent] ne $top} {
    set instance [$instance parent]
  }
  if {$::view eq "tile"} {
    return tile
  }
  if {[get_property $instance ref_name] eq "mlsd_tile"} {
    return [get_full_name $instance]
  }
  return top
}

# A path is inside a tile when every pin from the startpoint on is in that tile
# and no wire between them leaves it (a tile's scan_out wired back to its own
# scan_in leaves through the top). It is inside the top when every pin is in the
# top, and otherwise it crosses the boundary.
proc path_class {path_end} {
  set start [get_property $path_end startpoint]
  set pins [lreverse [[$path_end path] pins]]
  set first [lsearch -exact $pins $start]
  if {$first < 0 || [lindex $pins end] ne [get_property $path_end endpoint]} {
    fail "path to [get_full_name [get_property $path_end endpoint]] does not run from its startpoint"
  }
  set pins [lrange $pins $first end]
  set owners [lsort -unique [lmap pin $pins {owner $pin}]]
  if {$owners eq "top"} {
    return top
  }
  if {[llength $owners] > 1 || $owners eq "spine"} {
    return crossing
  }
  foreach from [lrange $pins 0 end-1] to [lrange $pins 1 end] {
    if {[$from is_driver] && [$to is_load] && [$from net] ne [$to net]} {
      return crossing
    }
  }
  return tile
}

# slack and the worst paths of each check
foreach {check min_max} {setup max hold min} {
  set worst [sta::worst_slack_cmd $min_max]
  if {$worst > 1e20} {
    fail "no constrained $check path"
  }
  set total [sta::total_negative_slack_cmd $min_max]
  lappend results "$check wns [ps $worst] tns [ps $total]"

  set path_ends [find_timing_paths -path_delay $min_max -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
  set rank 0
  foreach path_end [lrange $path_ends 0 [expr {$path_count - 1}]] {
    incr rank
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    lappend results "path $check $rank [ps [$path_end slack]] [path_class $path_end] $start $end"
  }
  if {$rank == 0} {
    fail "no $check path reported"
  }

  if {$view in {flat tile}} {
    set inside ""
    foreach path_end [find_timing_paths -path_group inside_tile -path_delay $min_max \
                        -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
      if {[path_class $path_end] eq "tile"} {
        set inside $path_end
        break
      }
    }
    if {$inside eq ""} {
      fail "no $check path inside a tile among the 500 worst from tile to tile"
    }
    set start [get_full_name [get_property $inside startpoint]]
    set end [get_full_name [get_property $inside endpoint]]
    lappend results "inside $check [ps [$inside slack]] $start $end"
  }
}

# chain inputs
# Each tile's scan_in[0] is driven by its chain's head flop in the south band.
# The top alone ends these paths at the tile model's pin; flat timing follows
# them into the tile's first scan flop, so the two readings can be compared.
if {$view in {flat top}} {
  set chain_pins {}
  foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile] {
      if {[get_name $pin] eq "scan_in\[0\]"} {
        lappend chain_pins $pin
      }
    }
  }
  if {[llength $chain_pins] != 16} {
    fail "[llength $chain_pins] tile scan_in\[0\] pins found, expected 16"
  }
  foreach {check min_max} {setup max hold min} {
    if {$view eq "top"} {
      set path_ends [find_timing_paths -to $chain_pins -path_delay $min_max -group_path_count 1000 \
        -endpoint_path_count 1 -sort_by_slack]
    } else {
      set path_ends [find_timing_paths -through $chain_pins -path_delay $min_max -group_path_count 1000 \
        -endpoint_path_count 1 -sort_by_slack]
    }
    if {![llength $path_ends]} {
      lappend results "chain $check untimed"
      continue
    }
    set worst [lindex $path_ends 0]
    foreach path_end $path_ends {
      if {[$path_end slack] < [$worst slack]} {
        set worst $path_end
      }
    }
    lappend results "chain $check [ps [$worst slack]] [llength $path_ends]\
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]"
  }
}

# path reports
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 2 > $paths_file
report_checks -path_delay min -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 2 >> $paths_file

# run time and peak memory
set status [open /proc/self/status]
set status_text [read $status]
close $status
if {![regexp {VmHWM:\s+(\d+) kB} $status_text -> peak_kb]} {
  fail "no peak memory in /proc/self/status"
}
lappend results "runtime [expr {[clock seconds] - $start_time}] memory [expr {$peak_kb / 1024}]"

lappend results "done"
set out [open $result_file w]
puts $out [join $results "\n"]
close $out
