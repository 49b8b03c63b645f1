# Hand-off timing model of mlsd_top at one corner (HANDOFF_CORNER: ss, tt or ff), one openroad session per corner

# One corner per session. With several corners loaded, write_timing_model gives every
# view the slow corner's clock-to-output, which would hide hold misses in the chip.
set corner $::env(HANDOFF_CORNER)
if {$corner ni {ss tt ff}} {
  error "handoff: set HANDOFF_CORNER to ss, tt or ff, not $corner"
}
set build $::env(HANDOFF_BUILD)
set out $::env(HANDOFF_OUT)
set tile_dir $::env(HANDOFF_TILE)

read_db $build/final.odb
set block [ord::get_db_block]
if {[$block getName] ne "mlsd_top"} {
  error "handoff: $build/final.odb holds [$block getName], not mlsd_top"
}

# the kit's Liberty of this corner, every Vt flavour, and the tile's model of it
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set kit_corner [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $kit_corner]
  }
}
read_liberty $tile_dir/mlsd_tile_$corner.lib

# constraints: the hand-off functional SDC, without its driving cell
# write_timing_model counts a clock port's driving cell into every arc (about 25 ps on
# ASAP7), so the model is written without it; the chip's own drivers set the slews.
set sdc_in $out/mlsd_top.func.sdc
if {![file exists $sdc_in]} {
  error "handoff: $sdc_in is missing; the hand-off SDC is written before the timing models"
}
set sdc_source [open $sdc_in]
set sdc_text [read $sdc_source]
close $sdc_source
set sdc_file $out/mlsd_top.liberty_$corner.sdc.tmp
set sdc_sink [open $sdc_file w]
set dropped 0
foreach line [split $sdc_text "\n"] {
  if {[regexp {^\s*set_driving_cell\y} $line]} {
    incr dropped
    continue
  }
  puts $sdc_sink $line
}
close $sdc_sink
if {$dropped == 0} {
  error "handoff: no set_driving_cell line found in $sdc_in; the SDC changed and this step must follow it"
}
set ::clock_tree_built 1
read_sdc $sdc_file
file delete $sdc_file

# final layout's extraction
read_spef $build/final.spef

# write_timing_model adds the source latency into every arc
set_clock_latency -source 0 [all_clocks]
set lib_file $out/mlsd_top_$corner.lib
write_timing_model -library_name mlsd_top_$corner -cell_name mlsd_top $lib_file

# clock insertion of the model
# write_timing_model chooses the latest and earliest clock sinks with a hardened
# tile's own tree included, but writes only the arrival at the chosen sink's pin.
# When a tile's clock pin is the latest sink, the model's max_clock_tree_path lacks
# the tile's tree (at SS it read 612 ps against a min of 738). Each clock's bounds
# are therefore taken from the clock latency report, which adds the tile's tree,
# without the on-chip variation derates, as write_timing_model writes them.
unset_timing_derate
set lib_source [open $lib_file]
set lib_text [read $lib_source]
close $lib_source
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  sta::redirect_string_begin
  report_clock_latency -clock $clock_name -include_internal_latency
  set report [split [sta::redirect_string_end] "\n"]
  set edge ""
  set bounds {}
  foreach line $report {
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
      set edge [expr {$from eq $to ? $from : ""}]
    } elseif {$edge ne "" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $line -> early late]} {
      dict set bounds $edge [list $early $late]
      set edge ""
    }
  }
  if {[dict size $bounds] != 2} {
    error "handoff: no rise and fall latency for $clock_name in the clock latency report:\n[join $report \n]"
  }
  set pin_start [string first "pin(\"$clock_name\")" $lib_text]
  if {$pin_start < 0} {
    error "handoff: $lib_file has no pin $clock_name"
  }
  set pin_end [string first "\n    pin(" $lib_text $pin_start]
  if {$pin_end < 0} {
    set pin_end [string length $lib_text]
  }
  set pin_text [string range $lib_text $pin_start [expr {$pin_end - 1}]]
  foreach {bound index} {min 0 max 1} {
    set arc_pattern [string map [list BOUND $bound] {(timing_type : BOUND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")([^"]*)("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")([^"]*)}]
    if {![regexp $arc_pattern $pin_text -> head old_rise middle old_fall]} {
      error "handoff: $lib_file has no ${bound}_clock_tree_path on $clock_name"
    }
    set rise [lindex [dict get $bounds rise] $index]
    set fall [lindex [dict get $bounds fall] $index]
    set arcs [regsub -all $arc_pattern $pin_text "\\1[format %.5f $rise]\\3[format %.5f $fall]" pin_text]
    if {$arcs != 1} {
      error "handoff: expected one ${bound}_clock_tree_path on $clock_name in $lib_file, found $arcs"
    }
    puts "handoff: $clock_name ${bound}_clock_tree_path at [string toupper $corner]: rise $old_rise -> $rise ps, fall $old_fall -> $fall ps"
  }
  set lib_text [string replace $lib_text $pin_start [expr {$pin_end - 1}] $pin_text]
}
set lib_sink [open $lib_file w]
puts -nonewline $lib_sink $lib_text
close $lib_sink
puts "handoff: wrote $lib_file at [string toupper $corner] from $build/final.odb in the func mode"
