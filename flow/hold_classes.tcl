# Hold buffers of a routed database by the kind of path they sit on
source [file join $::env(FLOW_DIR) setup_corners.tcl]

set database [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : ""}]
if {![file exists $database]} {
  error "hold_classes: no database at '$database'"
}
read_db $database
set ::clock_tree_built 1
source $::env(SET_RC_TCL)

# Extracted wires when a SPEF is given, placement estimates otherwise
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
if {$spef ne ""} {
  if {![file exists $spef]} {
    error "hold_classes: no SPEF at '$spef'"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}
# The SDC refers the port delays to the register nearest the mean clock
# arrival, which it picks from the wires that are loaded when it is read;
# sign-off reads it after the extracted wires.
read_sdc [file join $::env(FLOW_DIR) sdc func.sdc]

# Cell kinds
set kinds [dict create]
proc kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $::kinds $name]} {
    set cell [lindex [get_lib_cells -quiet $name] 0]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match ICG* $name]} {
      set kind gate
    } elseif {$cell eq ""} {
      set kind other
    } elseif {[get_property $cell is_buffer]} {
      set kind buffer
    } elseif {[get_property $cell is_inverter]} {
      set kind inverter
    } elseif {[regexp {^(SDF|DFF)} $name]} {
      set kind flop
    } else {
      set kind other
    }
    dict set ::kinds $name $kind
  }
  return [dict get $::kinds $name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Loads reached through buffers, each as {kind name}: port, macro, scan (an SI
# pin of a scan flop) or function
proc endpoints {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [kind $inst]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {$kind eq "buffer"} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } elseif {$kind eq "macro"} {
        lappend found [list macro $pin]
      } elseif {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list scan $pin]
      } else {
        lappend found [list function $pin]
      }
    }
  }
  return $found
}

# The source of a net through buffers and inverters: {port name},
# {flop inst}, {macro inst} or {other inst}, and the hold buffers on the way
proc source_of {net} {
  set holds {}
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $holds]
      }
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return [list other "" $holds]
    }
    set inst [$iterm getInst]
    set kind [kind $inst]
    if {$kind ni {buffer inverter}} {
      return [list [expr {$kind in {flop macro} ? $kind : "other"}] $inst $holds]
    }
    if {[string match hold* [$inst getName]]} {
      lappend holds $inst
    }
    set net [input_net $inst]
    if {$net eq "NULL"} {
      return [list other $inst $holds]
    }
  }
}

# Hold buffers by class
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set classes {scan port macro function}
set titles {scan "scan hop" port "port path" macro "macro input" function "register to register"}
foreach class $classes {
  dict set counts $class 0
  dict set areas $class 0.0
}
set mixed [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  if {[kind $inst] ne "buffer"} {
    error "hold_classes: [$inst getName] is a [[$inst getMaster] getName], not a buffer"
  }
  set out [output_net $inst]
  set in [input_net $inst]
  if {$out eq "NULL" || $in eq "NULL"} {
    error "hold_classes: [$inst getName] is not connected on both sides"
  }
  set found [lsort -unique [lmap end [endpoints $out] {lindex $end 0}]]
  if {[lindex [source_of $in] 0] eq "port"} {
    lappend found port
  }
  if {![llength $found]} {
    error "hold_classes: [$inst getName] reaches no load"
  }
  if {[llength $found] > 1} {
    dict incr mixed [join [lsort $found] +]
  }
  foreach class {port macro scan function} {
    if {$class in $found} {
      break
    }
  }
  set master [$inst getMaster]
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
  incr total
}

puts ""
puts [format "%-22s %10s %12s" class "hold cells" "area (um2)"]
set area 0.0
foreach class $classes {
  puts [format "%-22s %10d %12.2f" [dict get $titles $class] [dict get $counts $class] [dict get $areas $class]]
  set area [expr {$area + [dict get $areas $class]}]
}
puts [format "%-22s %10d %12.2f" total $total $area]
if {[dict size $mixed]} {
  puts "Cells of more than one class count in the first of port, macro, scan and register:"
  dict for {classes count} $mixed {
    puts [format "  %-20s %10d" $classes $count]
  }
}

