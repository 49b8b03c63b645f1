# mlsd_top scan chains, stitched by location after global placement

source flow/common/scan.tcl

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Clock port behind a clock pin, through buffers, inverters and clock gates.
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Order flops by walking from (x, y) to the nearest one not yet taken.
proc scan_nearest_walk {x y flops} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $flops $best] x y
    lappend order [lindex $flops $best]
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# tiles by number
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mlsd_tile"} {
    continue
  }
  set indices [regexp -all -inline {\d+} [$inst getName]]
  if {[llength $indices] == 2} {
    dict set tiles [expr {2 * [lindex $indices 0] + [lindex $indices 1]}] $inst
  } else {
    dict set tiles [lindex $indices 0] $inst
  }
  if {[scan_clock_port [$inst findITerm clk]] ne "clk"} {
    error "scan: [$inst getName] is not clocked by clk"
  }
}
set chain_count [dict size $tiles]
set row_count [expr {$chain_count / 2}]
if {$chain_count != 16} {
  error "scan: expected 16 tiles, found $chain_count"
}

# own flops by clock
set flops [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  # Spare flops stay off the chains, with SI tied.
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock [scan_clock_port [$inst findITerm CLK]]
  if {$clock ni {clk hclk}} {
    error "scan: [$inst getName] is clocked from '$clock'"
  }
  if {[[$inst findITerm SE] getNet] ne $scan_enable} {
    error "scan: SE of [$inst getName] is not on scan_en"
  }
  set box [$inst getBBox]
  dict lappend flops $clock \
    [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# synchronizer first stages, which must not end a chain
set first_stages {}
foreach sync {u_reset_sync u_enable_core.u_enable_sync u_enable_core.u_req_sync
              u_enable_fabric.u_ack_sync u_enable_fabric.u_running_sync} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string first "$sync.stage1" [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "scan: expected one first stage of $sync, found [llength $found]"
  }
  lappend first_stages {*}$found
}

# row bands, split at the middle of each channel
set bottoms {}
set tops {}
for {set row 0} {$row < $row_count} {incr row} {
  set box [[dict get $tiles [expr {2 * $row}]] getBBox]
  lappend bottoms [$box yMin]
  lappend tops [$box yMax]
}
set edges [list [lindex $bottoms 0]]
for {set row 0} {$row < $row_count - 1} {incr row} {
  lappend edges [expr {([lindex $tops $row] + [lindex $bottoms [expr {$row + 1}]]) / 2}]
}
lappend edges [lindex $tops end]

set south {}
set north {}
set beside {}
foreach flop [dict get $flops clk] {
  set y [lindex $flop 1]
  if {$y < [lindex $edges 0]} {
    lappend south $flop
  } elseif {$y >= [lindex $edges end]} {
    lappend north $flop
  } else {
    set row 0
    while {$y >= [lindex $edges [expr {$row + 1}]]} {
      incr row
    }
    dict lappend beside $row $flop
  }
}

# The spine stage beside each row is split by x, the west half following the
# west tile's chains and the east half the east tile's.
set own {}
for {set row 0} {$row < $row_count} {incr row} {
  set stage {}
  if {[dict exists $beside $row]} {
    set stage [lsort -integer -index 0 [dict get $beside $row]]
  }
  set half [expr {[llength $stage] / 2}]
  dict set own [expr {2 * $row}] [lrange $stage 0 [expr {$half - 1}]]
  dict set own [expr {2 * $row + 1}] [lrange $stage $half end]
}

# A chain keeps at most an equal share of the flops beside its row, less one
# for its end in the south, those nearest its tile's scan_out pin, and passes
# the rest to a pool.
set share [expr {int(ceil([llength [dict get $flops clk]] / double($chain_count)))}]
set pool {}
set pins {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [[[dict get $tiles $chain] findITerm "scan_out\[3\]"] getAvgXY] found x y
  dict set pins $chain [list $x $y]
  set ranked [lmap flop [dict get $own $chain] {
    list [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}] $flop
  }]
  set ranked [lmap entry [lsort -integer -index 0 $ranked] {lindex $entry 1}]
  dict set own $chain [lrange $ranked 0 [expr {$share - 2}]]
  lappend pool {*}[lrange $ranked [expr {$share - 1}] end]
}
set held {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  dict set held $chain [llength [dict get $own $chain]]
}

# The pool's north half goes to the northernmost chains that are short of
# their share, nearest flops first.
set middle [expr {([lindex $edges 0] + [lindex $edges end]) / 2}]
set north_pool [lsort -integer -index 1 [concat $north [lmap flop $pool {
  if {[lindex $flop 1] < $middle} continue
  set flop
}]]]
set south_pool [lsort -integer -decreasing -index 1 [concat $south [lmap flop $pool {
  if {[lindex $flop 1] >= $middle} continue
  set flop
}]]]
set north_part {}
set next 0
for {set chain [expr {$chain_count - 1}]} {$chain >= 0} {incr chain -1} {
  set count [expr {max(0, min($share - 1 - [dict get $held $chain], [llength $north_pool] - $next))}]
  dict set north_part $chain [lrange $north_pool $next [expr {$next + $count - 1}]]
  dict incr held $chain $count
  incr next $count
}
if {$next < [llength $north_pool]} {
  error "scan: [expr {[llength $north_pool] - $next}] flops north of the middle found no chain"
}

