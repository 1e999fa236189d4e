# Scan chains ordered by clock leaf, once the clock tree is built
#
# The scan stage stitches by clock gate and location, before any tree
# exists. A hop between two flops on different leaves sees the clock paths
# that launch and capture do not share, and the 5% derate on those paths
# needs a hold cell on many such hops. Here each domain's flops are ordered
# along the built tree: a walk from the clock port through buffers,
# inverters and clock gates takes the flops of each leaf net together, in a
# nearest-neighbour path, and the branches below each net one after another,
# nearest first. The walk is cut into the domain's chains at equal lengths,
# so a hop leaves its leaf only where the walk passes from one leaf to the
# next, and then mostly to a sibling under the same net.
#
# Sourced by flow/cts.tcl, with the scan stage's chain list and the new
# list's path. Each chain keeps its ports, its clock and, to one flop, its
# length. SI pins are moved; flops and the clock tree are not. Buffers that
# the scan stage put on chain wires and that drive nothing afterwards are
# removed.

proc scan_order_is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return 1
  }
  set cell [get_lib_cells -quiet $master]
  if {$cell eq ""} {
    return 0
  }
  return [expr {[get_property [lindex $cell 0] is_buffer] || [get_property [lindex $cell 0] is_inverter]}]
}

proc scan_order_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest-neighbour path through items {name x y} from point, returning the
# names in order and the last point
proc scan_order_path {items point} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - [lindex $point 0]) + abs([lindex $item 2] - [lindex $point 1])}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 0]
    set point [lrange $item 1 2]
  }
  return [list $order $point]
}

