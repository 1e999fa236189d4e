# Stage reports with propagated clocks: setup at the slow corner, hold at the fast one
proc report_corners {report} {
  report_design_area
  foreach {corner delay} {slow max fast min slow min} {
    set path [lindex [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack] 0]
    puts "timing $corner [expr {$delay eq "max" ? "setup" : "hold"}]: worst slack [sta::format_time [$path slack] 1] ps"
  }
  report_tns -max
  report_tns -min
  report_checks -corner slow -path_delay max -group_path_count 20 -format end > $report
  report_checks -corner slow -path_delay max -fields {slew cap input fanout} -digits 1 >> $report
  foreach group {clk ring_clk} {
    report_checks -corner slow -path_delay max -path_group $group -digits 1 >> $report
  }
  report_checks -corner fast -path_delay min -group_path_count 20 -format end >> $report
  report_checks -corner fast -path_delay min -fields {slew cap input fanout} -digits 1 >> $report
  report_clock_skew -setup -corner slow >> $report
  report_clock_skew -hold -corner fast >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# Buffers and delay cells from hold repair, counted in each channel between
# macros that stand side by side, and elsewhere
proc report_hold_cells {report} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [[$inst getBBox] xMin] $inst]
    }
  }
  set macros [lsort -integer -index 0 $macros]
  set channels {}
  foreach left $macros {
    set left_box [[lindex $left 1] getBBox]
    set nearest ""
    foreach right $macros {
      set right_box [[lindex $right 1] getBBox]
      if {[$right_box xMin] < [$left_box xMax] || [$right_box yMin] != [$left_box yMin]} {
        continue
      }
      if {$nearest eq "" || [$right_box xMin] < [[[lindex $nearest 1] getBBox] xMin]} {
        set nearest $right
      }
    }
    if {$nearest ne ""} {
      set right_box [[lindex $nearest 1] getBBox]
      lappend channels [list "[[lindex $left 1] getName] | [[lindex $nearest 1] getName]" \
        [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax]]
    }
  }
  set counts [dict create]
  set total 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    incr total
    set box [$inst getBBox]
    set region elsewhere
    foreach channel $channels {
      lassign $channel name x0 y0 x1 y1
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        set region $name
      }
    }
    dict incr counts $region
  }
  set file [open $report w]
  puts $file [format "%-70s %s" region "hold cells"]
  foreach channel $channels {
    set name [lindex $channel 0]
    puts $file [format "%-70s %d" $name [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]]
  }
  puts $file [format "%-70s %d" elsewhere [expr {[dict exists $counts elsewhere] ? [dict get $counts elsewhere] : 0}]]
  puts $file [format "%-70s %d" total $total]
  close $file
  puts "hold cells: $total, by region in $report"
}
