# Timing ECO on a routed database with extracted parasitics
#
# ECO_FROM is the routed database and ECO_SPEF its extraction; the stage writes
# ECO_OUT/eco.odb. Every cell of ECO_FROM is a start cell, except those whose
# names begin with ECO_NEW_PREFIX (the patch's own cells, which may be sized).
# The repair adds new cells only: start cells are locked and don't-touch, and
# the stage fails when one of them changes master or place. Fillers are taken
# out first; the final stage fills again.
# ECO_TRIAL_BUFFERS = N puts one hold buffer in front of each of the N
# endpoints with the least hold slack at the fast corner, and routes them:
# the router's trial on a small repair of a database that needs none.
source [file join $::env(FLOW_DIR) setup_corners.tcl]
source [file join $::env(FLOW_DIR) report_corners.tcl]
set out $::env(ECO_OUT)
set new_prefix [expr {[info exists ::env(ECO_NEW_PREFIX)] ? $::env(ECO_NEW_PREFIX) : ""}]
set trial_buffers [expr {[info exists ::env(ECO_TRIAL_BUFFERS)] ? $::env(ECO_TRIAL_BUFFERS) : 0}]

read_db $::env(ECO_FROM)
set ::clock_tree_built 1
set_dont_use [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_R]
source $::env(SET_RC_TCL)
set_routing_layers -signal M2-M7 -clock M2-M7
source [file join $::env(FLOW_DIR) route_layers.tcl]

set block [ord::get_db_block]
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
if {$fillers > 0} {
  remove_fillers
  puts "eco: $fillers fillers removed"
}

# Start cells: master and place before the repair; locked and don't-touch
array set start {}
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$new_prefix ne "" && [string match "${new_prefix}*" $name]} {
    incr new_cells
    continue
  }
  set start($name) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  set start_status($name) [$inst getPlacementStatus]
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [array size start] start cells locked and don't-touch, $new_cells cells of the patch free"
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}

# Parasitics from the routed database, extracted in a session of their own
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
# The SDC refers the port delays to the register nearest the mean clock
# arrival, which it picks from the wires that are loaded when it is read;
# sign-off reads it after the extracted wires. Read before them, the port
# delays at FF were 24 ps later than sign-off's in the second closure pass.
read_sdc [file join $::env(FLOW_DIR) sdc func.sdc]

# The routed database passes unchanged when it meets setup and hold at both
# corners and every slew and capacitance limit; a detailed route of the
# whole block would otherwise follow a repair it does not need.
proc worst_slack {kind} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "eco: no $kind paths to judge"
  }
  return $worst
}
set setup_worst [worst_slack max]
set hold_worst [worst_slack min]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts [format "eco: routed database setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
  $setup_worst $hold_worst $slew_misses $cap_misses]
# Start cells back to their usual state, after a check that none changed
proc release_start_cells {} {
  upvar #0 start start start_status start_status block block
  set changed 0
  foreach name [array names start] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "eco: start cell $name was removed"
      incr changed
      continue
    }
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {$now ne $start($name)} {
      puts "eco: start cell $name changed from $start($name) to $now"
      incr changed
    }
    $inst setDoNotTouch 0
    $inst setPlacementStatus $start_status($name)
  }
  if {$changed > 0} {
    error "eco: $changed start cells changed master or place"
  }
}

if {$trial_buffers == 0 && $setup_worst >= 0 && $hold_worst >= 0 && $slew_misses == 0 && $cap_misses == 0} {
  puts "eco: nothing to repair, the routed database passes unchanged"
  release_start_cells
  write_db [file join $out eco.odb]
  exit
}

# The global router takes every net that changes from here on, new nets too.
global_route -start_incremental

# Repair
# Slew, capacitance and setup by sizing the patch's cells, and hold by chains
# of new buffers below. The resizer's buffering moves loads, and on a
# don't-touch start cell the database refuses that (ODB-0370, seen when the
# first routed patch missed setup), so setup repair only sizes.
if {$trial_buffers == 0} {
  if {$slew_misses > 0 || $cap_misses > 0} {
    repair_design
  }
  if {$setup_worst < 0} {
    repair_timing -setup -setup_margin 2 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose
  }
}

# Hold
# As at global route (reason there): a pin under the margin gets a
# chain of BUFx2 right in front of it, one for each 10 ps that it lacks,
# where its setup slack at SS covers 30 ps for each buffer and 20 ps more.
set hold_margin 4.0
set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set chain_index 0
# A later find_timing_paths frees the path ends of an earlier one, so the
# endpoints are read out first.
set ends {}
if {$trial_buffers > 0} {
  foreach path_end [find_timing_paths -path_delay min -group_path_count $trial_buffers -endpoint_path_count 1] {
    lappend ends [list [get_property $path_end endpoint] [get_property $path_end slack]]
  }
  # One list for each clock: the least slack of all
  set ends [lrange [lsort -real -index 1 $ends] 0 [expr {$trial_buffers - 1}]]
} else {
  foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin] {
    lappend ends [list [get_property $path_end endpoint] [get_property $path_end slack]]
  }
}
foreach end $ends {
  lassign $end pin slack
  set count [expr {$trial_buffers > 0 ? 1 : int(ceil(($hold_margin - $slack) / 10.0))}]
  set setup_end [lindex [find_timing_paths -to $pin -path_delay max] 0]
  if {$setup_end eq "" || [get_property $setup_end slack] < 30.0 * $count + 20.0} {
    puts [format "eco: %s at %.1f ps lacks the setup slack for %d hold buffers" [get_full_name $pin] $slack $count]
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set net [$iterm getNet]
  # The endpoint's cell keeps its master and place; only its pin moves to
  # the new net, which the database refuses on a don't-touch cell.
  set load_inst [$iterm getInst]
  set load_dont_touch [$load_inst isDoNotTouch]
  $load_inst setDoNotTouch 0
  $iterm disconnect
  for {set step 0} {$step < $count} {incr step} {
    set buffer [odb::dbInst_create $block $hold_buffer "${new_prefix}hold_eco_${chain_index}_$step"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${new_prefix}hold_eco_net_${chain_index}_$step"]
    [$buffer findITerm Y] connect $net
  }
  $iterm connect $net
  $load_inst setDoNotTouch $load_dont_touch
  puts [format "eco: %s at %.1f ps gets %d hold buffers" [get_full_name $pin] $slack $count]
  incr chain_index
}

# Only new cells move in legalization: start cells are locked. The nets of
# cells added or sized here are routed again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || $before($name) ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
detailed_placement
puts "eco: [llength $changed] new cells"

if {[llength $changed] == 0} {
  puts "eco: nothing to repair, the routed database passes unchanged"
  release_start_cells
  write_db [file join $out eco.odb]
  exit
}

# Wires of every net on a new or resized cell are routed again.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file [file join $out congestion.rpt]
puts "eco: [llength $touched] nets routed again"

source [file join $::env(FLOW_DIR) eco_route.tcl]
route_eco $out eco

release_start_cells
global_connect
check_supplies
write_db [file join $out eco.odb]
