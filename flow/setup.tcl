# Session setup: platform settings, Liberty at the slow corner, LEF
source $::env(BUILD_DIR)/synth/objects/vars.tcl
source $::env(PLATFORM_TCL)
source [file join $::env(FLOW_DIR) checks.tcl]

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# The ports' driving cell in the SDC is an RVT buffer, which the design itself never uses.
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

set_thread_count $::env(NUM_CORES)

# Signals route up to M7 only, because M8 and M9 carry the power mesh alone.
set signal_top_layer M7
