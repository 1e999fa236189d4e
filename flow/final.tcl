# Final database: fill, supplies, DEF and netlist, then extracted timing and drop
source [file join $::env(FLOW_DIR) setup_corners.tcl]
source [file join $::env(FLOW_DIR) report_corners.tcl]
source [file join $::env(FLOW_DIR) picture.tcl]
source [file join $::env(FLOW_DIR) chain_list.tcl]
set out [file join $::env(BUILD_DIR) final]

read_db [file join $::env(BUILD_DIR) route route.odb]
set ::clock_tree_built 1
read_sdc [file join $::env(FLOW_DIR) sdc func.sdc]
source $::env(SET_RC_TCL)

write_picture_boxes [file join $out boxes.txt]

# Fill
# Plain fillers only: they have no metal beside the rails, so they cannot
# break spacing to the routed wires. Every gap in every row is filled, with
# the flavor of its neighbours' implant.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies
check_chain_list [file join $::env(BUILD_DIR) scan chains.txt]

# The database and DEF are written before extraction, which drops the router's patches.
write_db [file join $out final.odb]
write_def [file join $out final.def]
write_verilog [file join $out final.v]

# Extracted timing at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $out final.spef]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $out final.spef]
}
report_corners [file join $out timing.rpt]
report_hold_cells [file join $out hold_cells.txt]

# Static drop
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_net_voltage -net VDD -voltage $::env(WC_VOLTAGE)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow
}
