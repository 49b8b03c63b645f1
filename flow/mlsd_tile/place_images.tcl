# Placement and congestion pictures of the placed tile

set reports [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "build/flow_tile"}]/reports
source flow/mlsd_tile/slice_columns.tcl

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# slice-column registers, one colour a group
set colours {}
foreach entry [slice_registers] {
  lassign $entry inst group
  if {![dict exists $colours $group]} {
    dict set colours $group [dict size $colours]
  }
  gui::highlight_inst [$inst getName] [dict get $colours $group]
}
save_image -width 800 $reports/place_layout.png
gui::clear_highlights -1

# spare groups
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 0
  }
}
save_image -width 800 $reports/place_spares.png
gui::clear_highlights -1

gui::set_heatmap Routing rebuild
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -width 800 $reports/place_congestion.png
