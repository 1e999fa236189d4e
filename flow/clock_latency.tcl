# Clock arrival at every register and macro clock pin, for one mode at one corner
set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set output $::env(CLOCK_TABLE)

# Liberty of the corner
# Cells in LVT and SLVT. The macros have one typical view for every corner,
# and the RVT buffers are the SDC's port drivers.
set libraries {}
foreach family {AO INVBUF OA SEQ SIMPLE} {
  foreach flavor {LVT SLVT} {
    set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavor}_${corner}_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "clock_latency: [llength $found] Liberty files of $family $flavor at $corner"
    }
    lappend libraries {*}$found
  }
}
lappend libraries {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]
lappend libraries $platform_dir/lib/NLDM/fakeram_256x128.lib $platform_dir/lib/NLDM/fakeram_256x64.lib
foreach library $libraries {
  read_liberty $library
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Extracted wires when a SPEF is given, placement estimates otherwise
# Estimates use the flow's clock wire model on M5.
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef ne ""} {
  if {![file exists $spef]} {
    error "clock_latency: no SPEF at '$spef'"
  }
  read_spef $spef
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc [file join $flow_dir sdc $mode.sdc]

# Clock gates held open
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1.
# In shift mode test_mode holds the core reset low and so the crossbar's
# flight gate, enabled by ~rst, open, and its 16 registers show no clock.
# No clock path passes through logic that test_mode selects, so its case
# analysis is lifted for the measurement when it holds a gate open.
proc held_gates {} {
  set held {}
  foreach inst [get_cells -hierarchical *] {
    if {![string match ICG* [get_name [$inst cell]]]} {
      continue
    }
    set name [get_full_name $inst]
    foreach pin {ENA SE} {
      if {[sta::pin_sim_logic_value [get_pins $name/$pin]] eq "1"} {
        lappend held $name/$pin
      }
    }
  }
  return $held
}
set opened [llength [held_gates]]
if {$opened} {
  puts "clock_latency: [join [held_gates] {, }] held at 1 in $mode, test_mode's case analysis lifted"
  unset_case_analysis [get_ports test_mode]
  if {[llength [held_gates]]} {
    error "clock_latency: [join [held_gates] {, }] still held at 1 in $mode"
  }
}

# Clock buffers and inverters of the tree
set tree_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      incr tree_cells
    }
  }
}

# Arrival of the rising edge at each clock pin, early and late, in ps. Every
# register and macro of this design takes the rising edge.
proc arrivals {vertex side} {
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\m(\S+) \^ \(clock prop} [$path tag] -> clock]} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {![dict exists $found $clock] || ($side eq "max" ? $time > [dict get $found $clock] : $time < [dict get $found $clock])} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

sta::worst_slack_cmd max
set file [open $output w]
puts $file "# mode $mode corner $corner tree_cells $tree_cells"
set unclocked 0
foreach pin [sta::all_registers -clock_pins] {
  set inst [$pin instance]
  set name [get_full_name $inst]
  set kind [expr {[string match fakeram* [get_name [$inst cell]]] ? "macro" : "register"}]
  set scope [expr {[string first . $name] < 0 ? "top" : [lindex [split $name .] 0]}]
  set vertex [lindex [$pin vertices] 0]
  set early [arrivals $vertex min]
  set late [arrivals $vertex max]
  if {![dict size $late]} {
    incr unclocked
    puts $file "none - $kind $scope [get_full_name $pin]"
    continue
  }
  dict for {clock time} $late {
    puts $file [format "%s %.2f %s %s %s" $clock [expr {([dict get $early $clock] + $time) / 2}] $kind $scope [get_full_name $pin]]
  }
}
close $file
puts "clock_latency: $mode $corner, $tree_cells tree cells, $opened gates held open, $unclocked clock pins without a propagated clock"
