# Scan flop replacement: every DFFHQN becomes the SDFH of the same drive.
# SDFH has only QN, like DFFHQN, so the data path keeps its polarity. Reset
# synchronizers use DFFASRHQN, which has no scan twin and stays out of scan.
# Until the chains are stitched, each SI takes the flop's own QN and SE
# takes scan_en.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_replace: no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_replace: no scan twin for [$master getName]"
  }

  # swapMaster refuses a master with more pins, so the flop is built anew under its own name.
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SI] connect $output
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN} [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "scan_replace: $swapped flops replaced, $left plain DFFHQN left"
