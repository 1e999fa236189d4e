# Timing ECO on the routed database with extracted parasitics
source [file join $::env(FLOW_DIR) setup_corners.tcl]
source [file join $::env(FLOW_DIR) report_corners.tcl]
set out [file join $::env(BUILD_DIR) eco]

read_db [file join $::env(BUILD_DIR) route route.odb]
set ::clock_tree_built 1
set_dont_use [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_R]
source $::env(SET_RC_TCL)
set_routing_layers -signal M2-M7 -clock M4-M7
source [file join $::env(FLOW_DIR) route_layers.tcl]

# Parasitics from the routed database, extracted in a session of their own
foreach corner {slow fast} {
  read_spef -corner $corner [file join $out route.spef]
}
# The SDC refers the port delays to the register nearest the mean clock
# arrival, which it picks from the wires that are loaded when it is read;
# sign-off reads it after the extracted wires. Read before them, the port
# delays at FF were 24 ps later than sign-off's in the second closure pass.
read_sdc [file join $::env(FLOW_DIR) sdc func.sdc]

# Cells before any change
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Leaf trim on the extracted wires (flow/clock_trim.tcl), where a bank's or
# the ring's registers lie over 17 ps apart at FF (earliest arrivals), 3 ps
# under the bound of doc/plan.rst on the mean of early and late. Resized
# leaf drivers are legalized and their nets routed again below.
source [file join $::env(FLOW_DIR) clock_trim.tcl]
set trim_budget 17.0
set trimmed [trim_clocks]
# Then the descent trim (flow/clock_descent.tcl), which may also size the
# buffer that feeds a group of leaves, down to 16 ps at FF on the earliest
# arrivals, 16.8 ps on the bound's measure, which leaves room for the
# changes that the new routes of the resized cells bring.
source [file join $::env(FLOW_DIR) clock_descent.tcl]
set descent_target 16.0
incr trimmed [descent_clocks]

# The routed database passes unchanged when it meets setup and hold at both
# corners and every slew and capacitance limit and needs no trim; a
# detailed route of the whole block would otherwise follow a repair it does
# not need.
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
# Scan enables as in shift mode (flow/scan_enable_hold.tcl)
source [file join $::env(FLOW_DIR) scan_enable_hold.tcl]
set scan_enable_short [llength [scan_enable_hold_ends 4.0]]
puts [format "eco: routed database setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses, %d scan enable pins under 4 ps of hold" \
  $setup_worst $hold_worst $slew_misses $cap_misses $scan_enable_short]
if {$setup_worst >= 0 && $hold_worst >= 0 && $slew_misses == 0 && $cap_misses == 0 && $scan_enable_short == 0 && $trimmed == 0} {
  puts "eco: nothing to repair, the routed database passes unchanged"
  write_db [file join $out eco.odb]
  exit
}


# Repair
# Hold first, with a margin for the step from this extraction to sign-off's;
# setup then keeps its own margin.
if {$slew_misses > 0 || $cap_misses > 0} {
  repair_design
}
repair_timing -hold -hold_margin 4 -max_iterations 200 -verbose
repair_timing -setup -setup_margin 2 -verbose
scan_enable_hold_chains 4.0 scan_enable_eco

