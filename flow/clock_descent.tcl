# Descent trim of the bank and ring clocks, on extracted wires
# The leaf trim (flow/clock_trim.tcl) sizes each leaf driver alone, and
# moves a leaf by about 10 ps at most. In the second 2.0 pass bank 3 stayed
# 21.7 ps apart at FF because a group of leaves behind one pad chain came
# 15 ps after the bank's median, and leaves already on the slowest size
# came first. Here the driver of a leaf and the buffer that feeds it, where
# that buffer feeds only leaves of the same region, may take any buffer
# size. Each step takes the registers within descent_band of the region's
# earliest or latest arrival, times every size of the cells above them with
# the other cells as they stand, and keeps the one change that narrows the
# region most. When none narrows it by descent_step, a change that does not
# widen it and leaves fewer registers within the two bands is kept instead,
# so that a group of leaves of several feeds at one end is moved a leaf or
# a feed at a time. In the repair pass of 2.0 bank 3 stopped at 19.0 ps on
# its first step without that: about ten leaves of three feeds lay within
# 1 ps of its earliest arrival. The descent stops when the region is within
# descent_target, when no change does either, or after descent_steps
# changes.
#
# Needs: the database, extracted wires at both corners, the func SDC loaded
# and flow/clock_trim.tcl sourced (trim_leaves, trim_span, trim_slew_ok,
# trim_slew). Extracted wires stay on a net when its driver is resized; the
# estimate of placement wires does not, so this is no use before routing.

# Register spread at FF on the earliest arrivals that the descent aims for.
# The bound of doc/plan.rst is 20 ps on the mean of early and late
# arrivals; with the SDC's derates of 0.95 and 1.05 on every cell and wire
# of the tree, that mean is the early arrival over 0.95, so 18 ps early is
# 18.9 ps on the bound's measure.
set descent_target 18.0
set descent_step 0.2
set descent_steps 60
set descent_band 1.0
# BUFx2 and BUFx3 are tried too: a leaf of two registers, or a feed of one
# or two leaves, can take them under the slew limit, which is checked at
# each size.
set descent_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Cells that the descent may size in a region: each leaf driver, and the
# buffer above it when every sink of that buffer is a leaf driver of the
# region. Returns a dict of cell name to the clock pins below it, and a
# dict of clock pin to the cells above it.
proc descent_cells {leaves} {
  set block [ord::get_db_block]
  set below [dict create]
  set above [dict create]
  dict for {driver pins} $leaves {
    dict set below $driver $pins
    foreach pin $pins {
      dict lappend above [get_full_name $pin] $driver
    }
  }
  set feeds [dict create]
  dict for {driver pins} $leaves {
    set feed [[[$block findInst $driver] findITerm A] getNet]
    set feed_driver [$feed getFirstOutput]
    if {$feed_driver eq "NULL"} {
      continue
    }
    set feed_inst [$feed_driver getInst]
    if {![string match BUF* [[$feed_inst getMaster] getName]]} {
      continue
    }
    set only_leaves 1
    set feed_pins {}
    foreach sink [$feed getITerms] {
      set sink_inst [$sink getInst]
      if {$sink_inst eq $feed_inst || [string match clkload* [$sink_inst getName]]} {
        continue
      }
      if {![dict exists $leaves [$sink_inst getName]]} {
        set only_leaves 0
        break
      }
      lappend feed_pins {*}[dict get $leaves [$sink_inst getName]]
    }
    if {$only_leaves && ![dict exists $feeds [$feed_inst getName]]} {
      dict set feeds [$feed_inst getName] $feed_pins
    }
  }
  dict for {feed pins} $feeds {
    dict set below $feed $pins
    foreach pin $pins {
      dict lappend above [get_full_name $pin] $feed
    }
  }
  return [list $below $above [dict size $feeds]]
}

