# Hold buffers of a placed or routed level by what they protect
# CHECK_DB names the database and CLOCK_PORT its clock (default clk).

if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
  puts "hold_buffers: FAIL set CHECK_DB to a database"
  exit 1
}
read_db $::env(CHECK_DB)
source [file dirname [info script]]/cell_classes.tcl
set clock_port [expr {[info exists ::env(CLOCK_PORT)] ? $::env(CLOCK_PORT) : "clk"}]
classify_cells $clock_port

set counts [dict create scan_hop 0 chain_input 0 tile_input 0 input_port 0 functional 0]
set area [dict create scan_hop 0.0 chain_input 0.0 tile_input 0.0 input_port 0.0 functional 0.0]
set block [ord::get_db_block]
foreach name [array names hold] {
  set master [[$block findInst $name] getMaster]
  dict incr counts $hold($name)
  dict set area $hold($name) [expr {[dict get $area $hold($name)] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set total [array size hold]
foreach kind {scan_hop chain_input tile_input input_port functional} {
  puts [format "hold_buffers: %-12s %6d  %8.2f um2" $kind [dict get $counts $kind] [dict get $area $kind]]
}
puts "hold_buffers: $total hold buffers in [file tail $::env(CHECK_DB)]"
