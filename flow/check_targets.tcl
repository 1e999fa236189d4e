# Floorplan, scan and layer targets of a placed or later database
source [file join [file dirname [file normalize [info script]]] target_checks.tcl]

set flow_dir [setting FLOW_DIR [file join $repository flow]]
set build_dir [setting BUILD_DIR [file join $repository build flow]]
set database [setting CHECK_DB ""]
if {$database eq ""} {
  error "check_targets: CHECK_DB must name the database"
}
set scan_database [setting SCAN_DB ""]

set checks {outline utilization bank_macros queue_macros keepouts pin_sides scan_flops signal_layers power_layers routing_setting}
if {$scan_database ne ""} {
  lappend checks scan_chains
}
set checks [setting CHECKS $checks]

# A database that cannot be opened fails every check that needs it.
set blocks {}
proc block_of {path} {
  if {![dict exists $::blocks $path]} {
    if {[catch {open_block $path} block]} {
      dict set ::blocks $path [list error $block]
    } else {
      dict set ::blocks $path [list block $block]
    }
  }
  lassign [dict get $::blocks $path] kind value
  if {$kind eq "error"} {
    error $value
  }
  return $value
}

set passed 0
set failed 0
foreach check $checks {
  switch -- $check {
    routing_setting {
      set script {check_routing_setting $flow_dir [file join $build_dir synth objects vars.tcl]}
    }
    scan_chains {
      set script {check_scan_chains [block_of $scan_database]}
    }
    default {
      set script "check_$check \[block_of \$database\]"
    }
  }
  if {$check eq "scan_chains" && $scan_database eq ""} {
    set status 1
    set result "no stitched database given (SCAN_DB)"
  } elseif {[info procs check_$check] eq ""} {
    set status 1
    set result "no such check"
  } else {
    set status [catch $script result]
  }
  if {$status} {
    puts "FAIL $check: $result"
    incr failed
  } else {
    puts "PASS $check: $result"
    incr passed
  }
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
