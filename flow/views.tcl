# Hand-off views of the final block at one corner and mode, in a session of
# its own because a timing model written with several corners loaded takes
# the slow delays into the fast view
source $::env(BUILD_DIR)/synth/objects/vars.tcl
source $::env(PLATFORM_TCL)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set out [file join $::env(BUILD_DIR) views]
set source_note "by flow/views.tcl (make views) from final/final.odb"

array set corner_libs [list SS $::env(WC_NLDM_LIB_FILES) TT $::env(TC_NLDM_LIB_FILES) FF $::env(BC_NLDM_LIB_FILES)]
array set corner_volts [list SS $::env(WC_VOLTAGE) TT $::env(TC_VOLTAGE) FF $::env(BC_VOLTAGE)]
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
# The extracted wires come before the SDC, which refers the port delays to
# the register nearest the mean clock arrival as measured with them, as
# sign-off does.
read_spef [file join $out drumlin_rast.spef]
read_sdc [file join $::env(FLOW_DIR) sdc $mode.sdc]

# Constraints as read at the slow corner
if {$corner eq "SS"} {
  write_sdc -no_timestamp [file join $out drumlin_rast_$mode.sdc]
}
# Shift mode gives only its constraints.
if {$mode ne "func"} {
  exit
}

# Timing model of functional mode
# An ideal driver at every input, since the model would count the SDC's
# driving cell into every arc.
set_drive 0 [all_inputs]
set model [file join $out drumlin_rast_$corner.lib]
write_timing_model -library_name drumlin_rast_$corner $model

# The model lists the supplies as plain inputs, which a top's timer would
# leave unconstrained, so they are rewritten as supply pins.
set file [open $model]
set text [read $file]
close $file
set voltages "  voltage_map (VSS, 0.0);\n  voltage_map (VDD, $corner_volts($corner));\n"
if {![regsub {\n( *nom_process\s*:)} $text "\n$voltages\\1" text]} {
  error "no nom_process in $model"
}
foreach {supply type} {VDD primary_power VSS primary_ground} {
  set pin_group "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  if {![regsub $pin_group $text "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }" text]} {
    error "no supply pin $supply in $model"
  }
}
set file [open $model w]
puts -nonewline $file "/* Timing model of drumlin_rast at $corner in $mode mode, written $source_note and drumlin_rast.spef */\n$text"
close $file

# Abstract and netlist once, with the slow corner
if {$corner eq "SS"} {
  set lef [file join $out drumlin_rast.lef]
  write_abstract_lef -bloat_occupied_layers $lef
  set file [open $lef]
  set text [read $file]
  close $file
  set file [open $lef w]
  puts -nonewline $file "# Abstract of drumlin_rast, written $source_note\n$text"
  close $file

  # Fill, taps and decaps have no timing model, so the netlist leaves them out.
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only [file join $out drumlin_rast.v]
}
