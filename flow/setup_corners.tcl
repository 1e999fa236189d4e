# Session setup with two corners: slow (SS) for setup, fast (FF) for hold
source $::env(BUILD_DIR)/synth/objects/vars.tcl
source $::env(PLATFORM_TCL)
source [file join $::env(FLOW_DIR) checks.tcl]

# The macros have one view, which serves both corners. The ports' driving
# cell in the SDC is an RVT buffer, which the design itself never uses.
set rvt_buffers $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_%s_nldm_220122.lib.gz
define_corners slow fast
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS) [format $rvt_buffers SS]] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS) [format $rvt_buffers FF]] {
  read_liberty -corner fast $lib
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

set_thread_count $::env(NUM_CORES)
