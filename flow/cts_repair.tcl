# Repair after the clock tree: chain wires, then setup at the slow corner
# and hold at the fast one
source [file join $::env(FLOW_DIR) setup_corners.tcl]
source [file join $::env(FLOW_DIR) report_corners.tcl]
set out [file join $::env(BUILD_DIR) cts]
set sdc [file join $::env(FLOW_DIR) sdc func.sdc]

read_db [file join $out cts_tree.odb]
read_sdc $sdc
set_dont_use [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_R]
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Chain wires after the reorder
# The flow's fanout cap, as at placement (reason in place.tcl)
estimate_parasitics -placement
set_max_fanout 64 [current_design]
repair_design -slew_margin 20 -cap_margin 10
detailed_placement

# Constraints again with the tree built: propagated clocks, and port delays
# from the mean clock arrival at the registers, measured with the estimated
# wires of the placed tree as sign-off measures it with the extracted ones
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc
puts "cts: before repair"
report_worst_slack -max
report_worst_slack -min

# Repair
# Hold gets a margin for the step from estimated to extracted wires. Hold
# buffers also land on the macros' inputs, whose hold time is long.
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supplies

write_db [file join $out cts.odb]

estimate_parasitics -placement
report_corners [file join $out timing.rpt]
report_hold_cells [file join $out hold_cells.txt]
