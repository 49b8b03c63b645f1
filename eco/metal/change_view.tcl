# Picture of a metal-only change, run inside the layout viewer on the changed database: the
# changed nets highlighted over the cells and the routing round them

set out $::env(METAL_OUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# the changed nets and the spares that they join
set names_file [open $out/changed_nets.txt]
set x1 1e9
set y1 1e9
set x2 -1e9
set y2 -1e9
foreach name [split [string trim [read $names_file]] "\n"] {
  set net [$block findNet $name]
  gui::highlight_net $name [expr {[string match spare_* $name] ? 1 : 0}]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
}
close $names_file
# the area of every pin of the changed nets, with 2 um round it
set margin [expr {2 * $dbu}]
save_image -area [list [expr {($x1 - $margin) / double($dbu)}] [expr {($y1 - $margin) / double($dbu)}] \
  [expr {($x2 + $margin) / double($dbu)}] [expr {($y2 + $margin) / double($dbu)}]] -width 800 $out/change.png
