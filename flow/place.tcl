# Placement: repair and legalization after global placement
source [file join $::env(FLOW_DIR) setup.tcl]
set out [file join $::env(BUILD_DIR) place]

read_db [file join $out global.odb]
read_sdc [file join $::env(FLOW_DIR) sdc func.sdc]
set_dont_use [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_R]
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# Electrical repair
# The case analysis on test_mode hides its fanout from the repair, so it is
# lifted for this step. scan_en keeps it: its tree is built when the chains
# are stitched, which expects every SE pin on the port's own net. The slew
# target keeps 20% below the library limit for the step from estimated to
# extracted wires.
# The fanout cap is the flow's own, not the specification's: in the closure
# pass one repair buffer drove 87 loads packed in a 16 um square, whose
# routed M2 and M3 wires gave 332 ps of slew at FF against the placement
# estimate's 124 ps; every other net stayed under 300 ps. Nets of up to 77
# loads came out under 270 ps.
unset_case_analysis [get_ports test_mode]
set_max_fanout 64 [current_design]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supplies

write_db [file join $out place.odb]
write_def [file join $out place.def]
write_sdc [file join $out place.sdc]

estimate_parasitics -placement
source [file join $::env(FLOW_DIR) report.tcl]
source [file join $::env(FLOW_DIR) picture.tcl]
write_picture_boxes [file join $out boxes.txt]
