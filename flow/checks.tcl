# Checks that stop the flow

# Every endpoint has a clock and a required time, and every clocked port has its delay.
# The resets have no input delay on purpose: a set_max_delay bounds them.
proc check_constraints {} {
  set errors [sta::check_timing_cmd 0 1 1 1 1 1 1]
  foreach error $errors {
    puts "check_constraints: [lindex $error 0]"
    foreach object [lrange $error 1 end] {
      puts "  $object"
    }
  }
  if {[llength $errors]} {
    error "check_constraints: [llength $errors] problem(s) in the constraints"
  }
  puts "check_constraints: clean"
}

# Macros lie inside the core on the site grid and the manufacturing grid, and overlap nothing.
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set origin_x [lindex [$row getOrigin] 0]
  set origin_y [lindex [$row getOrigin] 1]
  set problems {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {$x % $grid || $y % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    if {($x - $origin_x) % $site_width || ($y - $origin_y) % $row_height} {
      lappend problems "$name is off the placement grid"
    }
    if {$x < [$core xMin] || $y < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {$x < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          $y < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend problems "$name overlaps $other"
      }
    }
    lappend boxes $name [list $x $y [$box xMax] [$box yMax]]
  }
  foreach problem $problems {
    puts "Error: $problem"
  }
  if {[llength $problems]} {
    error "check_macros: [llength $problems] illegal macro placement(s)"
  }
  puts "check_macros: [expr {[llength $boxes] / 2}] macros legal"
}

# Every supply pin is on a supply net, and each supply net forms one connected grid.
proc check_supplies {} {
  set block [ord::get_db_block]
  set missing 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr missing
        if {$missing <= 20} {
          puts "Error: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if {$missing} {
    error "check_supplies: $missing supply pin(s) unconnected"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[catch {check_power_grid -net [$net getName]} message]} {
      error "check_supplies: [$net getName] fails check_power_grid: $message"
    }
  }
  puts "check_supplies: clean"
}
