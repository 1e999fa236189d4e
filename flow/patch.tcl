# Netlist patch on a routed database, from a plan of new cells and moved pins
source [file join $::env(FLOW_DIR) setup_corners.tcl]
source [file join $::env(FLOW_DIR) report_corners.tcl]
set out $::env(PATCH_OUT)

read_db $::env(PATCH_FROM)
set ::clock_tree_built 1
set_dont_use [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_R]
source $::env(SET_RC_TCL)
set_routing_layers -signal M2-M7 -clock M2-M7
source [file join $::env(FLOW_DIR) route_layers.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# Fillers out; the final stage fills again
remove_fillers

# Start cells locked
array set start {}
foreach inst [$block getInsts] {
  set start([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "patch: [array size start] start cells locked"

# Netlist change
# The plan names nets and cells as the netlist does, without escapes. The
# database keeps escaped identifiers with their brackets escaped, and bus
# bits of the ports without.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc patch_net {name} {
  global block
  odb::dbNet_create $block $name
}

proc find_net {name} {
  global block
  foreach form [list [escaped $name] $name] {
    set net [$block findNet $form]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "patch: no net $name"
}

proc find_inst {name} {
  global block
  foreach form [list [escaped $name] $name] {
    set inst [$block findInst $form]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "patch: no cell $name"
}

set new_cells {}
proc patch_cell {name master x y connections} {
  global block db new_cells
  set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect [find_net $net]
  }
  lappend new_cells $inst
}

set moved_nets {}
proc patch_move {name pin net} {
  global moved_nets
  set iterm [[find_inst $name] findITerm $pin]
  lappend moved_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net $net]
}

global_route -start_incremental
source $::env(PATCH_PLAN)
puts "patch: [llength $new_cells] cells added, [llength $moved_nets] pins moved"

# New cells into free sites beside their logic
detailed_placement
check_placement -verbose
global_connect

# Every start cell keeps its master and place.
proc check_start_cells {} {
  global start block
  set changed 0
  foreach name [array names start] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "patch: start cell $name was removed"
      incr changed
      continue
    }
    lassign $start($name) master location orient status
    if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne [list $master $location $orient]} {
      puts "patch: start cell $name changed"
      incr changed
    }
    $inst setPlacementStatus $status
  }
  if {$changed > 0} {
    error "patch: $changed start cells changed master or place"
  }
}
check_start_cells

# Hold on the new paths
# The 1.0 extraction gives the start nets; the new nets have no parasitics
# yet, which errs early, so a hold miss here is not smaller than after routing.
# Each endpoint on a new net under the margin gets a chain of BUFx2 in front
# of it, one for each 10 ps that it lacks, where setup at SS allows.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PATCH_SPEF)
}
read_sdc [file join $::env(FLOW_DIR) sdc func.sdc]
set hold_margin 10.0
set hold_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set ends {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
        lappend ends $load
      }
    }
  }
}
foreach inst $new_cells {
  if {[[$inst getMaster] isSequential]} {
    foreach pin {D SI} {
      lappend ends [$inst findITerm $pin]
    }
  }
}
set chain_index 0
foreach iterm [lsort -unique $ends] {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set path_end [lindex [find_timing_paths -to $pin -path_delay min] 0]
  if {$path_end eq ""} {
    continue
  }
  set slack [get_property $path_end slack]
  if {$slack >= $hold_margin} {
    continue
  }
  set count [expr {int(ceil(($hold_margin - $slack) / 10.0))}]
  set setup_end [lindex [find_timing_paths -to $pin -path_delay max] 0]
  if {$setup_end eq "" || [get_property $setup_end slack] < 30.0 * $count + 20.0} {
    puts [format "patch: %s at %.1f ps lacks the setup slack for %d hold buffers" [get_full_name $pin] $slack $count]
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set net [$iterm getNet]
  $iterm disconnect
  for {set step 0} {$step < $count} {incr step} {
    set buffer [odb::dbInst_create $block $hold_buffer "wrap_eco_hold_${chain_index}_$step"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "wrap_eco_hold_net_${chain_index}_$step"]
    [$buffer findITerm Y] connect $net
    lappend new_cells $buffer
  }
  $iterm connect $net
  puts [format "patch: %s at %.1f ps gets %d hold buffers" [get_full_name $pin] $slack $count]
  incr chain_index
}
if {$chain_index > 0} {
  foreach name [array names start] {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  check_start_cells
  global_connect
}

# Changed nets routed again
set touched $moved_nets
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file [file join $out congestion.rpt]
puts "patch: [llength $new_cells] new cells, [llength $touched] nets routed again"

source [file join $::env(FLOW_DIR) eco_route.tcl]
route_eco $out patch
check_start_cells
global_connect
check_supplies
write_db [file join $out patch.odb]
