# A bad input for the held-layout and base-layer comparisons: a changed level with one cell
# moved by two sites, written beside the same level unmoved
# usage: METAL_DB=changed.odb METAL_DEF=moved.def METAL_CELL=name openroad -exit moved_cell.tcl

read_db $::env(METAL_DB)
set block [ord::get_db_block]
set inst [$block findInst $::env(METAL_CELL)]
if {$inst eq "NULL"} {
  error "moved_cell: $::env(METAL_CELL) is missing"
}
write_def [file dirname $::env(METAL_DEF)]/unmoved.def
set site [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 2 * $site}] $y
puts "moved_cell: [$inst getName] moved from $x to [expr {$x + 2 * $site}] at y $y"
write_def $::env(METAL_DEF)
