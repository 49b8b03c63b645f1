# Scan replacement and chain stitching on an ASAP7 netlist

# Swap every DFFHQN for the SDFH of the same drive and flavour. Both store
# QN = !D, so the function is kept with SE low. SE joins the scan enable net
# and SI is tied to the flop's own QN until the chains are stitched.
proc scan_replace_flops {scan_enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "scan_replace_flops: no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
    }
    # The scan flop has two more pins, so the instance is rebuilt under its own name.
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
  }

  # Anything sequential left is a flop without a scan twin.
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match SDFH* [$master getName]]
        && ![string match ICG* [$master getName]]} {
      error "scan_replace_flops: [$inst getName] ([$master getName]) has no scan version"
    }
  }
  return $swapped
}

# Stitch every scan flop into chains by location. The flops are cut into one
# horizontal band per chain, and each band is walked in strips of about
# strip_height, alternately east and west, starting from the strip nearest the
# middle of the block, where the scan pins are. A flop matching one of
# avoid_last never ends a chain.
proc scan_stitch_chains {chain_count in_port out_port avoid_last {strip_height 4.0}} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    # Spare flops stay off the chains, with SI tied.
    if {[string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set strip [ord::microns_to_dbu $strip_height]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
    set low [lindex $band 0 1]
    set high [lindex $band end 1]
    set strips [expr {max(2, 2 * int(round(($high - $low) / (2.0 * $strip))))}]
    set step [expr {($high - $low + 1) / double($strips)}]

    # strip index counted from the band's edge nearest the middle
    set below [expr {abs($high - $middle) < abs($low - $middle)}]
    set members {}
    foreach flop $band {
      set index [expr {min($strips - 1, int(([lindex $flop 1] - $low) / $step))}]
      if {$below} {
        set index [expr {$strips - 1 - $index}]
      }
      dict lappend members $index $flop
    }
    set order {}
    for {set index 0} {$index < $strips} {incr index} {
      if {![dict exists $members $index]} continue
      set walk [lsort -integer -index 0 [dict get $members $index]]
      if {$index % 2} {
        set walk [lreverse $walk]
      }
      foreach flop $walk {
        lappend order [lindex $flop 2]
      }
    }

    # keep a synchronizer's first stage off the end of the chain
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [scan_name_matches [[lindex $order $last] getName] $avoid_last]} {
      incr last -1
    }
    if {$last != [llength $order] - 1} {
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    }

    # scan_in -> SI ... QN -> SI ... QN -> scan_out
    set in_term [$block findBTerm "$in_port\[$chain\]"]
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$in_term getName]]
      $in_term connect $previous
    }
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set out_term [$block findBTerm "$out_port\[$chain\]"]
    set tied [$out_term getNet]
    $out_term disconnect
    scan_remove_constant $tied
    $out_term connect $previous
    puts "scan: chain $chain has [llength $order] flops"
  }
}

proc scan_name_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Remove the tie cell, and any buffer after it, that held a scan output low.
proc scan_remove_constant {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        return
      }
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} return
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $driver
      return
    }
    if {![string match BUF* $master]} {
      error "scan: a scan output is held by $master [$driver getName], not a tie cell"
    }
    set net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
  }
}

