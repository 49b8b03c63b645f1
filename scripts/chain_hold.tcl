# Hold at FF of the paths from each tile's out_data into its row's output chain register, on a routed top.
# A probe for tracing the top's functional hold buffers: for each tile it prints the clock arrival at the
# tile's clock pin (earliest), the hold buffers on its out_data nets, and the worst hold path through out_data
# with its capture clock arrival (latest, before pessimism removal), the delay of the hold buffers on it and
# the slack without them. It judges nothing.
# Only the FF Liberty of the kit and of the tile is read, in one corner, so no other corner's delays mix in.
# usage: DB=build/flow_top/final.odb SPEF=build/flow_top/final.spef TILE_VIEWS=build/flow_tile/views \
#          SDC=constraints/mlsd_top.func.sdc openroad -no_init -no_splash -threads 2 -exit scripts/chain_hold.tcl

foreach name {DB SPEF TILE_VIEWS SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "chain_hold: set $name to an existing path"
  }
}
read_db $::env(DB)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach vt {L R SL} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group ${vt}VT FF]
  }
}
read_liberty $::env(TILE_VIEWS)/mlsd_tile_ff.lib
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# earliest (min) or latest (max) rise arrival at a pin, in ps
proc arrival {pin min_max} {
  set vertex [lindex [$pin vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise $min_max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {$arrival eq "" || ($min_max eq "min" ? [$path arrival] < $arrival : [$path arrival] > $arrival)} {
      set arrival [$path arrival]
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "chain_hold: no $min_max arrival at [get_full_name $pin]"
  }
  return [expr {$arrival * 1e12}]
}

set block [ord::get_db_block]
set total 0
puts [format "%-26s %9s %6s %9s %10s %8s %9s  %s" tile "clk pin" "hold" "capture" "slack" "hold buf" "without" endpoint]
foreach inst [lsort -dictionary [lmap i [$block getInsts] {expr {[[$i getMaster] isBlock] ? [$i getName] : [continue]}}]] {
  set pins [get_pins "$inst/out_data*"]
  # hold buffers on the out_data nets, and the strings behind them
  set buffers 0
  foreach iterm [[$block findInst $inst] getITerms] {
    if {![string match out_data* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[string match hold* [[$load getInst] getName]]} { incr buffers }
    }
  }
  incr total $buffers
  set path [lindex [find_timing_paths -path_delay min -through $pins -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    error "chain_hold: no hold path through $inst/out_data"
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  set flop [file dirname [string map {\\ {}} $endpoint]]
  set capture [arrival [get_pins [string map {"[" "\\[" "]" "\\]"} [file dirname $endpoint]]/CLK] max]
  set slack [get_property $path slack]
  sta::redirect_string_begin
  report_checks -path_delay min -through $pins -to [get_property $path endpoint] -format full -digits 3
  set text [sta::redirect_string_end]
  if {![regexp {slack} $text]} {
    error "chain_hold: no report of the worst path through $inst/out_data"
  }
  set hold_delay 0.0
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(hold[0-9]+)/} $line -> delay time name]} {
      set hold_delay [expr {$hold_delay + $delay}]
    }
  }
  puts [format "%-26s %9.1f %6d %9.1f %10.1f %8.1f %9.1f  %s" [string map {\\ {}} $inst] \
    [arrival [get_pins $inst/clk] min] $buffers $capture $slack $hold_delay [expr {$slack - $hold_delay}] $endpoint]
}
puts "chain_hold: $total hold buffers on the tiles' out_data nets"
