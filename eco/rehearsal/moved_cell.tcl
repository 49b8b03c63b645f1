# A bad input for the base-layer comparison: the changed tile with one logic cell
# moved by two sites

read_db $::env(REHEARSAL_DB)
set block [ord::get_db_block]
set inst [$block findInst spare_g00_inv0]
if {$inst eq "NULL"} {
  error "moved_cell: spare_g00_inv0 is missing"
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 2 * $site}] $y
puts "moved_cell: [$inst getName] moved from $x to [expr {$x + 2 * $site}] at y $y"
write_def $::env(REHEARSAL_DEF)
