# A bad input for the held-layout and base-layer comparisons: the changed tile with one
# cell moved by two sites, written beside the same tile unmoved

read_db $::env(REHEARSAL_DB)
set block [ord::get_db_block]
set inst [$block findInst spare_g00_inv0]
if {$inst eq "NULL"} {
  error "moved_cell: spare_g00_inv0 is missing"
}
write_def [file dirname $::env(REHEARSAL_DEF)]/unmoved.def
set site [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 2 * $site}] $y
puts "moved_cell: [$inst getName] moved from $x to [expr {$x + 2 * $site}] at y $y"
write_def $::env(REHEARSAL_DEF)