# Endpoints the repair leaves
# As at global route (reason there): a pin still under the margin gets a
# chain of BUFx2 right in front of it, one for each 10 ps that it lacks,
# where its setup slack at SS covers 30 ps for each buffer and 20 ps more.
set hold_margin 4.0
set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set chain_index 0
# A later find_timing_paths frees the path ends of an earlier one, so the
# endpoints are read out first.
set ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin] {
  lappend ends [list [get_property $path_end endpoint] [get_property $path_end slack]]
}
foreach end $ends {
  lassign $end pin slack
  set count [expr {int(ceil(($hold_margin - $slack) / 10.0))}]
  set setup_end [lindex [find_timing_paths -to $pin -path_delay max] 0]
  if {$setup_end eq "" || [get_property $setup_end slack] < 30.0 * $count + 20.0} {
    puts [format "eco: %s at %.1f ps lacks the setup slack for %d hold buffers" [get_full_name $pin] $slack $count]
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set net [$iterm getNet]
  $iterm disconnect
  for {set step 0} {$step < $count} {incr step} {
    set buffer [odb::dbInst_create $block $hold_buffer "hold_eco_${chain_index}_$step"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "hold_eco_net_${chain_index}_$step"]
    [$buffer findITerm Y] connect $net
  }
  $iterm connect $net
  puts [format "eco: %s at %.1f ps gets %d hold buffers" [get_full_name $pin] $slack $count]
  incr chain_index
}

# Only new and resized cells move in legalization.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: [llength $changed] cells added or resized"

if {[llength $changed] == 0} {
  puts "eco: nothing to repair, the routed database passes unchanged"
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
global_route -start_incremental
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  } else {
    # A net made before the window (a hold buffer's or a scan enable
    # chain's output) has no wire to destroy, and global route gives a guide
    # only to a net that is made inside the window: in the second pass of
    # release 2.0 the two scan enable chains' nets got none and stayed
    # unrouted, and moving one pin off and back did not mark them either (a
    # trial on the routed database: no guide, against six when the net was
    # made again). Such a net is made again here, with its name, type, pins
    # and port (the hold repair buffers an input port on a new net).
    set name [$net getName]
    set type [$net getSigType]
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    foreach bterm $bterms {
      $bterm disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    foreach iterm $iterms {
      $iterm connect $net
    }
    foreach bterm $bterms {
      $bterm connect $net
    }
  }
}
global_route -end_incremental -congestion_report_file [file join $out congestion.rpt]
puts "eco: [llength $touched] nets routed again"

# Non-default rules off
# Loaded from the routed database, the tree's root nets with their double
# spacing rule read as spacing violations against the rails at their drivers'
# pins: in the third closure pass the router found 92 all over the die, every
# one on such a net, and 90 were left after two iterations. Their wires stay
# as routed, and the router checks them by the default rules.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# The router can stop with DRT-1231, a pin without an access point, on a net
# beside the repair that was not touched (in the third closure pass the scan
# enable pin of a register next to the new buffers, in the third iteration).
# That net's wires are then routed again as well, and the router runs again
# from the start, three times at most.
# Each iteration passes over the whole die (about 20 minutes here), so the
# router gets eight.
# Vias onto cell pins land inside the pins' M1 shapes, as in the detailed
# route stage (flow/route.tcl, with the same exception at cell edges).
proc route_changed {out} {
  detailed_route -output_drc [file join $out drc.rpt] -via_in_pin_bottom_layer M1 \
    -via_in_pin_top_layer M1 -droute_end_iter 8 -verbose 1
}
set route_log [file join $out eco_route.log]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {tee -file $route_log [list route_changed $out]} message]} {
    break
  }
  set channel [open $route_log]
  set text [read $channel]
  close $channel
  if {$attempt >= 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name]} {
    error "eco: detailed route stopped: $message"
  }
  # The router prints the database's name, in which brackets carry escapes.
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} [string range $pin_name 0 [expr {$slash - 1}]]]]
  }
  if {$inst eq "NULL"} {
    error "eco: detailed route stopped on $pin_name, whose cell is not in the database"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  set net [$iterm getNet]
  puts "eco: $pin_name has no access point, the wires of [$net getName] are routed again"
  global_route -start_incremental
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  global_route -end_incremental -congestion_report_file [file join $out congestion.rpt]
}
if {![design_is_routed]} {
  # Run again verbose, which names each net that is not fully routed.
  design_is_routed -verbose
  error "eco: the design has unrouted nets (listed above)"
}
set channel [open [file join $out drc.rpt]]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$violations > 0} {
  error "eco: the router left $violations violations (drc.rpt)"
}
puts "eco: routed with 0 violations"
global_connect
check_supplies
write_db [file join $out eco.odb]
