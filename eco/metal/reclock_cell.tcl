# A bad input for the clock-network check: a level with one register's clock pin moved to
# the clock net of another register
# usage: METAL_DB=in.odb METAL_OUT_DB=out.odb METAL_CELL=name METAL_CLOCK_FROM=name openroad -exit reclock_cell.tcl

read_db $::env(METAL_DB)
set block [ord::get_db_block]
set cell [$block findInst $::env(METAL_CELL)]
set other [$block findInst $::env(METAL_CLOCK_FROM)]
if {$cell eq "NULL" || $other eq "NULL"} {
  error "reclock_cell: $::env(METAL_CELL) or $::env(METAL_CLOCK_FROM) is missing"
}
set clock_pin [$cell findITerm CLK]
set clock_net [[$other findITerm CLK] getNet]
if {$clock_net eq [$clock_pin getNet]} {
  error "reclock_cell: both registers share [$clock_net getName]"
}
puts "reclock_cell: [$cell getName]/CLK moved from [[$clock_pin getNet] getName] to [$clock_net getName]"
$clock_pin disconnect
$clock_pin connect $clock_net
write_db $::env(METAL_OUT_DB)
