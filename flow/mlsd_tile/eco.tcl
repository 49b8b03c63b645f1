# mlsd_tile ECO on the routed database: extraction and threshold-voltage swaps

set build [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "build/flow_tile"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count 8

read_db $build/route.odb
source flow/common/asap7_libraries.tcl

# typical corner
# The kit's clock slew limit is judged at TT, so TT is loaded beside SS and FF.
set lib_dir $platform_dir/lib/NLDM
set typical_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend typical_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]
  }
}
define_scene tt -mode default -liberty $typical_libs
foreach lib $typical_libs {
  read_liberty -corner tt $lib
}

set ::clock_tree_built 1
read_sdc flow/mlsd_tile/mlsd_tile.flow.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQ* DFFLQ* SDFHx4*}]

set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# Setup and hold in each corner, in ps.
proc corner_slack {stage} {
  foreach scene {ss tt ff} {
    set corner [sta::find_scene $scene]
    puts [format "%s: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $scene \
      [expr {[sta::worst_slack_scene $corner max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e12}]]
  }
}


# parasitics
# One set of extraction rules serves every corner on this kit, and each corner
# reads the SPEF itself so that FF hold is not left on the first corner's values.
define_process_corner -ext_model_index 0 X
proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach scene {ss tt ff} {
    read_spef -corner $scene $spef
  }
}
set_propagated_clock [all_clocks]
extract_corners $build/route.spef
corner_slack route

# ECO round
# Runs only where setup at SS is under 3 ps on the extracted routing. Data-path cells
# chosen by gain on the failing paths move to the SLVT flavour of the same
# cell, whose footprint and pins are the same, so the routing stands and only
# the GDS changes. The clock network keeps every master. The
# resizer's own repair stopped the session in the global router's callback on
# this database, and a new global route under the detailed routing left 660,000
# router markers, so no cell is added here. A hold miss is reported, not mended.
source flow/common/eco_swaps.tcl
set clock_insts [eco_clock_network {clk}]
puts "eco: [dict size $clock_insts] instances on the clock network keep their masters"
set setup_wns [eco_worst ss max]
set hold_wns [eco_worst ff min]
set slvt_before [eco_slvt_share]
set eco_cells 0
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
if {$setup_wns < 3.0} {
  puts [format "eco: setup %.1f ps at SS, hold %.1f ps at FF, swapping threshold voltages" $setup_wns $hold_wns]
  set eco_cells [eco_swap_setup $clock_insts 8 3.0]
} else {
  puts [format "eco: setup %.1f ps at SS, hold %.1f ps at FF, nothing to swap" $setup_wns $hold_wns]
}
puts [format "eco: before setup %.1f ps at SS, hold %.1f ps at FF, SLVT %.2f%%; after setup %.1f ps, hold %.1f ps, SLVT %.2f%%" \
  $setup_wns $hold_wns $slvt_before [eco_worst ss max] [eco_worst ff min] [eco_slvt_share]]
corner_slack eco

# The swaps go to a list that the finishing stage applies to the routed
# database as read, since extraction drops the router's patches from the
# database in memory. Swaps leave the wires, so the SPEF holds for both.
set swap_file [open $build/eco_swaps.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] ne $master} {
    puts $swap_file [list [$inst getName] $master]
  }
}
close $swap_file
puts "eco: $eco_cells cells swapped to another threshold voltage"

