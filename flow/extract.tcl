# Extraction of a routed database into SPEF, in a session of its own because
# extract_parasitics drops the router's patches from the database it reads
source [file join $::env(FLOW_DIR) setup_corners.tcl]
source [file join $::env(FLOW_DIR) report_corners.tcl]

read_db $::env(EXTRACT_DB)
set ::clock_tree_built 1
source $::env(SET_RC_TCL)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(EXTRACT_SPEF)
}
# The SDC refers the port delays to the register nearest the mean clock
# arrival, which it picks from the wires that are loaded when it is read;
# sign-off reads it after the extracted wires.
read_sdc [file join $::env(FLOW_DIR) sdc func.sdc]
report_corners $::env(EXTRACT_REPORT)
