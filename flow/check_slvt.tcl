# SLVT share of the standard cells in a database
source [file join [file dirname [file normalize [info script]]] target_checks.tcl]

set database [setting CHECK_DB ""]
if {$database eq ""} {
  error "check_slvt: CHECK_DB must name the database"
}
set slvt_limit 0.28

# Logic cells of every kind count, clock, hold and tie cells included. Taps
# (CORE WELLTAP) and fill and decap cells (CORE SPACER) carry no logic, and
# macros are no standard cells.
proc slvt_share {path} {
  set block [open_block $path]
  set counts [dict create L 0 SL 0 R 0]
  set areas [dict create L 0.0 SL 0.0 R 0.0]
  set left_out 0
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      incr left_out
      continue
    }
    if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavor]} {
      lappend unknown [$master getName]
      continue
    }
    dict incr counts $flavor
    dict set areas $flavor [expr {[dict get $areas $flavor] + double([$master getWidth]) * [$master getHeight]}]
  }
  if {[llength $unknown]} {
    error "no threshold flavor in the names of [llength $unknown] cells, such as [lindex $unknown 0]"
  }
  set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
  if {$total == 0} {
    error "$path holds no standard cells"
  }
  set area [expr {[dict get $areas L] + [dict get $areas SL] + [dict get $areas R]}]
  set share [expr {double([dict get $counts SL]) / $total}]
  set figure [format "%.2f%% SLVT (%d of %d standard cells; LVT %d, RVT %d; %.2f%% of cell area; %d taps, fill, decap and macros not counted)" \
    [expr {100 * $share}] [dict get $counts SL] $total [dict get $counts L] [dict get $counts R] \
    [expr {100 * [dict get $areas SL] / $area}] $left_out]
  if {$share > $::slvt_limit} {
    error [format "above %.0f%%: %s" [expr {100 * $::slvt_limit}] $figure]
  }
  return $figure
}

if {[catch {slvt_share $database} result]} {
  puts "FAIL slvt_share: $result, $database"
  exit 1
}
puts "PASS slvt_share: $result, $database"
