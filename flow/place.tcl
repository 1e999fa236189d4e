# Placement: port buffers, timing-driven global placement, repair, legalization
source [file join $::env(FLOW_DIR) setup.tcl]
set out [file join $::env(BUILD_DIR) place]

read_db [file join $::env(BUILD_DIR) floorplan floorplan.odb]
read_sdc [file join $::env(FLOW_DIR) sdc func.sdc]
set_dont_use [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_R]
source $::env(SET_RC_TCL)
check_constraints

buffer_ports

global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
estimate_parasitics -placement

repair_design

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
