# Hold slack at FF behind each tile input, with the tile alone (ports at their budget) or flat in the macro
# usage: INPUT_HOLD_VIEW=tile|flat INPUT_HOLD_OUT=file TILE_NETLIST= TILE_SPEF= [TOP_NETLIST= TOP_SPEF=] SDC= \
#          sta -no_init -no_splash -exit scripts/input_hold.tcl

proc fail {reason} {
  puts "input_hold: FAIL $reason"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set view [setting INPUT_HOLD_VIEW]
if {$view ni {tile flat}} {
  fail "unknown view $view"
}
set ports {bc_* tbl_* rst_n tile_id*}

# FF Liberty, every Vt flavour
set lib_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 ""} {
    set lib $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_${date}.lib$suffix
    if {![file isfile $lib]} {
      fail "no Liberty $lib"
    }
    read_liberty $lib
  }
}

read_verilog [setting TILE_NETLIST]
if {$view eq "flat"} {
  read_verilog [setting TOP_NETLIST]
  link_design mlsd_top
  read_spef [setting TOP_SPEF]
  set tiles [get_cells -filter "ref_name == mlsd_tile" *]
  if {[llength $tiles] != 16} {
    fail "[llength $tiles] tiles"
  }
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] [setting TILE_SPEF]
  }
} else {
  link_design mlsd_tile
  read_spef [setting TILE_SPEF]
}
set ::clock_tree_built 1
read_sdc [setting SDC]
set_propagated_clock [all_clocks]

# Worst hold slack of the paths that start at, or pass, each tile input.
set out [open [setting INPUT_HOLD_OUT] w]
set count 0
if {$view eq "tile"} {
  foreach port [get_ports $ports] {
    set path_end [lindex [find_timing_paths -from $port -path_delay min -group_path_count 1] 0]
    if {$path_end eq ""} continue
    puts $out [format "tile %s %.2f" [get_full_name $port] [expr {[$path_end slack] * 1e12}]]
    incr count
  }
} else {
  foreach tile $tiles {
    set tile_name [get_full_name $tile]
    foreach pattern $ports {
      foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
        set pin_name [get_full_name $pin]
        set port_name [string range $pin_name [expr {[string length $tile_name] + 1}] end]
        if {![string match $pattern $port_name]} continue
        set path_end [lindex [find_timing_paths -through $pin -path_delay min -group_path_count 1] 0]
        if {$path_end eq ""} continue
        puts $out [format "%s %s %.2f" $tile_name $port_name [expr {[$path_end slack] * 1e12}]]
        incr count
      }
    }
  }
}
close $out
if {$count == 0} {
  fail "no path from a tile input"
}
puts "input_hold: $count inputs of view $view"
