# Hold buffers behind each tile input, found from the port through buffers by their repair name (hold*)
# usage: CHECK_DB=build/flow_tile/final.odb OUT=file openroad -no_init -no_splash -exit scripts/port_hold_buffers.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
set total 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![regexp {^(bc_|tbl_|rst_n|tile_id)} [$bterm getName]]} continue
  set count 0
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      if {[string match hold* [$inst getName]]} {
        incr count
      }
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  puts $out "[$bterm getName] $count"
  incr total $count
}
close $out
puts "port_hold_buffers: $total hold buffers behind the tile inputs"