# Restitch the chains along the built clock tree, so that neighbours on a chain
# share a leaf net and a scan hop sees next to no skew. The tree is walked from
# clock_port depth first, each net's loads (flops, and the buffers and gates
# below it) taken nearest first, and the walk is cut into chain_count chains of
# equal length. Each chain keeps its port wiring, port buffers included, and
# buffers that served only the old hops are removed.
proc scan_restitch_by_clock {chain_count in_port out_port clock_port avoid_last} {
  set block [ord::get_db_block]

  # chain ends as stitched
  set heads {}
  set tails {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "$in_port\[$chain\]"] getNet]
    while 1 {
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          set next head
        } elseif {[string match BUF* $master]} {
          set next [[$inst findITerm Y] getNet]
        }
      }
      if {$next eq "head"} break
      if {$next eq ""} {
        error "scan_restitch_by_clock: $in_port\[$chain\] reaches no scan input"
      }
      set net $next
    }
    lappend heads $net

    set sink [$block findBTerm "$out_port\[$chain\]"]
    set net [$sink getNet]
    while 1 {
      set driver [scan_net_driver $net]
      if {$driver eq ""} {
        error "scan_restitch_by_clock: $out_port\[$chain\] has no driver"
      }
      set master [[$driver getMaster] getName]
      if {[string match SDFH* $master]} break
      if {![string match BUF* $master]} {
        error "scan_restitch_by_clock: $out_port\[$chain\] is driven by $master [$driver getName]"
      }
      set sink [$driver findITerm A]
      set net [$sink getNet]
    }
    lappend tails $sink
  }

  # free every scan input, then sweep the buffers that fed only scan inputs
  set flops {}
  set freed {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    lappend flops $inst
    set si [$inst findITerm SI]
    set net [$si getNet]
    $si disconnect
    if {$net ne "NULL" && [lsearch -exact $heads $net] < 0} {
      lappend freed $net
    }
  }
  set removed 0
  while {[llength $freed]} {
    set freed [lassign $freed net]
    if {[lsearch -exact $heads $net] >= 0 || [llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads} continue
    set driver [scan_net_driver $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} continue
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend freed $input
    }
  }

  # walk of the clock tree
  set ::scan_walk {}
  set port_box [[lindex [[$block findBTerm "$in_port\[0\]"] getBPins] 0] getBBox]
  set ::scan_walk_at [list [$port_box xMin] [$port_box yMin]]
  scan_walk_net [[$block findBTerm $clock_port] getNet]
  set order $::scan_walk
  if {[llength $order] != [llength $flops] || [llength [lsort -unique $order]] != [llength $flops]} {
    error "scan_restitch_by_clock: the clock tree reaches [llength [lsort -unique $order]] of [llength $flops] scan flops"
  }

  # cut, stitch and reconnect the ports
  set total [llength $order]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $order [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
    set last [expr {[llength $members] - 1}]
    while {$last > 0 && [scan_name_matches [[lindex $members $last] getName] $avoid_last]} {
      incr last -1
    }
    if {$last != [llength $members] - 1} {
      set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
    }
    set previous [lindex $heads $chain]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_hop_[$inst getName]"]
        $qn connect $previous
      }
    }
    set tail [lindex $tails $chain]
    $tail disconnect
    $tail connect $previous
    puts "scan: chain $chain has [llength $members] flops along the clock tree"
  }
  puts "scan: $removed buffers of the old chains removed"
  unset ::scan_walk ::scan_walk_at
}

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc scan_inst_at {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops below a clock net, and their middle, as {count x y}.
proc scan_subtree_middle {net} {
  if {[info exists ::scan_middle($net)]} {
    return $::scan_middle($net)
  }
  set count 0
  set x 0.0
  set y 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[[$iterm getMTerm] getName] ne "CLK" || [string match spare_* [$inst getName]]} continue
      lassign [scan_inst_at $inst] inst_x inst_y
      set part [list 1 $inst_x $inst_y]
    } elseif {[string match BUF* $master] || [string match ICG* $master]} {
      set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
      set part [scan_subtree_middle [[$inst findITerm $output] getNet]]
    } else {
      continue
    }
    lassign $part part_count part_x part_y
    set x [expr {$x + $part_count * $part_x}]
    set y [expr {$y + $part_count * $part_y}]
    incr count $part_count
  }
  if {$count} {
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
  }
  set ::scan_middle($net) [list $count $x $y]
  return $::scan_middle($net)
}

# Depth-first walk of one clock net: its flops and the subtrees below it, each
# time the nearest to where the walk stands.
proc scan_walk_net {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      # Spare flops are sinks of the tree but stay off the chains.
      if {[[$iterm getMTerm] getName] eq "CLK" && ![string match spare_* [$inst getName]]} {
        lappend items [list flop $inst {*}[scan_inst_at $inst]]
      }
    } elseif {[string match BUF* $master] || [string match ICG* $master]} {
      set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
      set child [[$inst findITerm $output] getNet]
      lassign [scan_subtree_middle $child] count x y
      if {$count} {
        lappend items [list net $child $x $y]
      }
    }
  }
  while {[llength $items]} {
    lassign $::scan_walk_at at_x at_y
    set best 0
    set best_distance Inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 2] - $at_x) + abs([lindex $item 3] - $at_y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] kind object
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend ::scan_walk $object
      set ::scan_walk_at [scan_inst_at $object]
    } else {
      scan_walk_net $object
    }
  }
}
