# Hand-off views of the final block at one corner, in a session of its own
# because a timing model written with several corners loaded takes the slow
# delays into the fast view
source $::env(BUILD_DIR)/synth/objects/vars.tcl
source $::env(PLATFORM_TCL)
set corner $::env(VIEW_CORNER)
set out [file join $::env(BUILD_DIR) views]

array set corner_libs [list SS $::env(WC_NLDM_LIB_FILES) TT $::env(TC_NLDM_LIB_FILES) FF $::env(BC_NLDM_LIB_FILES)]
# The SDC names an RVT buffer as the ports' driving cell.
set rvt_buffers [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]
foreach lib [concat $corner_libs($corner) $::env(ADDITIONAL_LIBS) $rvt_buffers] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set_thread_count $::env(NUM_CORES)

read_db [file join $::env(BUILD_DIR) final final.odb]
set ::clock_tree_built 1
read_sdc [file join $::env(FLOW_DIR) sdc func.sdc]
# An ideal driver at every input, since the model would count the SDC's
# driving cell into every arc.
set_drive 0 [all_inputs]
read_spef [file join $::env(BUILD_DIR) final final.spef]

write_timing_model -library_name drumlin_rast_$corner [file join $out drumlin_rast_$corner.lib]

# Abstract and constraints once, with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $out drumlin_rast.lef]
  write_sdc -no_timestamp [file join $out drumlin_rast.sdc]
}
