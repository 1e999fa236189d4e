# Cell count and threshold-voltage share of the synthesized netlist
source $::env(BUILD_DIR)/synth/objects/vars.tcl
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(BUILD_DIR)/synth/1_2_yosys.v
link_design $::env(DESIGN_NAME)

set cells 0
set area 0.0
set flops 0
array set by_vt {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    incr by_vt($vt)
  }
  if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} [$master getName]]} {
    incr flops
  }
}
puts [format "synth cells %d  area %.1f um2  flops %d" $cells $area $flops]
puts [format "synth vt LVT %d  RVT %d  SLVT %d  (SLVT %.1f%%)" $by_vt(L) $by_vt(R) $by_vt(SL) [expr {100.0 * $by_vt(SL) / max(1, $cells)}]]
