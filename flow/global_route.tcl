# Global routing on M2 to M7, then repair with global-route parasitics
source [file join $::env(FLOW_DIR) setup_corners.tcl]
source [file join $::env(FLOW_DIR) report_corners.tcl]
set out [file join $::env(BUILD_DIR) route]
set sdc [file join $::env(FLOW_DIR) sdc func.sdc]

read_db [file join $::env(BUILD_DIR) cts cts.odb]
set ::clock_tree_built 1
read_sdc $sdc
set_dont_use [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_R]
source $::env(SET_RC_TCL)

# Layers
# Signals and clocks stay on M7 and below; M8 and M9 carry only the grid.
set_routing_layers -signal M2-M7 -clock M2-M7
source [file join $::env(FLOW_DIR) route_layers.tcl]

set congestion [file join $out congestion.rpt]
global_route -congestion_iterations 30 -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
puts "global_route: before repair"
report_worst_slack -max
report_worst_slack -min

# Repair with global-route parasitics
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
# The tree stage left 10 ps of hold margin; 5 ps serves once the wires are
# routed globally, and a limit stops the repair where buffers no longer help.
repair_timing -hold -hold_margin 5 -max_iterations 500 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# ASAP7 has no antenna rules, so this is expected to find nothing.
repair_antennas
check_antennas

check_placement -verbose
global_connect
check_supplies

write_db [file join $out grt.odb]
write_guides [file join $out route.guide]

estimate_parasitics -global_routing
report_corners [file join $out grt_timing.rpt]
report_hold_cells [file join $out grt_hold_cells.txt]
