# The chain list check must fail on a stitched database whose chain differs from its list
source [file join $::env(FLOW_DIR) setup.tcl]
source [file join $::env(FLOW_DIR) chain_list.tcl]
set list [file join $::env(BUILD_DIR) scan chains.txt]
read_db [file join $::env(BUILD_DIR) scan scan.odb]
set block [ord::get_db_block]

check_chain_list $list

# Two neighbours in the middle of chain 0 swap their scan inputs.
set file [open $list]
set names {}
foreach line [split [read $file] \n] {
  lassign [split $line] index position clock name
  if {$index eq "0"} {
    lappend names $name
  }
}
close $file
set middle [expr {[llength $names] / 2}]
set pins {}
foreach name [lrange $names $middle [expr {$middle + 1}]] {
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      lappend pins [$inst findITerm SI]
    }
  }
}
lassign $pins first second
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net

if {[catch {check_chain_list $list} message]} {
  puts "PASS swapped_scan_inputs: $message"
} else {
  puts "FAIL swapped_scan_inputs: the check passed a broken chain"
  exit 1
}