# Clock leaf and gate of every flop
# The leaf is the net on CLK. The gate is the nearest ICG above it, or the
# clock port for a flop behind no gate.
set gate_of_net [dict create]
proc gate_of {net} {
  set start $net
  if {[dict exists $::gate_of_net $start]} {
    return [dict get $::gate_of_net $start]
  }
  set gate ""
  while {$gate eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set gate "port [$bterm getName]"
      }
    }
    if {$gate ne ""} {
      break
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      set gate none
      break
    }
    set inst [$iterm getInst]
    if {[kind $inst] eq "gate"} {
      set gate [$inst getName]
    } elseif {[kind $inst] in {buffer inverter}} {
      set net [input_net $inst]
      if {$net eq "NULL"} {
        set gate none
      }
    } else {
      set gate none
    }
  }
  dict set ::gate_of_net $start $gate
  return $gate
}

# Clock arrival at the fast corner, the mean of early and late, in ps
proc clock_arrival {inst} {
  set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/CLK"]
  if {$pin eq ""} {
    error "hold_classes: no CLK pin on [$inst getName]"
  }
  set times {}
  foreach side {min max} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\d+ fast \S+ \S+ \^ \(clock prop} [$path tag]]} {
        lappend found [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
    if {![llength $found]} {
      error "hold_classes: no propagated clock at the fast corner on [$inst getName]/CLK"
    }
    lappend times [tcl::mathfunc::$side {*}$found]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

# Scan hops: a flop's QN or Q to the next flop's SI
sta::worst_slack_cmd min
set hops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [source_of $net] kind launch holds
  if {$kind ne "flop"} {
    continue
  }
  set launch_leaf [[$launch findITerm CLK] getNet]
  set capture_leaf [[$inst findITerm CLK] getNet]
  if {$launch_leaf eq "NULL" || $capture_leaf eq "NULL"} {
    error "hold_classes: unclocked scan hop [$launch getName] to [$inst getName]"
  }
  set same_leaf [expr {$launch_leaf eq $capture_leaf}]
  set same_gate [expr {[gate_of $launch_leaf] eq [gate_of $capture_leaf]}]
  set difference ""
  if {[llength $holds]} {
    set difference [expr {[clock_arrival $launch] - [clock_arrival $inst]}]
  }
  lappend hops [list $same_leaf $same_gate [llength $holds] $difference]
}

proc hop_line {title hops} {
  set buffered [lsearch -all -inline -not -exact -index 2 $hops 0]
  set cells 0
  set differences {}
  foreach hop $buffered {
    incr cells [lindex $hop 2]
    lappend differences [lindex $hop 3]
  }
  if {[llength $differences]} {
    set mean [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]
    set range [format "%8.1f %8.1f %8.1f" $mean [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
  } else {
    set range [format "%8s %8s %8s" - - -]
  }
  puts [format "%-16s %7d %10d %10d %s" $title [llength $hops] [llength $buffered] $cells $range]
}

puts ""
puts "scan hops, clock arrival at FF of launch less capture for the hops with hold cells (ps)"
puts [format "%-16s %7s %10s %10s %8s %8s %8s" "" hops buffered "hold cells" mean min max]
hop_line "same leaf" [lsearch -all -inline -exact -index 0 $hops 1]
hop_line "other leaf" [lsearch -all -inline -exact -index 0 $hops 0]
hop_line "same gate" [lsearch -all -inline -exact -index 1 $hops 1]
hop_line "other gate" [lsearch -all -inline -exact -index 1 $hops 0]
hop_line "all" $hops
puts ""
puts "hold_classes: $total hold cells, [llength $hops] scan hops, $database[expr {$spef eq "" ? " (placement wire estimates)" : ", $spef"}]"
