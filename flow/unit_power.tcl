# OpenSTA session of flow/unit_power.py, once for the groups and once for the power
foreach lib $::env(UNIT_POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(UNIT_POWER_NETLIST)
link_design drumlin_rast

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

# Groups as sign-off forms them: registers, then every instance with a clock
# on an output. The functional SDC sets the clocks here and nowhere else.
if {$::env(UNIT_POWER_PHASE) eq "groups"} {
  source [file join $::env(FLOW_DIR) sdc func.sdc]
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  write_sdc -digits 9 mode.sdc
  set groups [open groups.txt w]
  foreach inst [all_registers -cells] {
    puts $groups "sequential [plain $inst]"
  }
  foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} {
      puts $groups "clock [plain [$pin instance]]"
    }
  }
  close $groups
  foreach clock [all_clocks] {
    puts "CLOCK [get_name $clock] [get_property $clock period]"
  }
  exit
}

# Power with the ports' drivers and loads from the SDC and every activity
# from the simulation. With clocks defined, OpenSTA would run the gated
# clocks at the full rate.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source ports.sdc
read_saif -scope $::env(UNIT_POWER_SCOPE) $::env(UNIT_POWER_SAIF)

# Without a clock tree each clock pin would see one driver's slew under all
# of its sinks, several ns, and OpenSTA caps a pin's toggle rate at one per
# slew. Clock pins and clock gate outputs take a tree's transition instead.
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
  set port [$pin liberty_port]
  if {$port ne "NULL" && [get_property $port is_clock]} {
    lappend clock_pins $pin
  }
}
foreach gate [get_cells -hierarchical -filter "is_clock_gate==1" *] {
  lappend clock_pins {*}[get_pins -of_objects $gate -filter "direction==output"]
}
sta::set_assigned_transition $::env(UNIT_POWER_CLOCK_SLEW) $clock_pins
puts "CLOCK PINS [llength $clock_pins] at $::env(UNIT_POWER_CLOCK_SLEW) ns"

set table [open instances.tsv w]
set left [open unannotated.txt w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  puts $table [join [list [plain $inst] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  if {[$inst liberty_cell] eq "NULL"} {
    puts "NO LIBERTY $cell"
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] ni {user saif}} {
      puts $left [plain $pin]
    }
  }
}
close $table
close $left
puts "PINS $pins"

# Data pins slower than the kit's 320 ps limit, which buffering would mend
set slow 0
foreach pin [get_pins -hierarchical * -filter "direction==input"] {
  if {[get_property $pin slew_max] > 0.32} {
    if {[incr slow] <= 3} {
      puts "SLOW [plain $pin] [get_property $pin slew_max] ns"
    }
  }
}
puts "SLOW PINS $slow"

# Design total, for the cross-check
puts "DESIGN total [lrange [sta::design_power [sta::cmd_scene]] 0 3]"
