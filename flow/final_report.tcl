# Extracted timing at both corners and the static drop of the final database
source [file join $::env(FLOW_DIR) setup_corners.tcl]
source [file join $::env(FLOW_DIR) report_corners.tcl]
set out [file join $::env(BUILD_DIR) final]

read_db [file join $out final.odb]
set ::clock_tree_built 1
source $::env(SET_RC_TCL)

# Extracted timing at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $out final.spef]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $out final.spef]
}
# The SDC refers the port delays to the register nearest the mean clock
# arrival, which it picks from the wires that are loaded when it is read;
# sign-off reads it after the extracted wires.
read_sdc [file join $::env(FLOW_DIR) sdc func.sdc]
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
