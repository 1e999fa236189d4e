# Setup slack at SS of each row quantizer's first stage: the coverage adder,
# the clamp and the threshold subtractors, into limit and pixel_coverage
source [file join $::env(FLOW_DIR) setup_corners.tcl]

read_db $::env(STAGE_DB)
set ::clock_tree_built 1
source $::env(SET_RC_TCL)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_SPEF)
}
read_sdc [file join $::env(FLOW_DIR) sdc func.sdc]

set block [ord::get_db_block]
for {set row 0} {$row < 4} {incr row} {
  set pins {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match "g_row\\\[$row\\\].u_row_quantizer.limit\\\[*" $name]
        || [string match "g_row\\\[$row\\\].u_row_quantizer.pixel_coverage\\\[*" $name]} {
      lappend pins [get_pins "[$inst getName]/D"]
    }
  }
  if {[llength $pins] < 200} {
    error "first_stage: g_row\[$row\] has only [llength $pins] first-stage registers"
  }
  set path [lindex [find_timing_paths -to $pins -corner slow -path_delay max] 0]
  puts [format "first_stage g_row\[%d\]: setup at SS %.1f ps over %d registers, %s to %s" $row [get_property $path slack] [llength $pins] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {$row == 0} {
    report_checks -to [get_property $path endpoint] -corner slow -path_delay max -fields {cap slew} -digits 1
  }
}