# Flops in the chain lists below one clock net: its own flops first, then
# each branch below it, nearest branch first
proc scan_order_walk {net point members depth} {
  upvar $members chained
  if {$depth > 64} {
    error "scan_order: clock tree deeper than 64 levels at [$net getName]"
  }
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {[[$iterm getMTerm] getName] eq "CLK" && [dict exists $chained $name]} {
      lappend flops [list $name {*}[scan_order_centre $inst]]
    } elseif {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    } elseif {[scan_order_is_tree_cell $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend branches [list [$output getNet] {*}[scan_order_centre $inst]]
        }
      }
    }
  }
  lassign [scan_order_path $flops $point] order point
  # Branches in nearest order, each walked in full before the next
  while {[llength $branches]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach branch $branches {
      set distance [expr {abs([lindex $branch 1] - [lindex $point 0]) + abs([lindex $branch 2] - [lindex $point 1])}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set branch [lindex $branches $best]
    set branches [lreplace $branches $best $best]
    lassign [scan_order_walk [lindex $branch 0] [lrange $branch 1 2] chained [expr {$depth + 1}]] below point
    lappend order {*}$below
  }
  return [list $order $point]
}

proc scan_order_port_point {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_order_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Leaf nets of a chain list's hops, for the report: how many hops join two
# flops on one leaf net
proc scan_order_same_leaf {chains} {
  set block [ord::get_db_block]
  set same 0
  set hops 0
  foreach entry $chains {
    set previous ""
    foreach name [lindex $entry 2] {
      set net [[[$block findInst $name] findITerm CLK] getNet]
      if {$previous ne ""} {
        incr hops
        if {$net eq $previous} {
          incr same
        }
      }
      set previous $net
    }
  }
  return [list $same $hops]
}

proc scan_order {chain_list new_list} {
  set block [ord::get_db_block]

  # The scan stage's chains: index, clock and flops in shift order
  set file [open $chain_list]
  set chains [dict create]
  set clock_of [dict create]
  set chained [dict create]
  foreach line [split [read $file] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 4} {
      error "scan_order: cannot read '$line' in $chain_list"
    }
    lassign $line index position clock name
    dict lappend chains $index $name
    dict set clock_of $index $clock
    dict set chained $name $index
  }
  close $file
  if {[dict size $chains] == 0} {
    error "scan_order: no chain in $chain_list"
  }

  # The escaped instance names of the database
  set instance_of [dict create]
  foreach inst [$block getInsts] {
    dict set instance_of [string map {\\ {}} [$inst getName]] $inst
  }
  dict for {name index} $chained {
    if {![dict exists $instance_of $name]} {
      error "scan_order: $name of chain $index is not in the database"
    }
  }
  set old_chains {}
  dict for {index names} $chains {
    lappend old_chains [list $index [dict get $clock_of $index] [lmap name $names {[dict get $instance_of $name] getName}]]
  }
  lassign [scan_order_same_leaf $old_chains] same hops
  puts "scan_order: before, $same of $hops hops on one leaf net"

  # One walk per clock, cut into that clock's chains
  set clocks {}
  dict for {index clock} $clock_of {
    dict lappend clocks $clock $index
  }
  set new_chains {}
  dict for {clock indices} $clocks {
    set domain [dict create]
    foreach index $indices {
      foreach name [dict get $chains $index] {
        dict set domain $name $index
      }
    }
    set root [[$block findBTerm $clock] getNet]
    lassign [scan_order_walk $root [scan_order_port_point $clock] domain 0] order point
    if {[llength $order] != [dict size $domain] || [llength [lsort -unique $order]] != [llength $order]} {
      error "scan_order: the walk of $clock reached [llength $order] flops, the chains hold [dict size $domain]"
    }
    set count [llength $indices]
    set total [llength $order]
    set part 0
    foreach index [lsort -integer $indices] {
      set first [expr {$part * $total / $count}]
      set last [expr {($part + 1) * $total / $count - 1}]
      set chain [lrange $order $first $last]
      # Each chain starts at the end nearer its scan_in pin.
      set start [scan_order_port_point "scan_in\[$index\]"]
      set head [scan_order_centre [dict get $instance_of [lindex $chain 0]]]
      set tail [scan_order_centre [dict get $instance_of [lindex $chain end]]]
      if {abs([lindex $tail 0] - [lindex $start 0]) + abs([lindex $tail 1] - [lindex $start 1]) <
          abs([lindex $head 0] - [lindex $start 0]) + abs([lindex $head 1] - [lindex $start 1])} {
        set chain [lreverse $chain]
      }
      lappend new_chains [list $index $clock [lmap name $chain {[dict get $instance_of $name] getName}]]
      incr part
    }
  }

  # Stitching: every SI leaves its net, each net that loses its last load
  # behind a scan stage buffer loses that buffer, then SI takes the QN of
  # the flop before, and the first the buffered scan_in.
  set emptied {}
  foreach entry $new_chains {
    foreach name [lindex $entry 2] {
      set scan_in [[$block findInst $name] findITerm SI]
      set net [$scan_in getNet]
      $scan_in disconnect
      if {$net ne "NULL"} {
        lappend emptied $net
      }
    }
  }
  set removed 0
  foreach entry $new_chains {
    lassign $entry index clock chain
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set out_driver [scan_order_driver $out_net]
    if {$out_driver eq "NULL"} {
      error "scan_order: scan_out\[$index\] has no driver"
    }
    set out_input [[$out_driver getInst] findITerm A]
    set net [$out_input getNet]
    $out_input disconnect
    lappend emptied $net
  }
  while {[llength $emptied]} {
    set emptied [lassign $emptied net]
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
      continue
    }
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [string match scan_in_buffer_* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend emptied $input
    }
  }
  foreach entry $new_chains {
    lassign $entry index clock chain
    set previous [$block findNet "scan_in_buffered_$index"]
    if {$previous eq "NULL"} {
      error "scan_order: no net scan_in_buffered_$index"
    }
    foreach name $chain {
      set inst [$block findInst $name]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set out_driver [scan_order_driver [[$block findBTerm "scan_out\[$index\]"] getNet]]
    [[$out_driver getInst] findITerm A] connect $previous
    puts [format "scan_order: chain %d on %s, %d flops" $index $clock [llength $chain]]
  }
  lassign [scan_order_same_leaf $new_chains] same hops
  puts "scan_order: after, $same of $hops hops on one leaf net; $removed chain wire buffers removed"

  set file [open $new_list w]
  puts $file "# Generated by flow/scan_order.tcl (sourced by flow/cts.tcl) from the scan stage's list and"
  puts $file "# the built clock tree; do not edit."
  puts $file "# One flop per line in shift order: chain, position, clock and instance, named as"
  puts $file "# in the netlist without escapes. A flop holds the scan_in bit inverted once per"
  puts $file "# position (SDFH has only QN), and scan_out is the last flop's QN, so a chain of"
  puts $file "# odd length delivers its scan_in bit inverted."
  foreach entry $new_chains {
    lassign $entry index clock chain
    set position 0
    foreach name $chain {
      puts $file "$index $position $clock [string map {\\ {}} $name]"
      incr position
    }
  }
  close $file
}
