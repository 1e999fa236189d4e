# Each flow check must fail on a broken floorplan or constraint set
source [file join $::env(FLOW_DIR) setup.tcl]
source [file join $::env(FLOW_DIR) bumps.tcl]
set scratch [file join $::env(BUILD_DIR) check_tests]
file mkdir $scratch
read_db [file join $::env(BUILD_DIR) floorplan floorplan.odb]
set block [ord::get_db_block]
set passed 0
set failed 0

proc expect_failure {name script} {
  if {[catch {uplevel #0 $script} message]} {
    puts "PASS $name: $message"
    incr ::passed
  } else {
    puts "FAIL $name: the check did not stop the flow"
    incr ::failed
  }
}

proc move {inst x y} {
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

proc first_macro {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      return $inst
    }
  }
}

# Constraints: a port name that matches nothing, then an endpoint without a required time
set sdc [open [file join $::env(FLOW_DIR) sdc drumlin_rast.sdc]]
set text [string map {gray_ready gray_rdy} [read $sdc]]
close $sdc
set broken [open [file join $scratch drumlin_rast.sdc] w]
puts $broken $text
close $broken
file copy -force [file join $::env(FLOW_DIR) sdc func.sdc] [file join $scratch func.sdc]
expect_failure sdc_unmatched_port {read_sdc [file join $scratch func.sdc]}

set broken [open [file join $scratch drumlin_rast.sdc] w]
puts $broken [regsub -all -line {^set_output_delay .*\$gray_outputs$} [string map {gray_rdy gray_ready} $text] ""]
close $broken
read_sdc [file join $scratch func.sdc]
expect_failure unconstrained_endpoint {check_constraints}

# Macros: off the placement grid, overlapping, outside the core
set macro [first_macro]
lassign [$macro getLocation] x y
move $macro [expr {$x + 1}] $y
expect_failure macro_off_grid {check_macros}
move $macro $x $y
check_macros
set other [lindex [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""] 1]
lassign [$other getLocation] other_x other_y
move $other $x $y
expect_failure macro_overlap {check_macros}
move $other $other_x $other_y
move $macro [expr {$x - 54 * 10}] $y
expect_failure macro_outside_core {check_macros}
move $macro $x $y

# Supplies: one tap cell off its ground net
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    [$inst findITerm VSS] disconnect
    break
  }
}
expect_failure supply_pin_unconnected {check_supplies}

# Bumps: the VDD straps on M9 under the first pad removed
set dbu [$block getDbUnitsPerMicron]
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9" &&
        [$wire xMin] >= 17 * $dbu && [$wire xMax] <= 33 * $dbu} {
      odb::dbSBox_destroy $wire
    }
  }
}
expect_failure bump_straps {write_bump_sources [file join $scratch bumps.toml]}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
