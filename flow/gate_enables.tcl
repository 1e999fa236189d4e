# Placed timing at SS with the clock gates' insertion delay
#
# Clocks are ideal before the tree, so every clock pin sees the edge at the
# same time. A gate sits above its own flops, and its clock pin gets the edge
# earlier by the gate and its subtree; GATE_INSERTION_PS (an estimate until
# the tree is built) moves each gate's clock pin that much earlier, so the
# enable paths are checked against the edge the gate really sees. The gates'
# outputs stay at zero, so their flops keep the common ideal edge.
source [file join $::env(FLOW_DIR) setup.tcl]

read_db $::env(TRIAL_DB)
read_sdc [file join $::env(FLOW_DIR) sdc func.sdc]
source $::env(SET_RC_TCL)
estimate_parasitics -placement

set insertion [expr {$::env(GATE_INSERTION_PS)}]
set gate_clocks [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "direction == input && name == CLK"]
set gate_enables [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "direction == input && name == ENA"]
if {![llength $gate_clocks] || [llength $gate_clocks] != [llength $gate_enables]} {
  error "gate_enables: [llength $gate_clocks] gate clock pins and [llength $gate_enables] enable pins"
}
set gate_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "direction == output"]
foreach clock {clk ring_clk} {
  set_clock_latency -clock [get_clocks $clock] [expr {-$insertion}] $gate_clocks
  set_clock_latency -clock [get_clocks $clock] 0 $gate_outputs
}
puts [format "gate_enables: %d clock gates, clock pins %d ps early" [llength $gate_clocks] $insertion]

report_tns
report_wns
report_worst_slack -max
puts "Gate enables"
report_checks -path_delay max -to $gate_enables -group_path_count 10 -format end
report_checks -path_delay max -to $gate_enables -digits 1
puts "Worst paths"
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -digits 1