# Slew at the clock pins below a cell and at its own sinks, at SS
proc descent_slew_ok {inst pins} {
  global trim_slew
  if {![trim_slew_ok $pins $trim_slew]} {
    return 0
  }
  foreach sink [[[$inst findITerm Y] getNet] getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    set pin [sta::find_pin "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
    if {$pin eq "NULL" || [get_property $pin slew_max] > $trim_slew} {
      return 0
    }
  }
  return 1
}

# Spread, the number of registers within descent_band of either end, and
# the two ends
proc descent_state {pins} {
  global descent_band
  set times [lmap pin $pins {trim_arrival $pin}]
  set early [tcl::mathfunc::min {*}$times]
  set late [tcl::mathfunc::max {*}$times]
  set crowd 0
  foreach time $times {
    if {$time <= $early + $descent_band || $time >= $late - $descent_band} {
      incr crowd
    }
  }
  return [list [expr {$late - $early}] $crowd $early $late]
}

proc descent_ends {pins early late} {
  global descent_band
  set ends {}
  foreach pin $pins {
    set time [trim_arrival $pin]
    if {$time <= $early + $descent_band || $time >= $late - $descent_band} {
      lappend ends $pin
    }
  }
  return $ends
}

# Trims one region; returns the number of cells resized.
proc descent_region {label prefix clock} {
  global descent_target descent_step descent_steps descent_sizes
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [trim_leaves $prefix $clock] leaves fixed
  set all [concat {*}[dict values $leaves] $fixed]
  if {![llength $all]} {
    error "clock_descent: no $clock registers in $prefix"
  }
  lassign [descent_cells $leaves] below above feed_count
  set original [dict create]
  dict for {cell pins} $below {
    dict set original $cell [[[$block findInst $cell] getMaster] getName]
  }
  lassign [descent_state $all] spread crowd start_early start_late
  for {set step 0} {$step < $descent_steps && $spread > $descent_target} {incr step} {
    lassign [descent_state $all] spread crowd early late
    set candidates {}
    foreach pin [descent_ends $all $early $late] {
      set name [get_full_name $pin]
      if {[dict exists $above $name]} {
        foreach cell [dict get $above $name] {
          if {$cell ni $candidates} {
            lappend candidates $cell
          }
        }
      }
    }

    # narrowing first, then thinning an end without widening
    set best_spread [expr {$spread - $descent_step}]
    set best ""
    set thin_crowd $crowd
    set thin ""
    foreach cell $candidates {
      set inst [$block findInst $cell]
      set current [[$inst getMaster] getName]
      foreach size $descent_sizes {
        if {$size eq $current} {
          continue
        }
        $inst swapMaster [$db findMaster $size]
        lassign [descent_state $all] new_spread new_crowd
        if {$new_spread < $best_spread && [descent_slew_ok $inst [dict get $below $cell]]} {
          set best_spread $new_spread
          set best [list $cell $current $size]
        } elseif {$best eq "" && $new_spread <= $spread && $new_crowd < $thin_crowd \
            && [descent_slew_ok $inst [dict get $below $cell]]} {
          set thin_crowd $new_crowd
          set thin [list $cell $current $size]
        }
      }
      $inst swapMaster [$db findMaster $current]
    }
    if {$best eq ""} {
      set best $thin
    }
    if {$best eq ""} {
      break
    }
    lassign $best cell from to
    [$block findInst $cell] swapMaster [$db findMaster $to]
    lassign [descent_state $all] spread crowd
    puts [format "clock_descent: %s step %d, %s %s to %s, %.1f ps, %d registers at the ends" \
      $label [expr {$step + 1}] $cell $from $to $spread $crowd]
  }
  set resized 0
  dict for {cell size} $original {
    if {[[[$block findInst $cell] getMaster] getName] ne $size} {
      incr resized
    }
  }
  puts [format "clock_descent: %s, %d leaves and %d feeds, %.1f ps apart at FF before, %.1f after, %d cells resized" \
    $label [dict size $leaves] $feed_count [expr {$start_late - $start_early}] $spread $resized]
  return $resized
}

proc descent_clocks {} {
  set resized 0
  for {set bank 0} {$bank < 4} {incr bank} {
    incr resized [descent_region "bank $bank" "g_bank\\\[$bank\\\]" clk]
  }
  incr resized [descent_region "ring" u_config_ring ring_clk]
  puts "clock_descent: $resized cells resized"
  return $resized
}