# Each of chains 0 to 15 starts on a flop of the south pool next to its
# scan_in pin, ahead of its tile. The tile's first scan flop sits up to 0.6 mm
# away and anywhere in the tile's clock spread, so without it the chain input
# would have no port register near the mean clock arrival. With it, the port
# path is short and the wire up the spine is a path between two registers.
# A head is clocked straight from the clock net, not behind the clock gate.
set heads {}
set free_south {}
set clock_net [[$block findBTerm clk] getNet]
foreach flop $south_pool {
  set inst [lindex $flop 2]
  if {$inst ni $first_stages && [[$inst findITerm CLK] getNet] eq $clock_net} {
    lappend free_south $flop
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![llength $free_south]} {
    error "scan: no south flop left to start chain $chain"
  }
  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set head [lindex [scan_nearest_walk $x $y $free_south] 0]
  dict set heads $chain [lindex $head 2]
  set free_south [lsearch -all -inline -not -exact $free_south $head]
  set south_pool [lsearch -all -inline -not -exact $south_pool $head]
  dict incr held $chain
}

# Every chain ends with a slice of the south pool, next to the scan_out pins.
# The long wire down the spine then ends on an SI pin, which functional mode
# does not time, rather than on a scan_out port, which it times at the core
# period. Each slice has at least one flop, and the rest go one at a time to
# the chain that holds the fewest.
if {[llength $south_pool] < $chain_count} {
  error "scan: [llength $south_pool] flops south of the middle for $chain_count chains"
}
set tail_size {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  dict set tail_size $chain 1
  dict incr held $chain
}
for {set index $chain_count} {$index < [llength $south_pool]} {incr index} {
  set best ""
  dict for {chain count} $held {
    if {$best eq "" || $count < [dict get $held $best]} {
      set best $chain
    }
  }
  dict incr tail_size $best
  dict incr held $best
}
set tail {}
set next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set count [dict get $tail_size $chain]
  dict set tail $chain [lrange $south_pool $next [expr {$next + $count - 1}]]
  incr next $count
}

# The source net feeds the first SI, each QN the next SI, and the last QN the
# scan_out port, whose tie cell is removed.
proc scan_join {chain source insts} {
  set block [ord::get_db_block]
  set previous $source
  foreach inst $insts {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[llength [$block getNets]]"]
      $qn connect $previous
    }
  }
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out_term getNet]
  $out_term disconnect
  if {$tied ne "NULL"} {
    scan_remove_constant $tied
  }
  $out_term connect $previous
}

# Move the last flop that is no synchronizer's first stage to the end.
proc scan_safe_end {insts first_stages} {
  set last [expr {[llength $insts] - 1}]
  while {$last >= 0 && [lindex $insts $last] in $first_stages} {
    incr last -1
  }
  if {$last < 0} {
    error "scan: a chain holds only synchronizer first stages"
  }
  return [concat [lreplace $insts $last $last] [list [lindex $insts $last]]]
}

# chains 0 to 15, each from its head flop through its tile's own four
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set tile [dict get $tiles $chain]
  set head [dict get $heads $chain]
  set tile_in [$tile findITerm "scan_in\[0\]"]
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$in_net eq "NULL" || [$tile_in getNet] ne $in_net} {
    error "scan: scan_in\[$chain\] does not drive [$tile getName]/scan_in\[0\]"
  }
  $tile_in disconnect
  [$head findITerm SI] disconnect
  [$head findITerm SI] connect $in_net
  set head_out [[$head findITerm QN] getNet]
  if {$head_out eq "NULL"} {
    set head_out [odb::dbNet_create $block "scan_head_${chain}"]
    [$head findITerm QN] connect $head_out
  }
  $tile_in connect $head_out
  set tile_out [$tile findITerm "scan_out\[3\]"]
  set source [$tile_out getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "tile_${chain}_scan_out"]
    $tile_out connect $source
  }
  lassign [dict get $pins $chain] x y
  set order {}
  set counts {}
  foreach part [list $own $north_part $tail] {
    set walk [scan_nearest_walk $x $y [dict get $part $chain]]
    if {[llength $walk]} {
      lassign [lindex $walk end] x y
    }
    lappend order {*}$walk
    lappend counts [llength $walk]
  }
  set insts [scan_safe_end [lmap flop $order {lindex $flop 2}] $first_stages]
  scan_join $chain $source $insts
  puts "scan: chain $chain runs from [$head getName] through tile $chain's four chains and\
    [llength $insts] more own flops ([lindex $counts 0] beside row [expr {$chain / 2}],\
    [lindex $counts 1] further north, [lindex $counts 2] south)"
}

# chain 16, the hclk flops
set in_term [$block findBTerm "scan_in\[$chain_count\]"]
set source [$in_term getNet]
if {$source eq "NULL"} {
  set source [odb::dbNet_create $block [$in_term getName]]
  $in_term connect $source
}
set box [$in_term getBBox]
set walk [scan_nearest_walk [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
  [dict get $flops hclk]]
set insts [scan_safe_end [lmap flop $walk {lindex $flop 2}] $first_stages]
scan_join $chain_count $source $insts
puts "scan: chain $chain_count holds the [llength $insts] hclk flops"
