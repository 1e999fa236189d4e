# The chain list of the scan stage against the chains of a later database
# Each chain is followed from scan_in through buffers to one SI pin, and from
# each QN on to the next SI pin, until scan_out. An odd number of inverters on
# the way would break the polarity that the list states, so it counts as an
# error (the flag after a found name).
proc chain_sinks {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop [string map {\\ {}} [$inst getName]] $inverted]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets [list $output [expr {[string match INV* $master] ? !$inverted : $inverted}]]
        }
      }
    }
  }
  return $found
}

proc check_chain_list {path} {
  set block [ord::get_db_block]
  set file [open $path]
  set chains {}
  foreach line [split [read $file] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    lassign [split $line] index position clock name
    dict lappend chains $index $name
  }
  close $file

  # The list names instances as the netlist does, without escapes.
  set instances {}
  foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
  }

  set problems {}
  set flops 0
  dict for {index names} $chains {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set expected [concat [lmap name $names {list flop $name}] [list [list port "scan_out\[$index\]"]]]
    set position 0
    foreach want $expected {
      set sinks {}
      foreach sink [chain_sinks $net] {
        if {[lindex $sink 0] eq "flop" || [string match {scan_out\[*} [lindex $sink 1]]} {
          lappend sinks $sink
        }
      }
      if {[llength $sinks] != 1 || [lrange [lindex $sinks 0] 0 1] ne $want || [lindex $sinks 0 2]} {
        lappend problems "chain $index position $position: expected [lindex $want 1], found [join [lmap sink $sinks {join $sink { }}] {, }]"
        break
      }
      if {[lindex $want 0] eq "flop"} {
        set net [[[dict get $instances [lindex $want 1]] findITerm QN] getNet]
        incr flops
      }
      incr position
    }
  }
  if {[llength $problems]} {
    foreach problem [lrange $problems 0 9] {
      puts "Error: $problem"
    }
    error "check_chain_list: [llength $problems] chain(s) differ from $path"
  }
  puts "check_chain_list: [dict size $chains] chains, $flops flops as listed in $path"
}
