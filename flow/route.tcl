# Detailed routing from the global routes
source [file join $::env(FLOW_DIR) setup_corners.tcl]
set out [file join $::env(BUILD_DIR) route]

read_db [file join $out grt.odb]
set ::clock_tree_built 1
read_sdc [file join $::env(FLOW_DIR) sdc func.sdc]
source $::env(SET_RC_TCL)
set_routing_layers -signal M2-M7 -clock M4-M7

# Vias onto cell pins land inside the pins' M1 shapes (M1 as the via-in-pin
# layer). The VIA12 M1 landing is 18 by 22 nm; where it stands out of a
# pin's end or side, its short edges come closer to the cell's other M1 than
# the kit's M1 spacing rules S.2 to S.6 allow, which the technology LEF's M1
# rules that the router checks do not cover. The router's via-in-pin test
# leaves out the landing's vertical extent at access points within three M1
# widths (54 nm) of the cell's left or right edge, so landings there can
# still stand out of a pin's end (doc/plan.rst, Pin access).
detailed_route -output_drc [file join $out drc.rpt] -output_maze [file join $out maze.log] \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -droute_end_iter 64 -verbose 1

check_antennas
if {![design_is_routed]} {
  error "route: the design has unrouted nets"
}

write_db [file join $out route.odb]
report_design_area
