# Each target check must fail on a broken copy of the placed database
source [file join [file dirname [file normalize [info script]]] target_checks.tcl]

set flow_dir [file join $repository flow]
set build_dir [setting BUILD_DIR [file join $repository build flow]]
set source_db [setting CHECK_DB [file join $build_dir place place.odb]]
set scratch [setting CHECKS_DIR [file join $repository build checks]]
file mkdir $scratch
if {![file exists $source_db]} {
  puts "FAIL database: no database at $source_db"
  puts "0 passed, 1 failed"
  exit 1
}
set passed 0
set failed 0

# Broken copies
proc broken_copy {name script} {
  set ::source_cache {}
  set db [odb::dbDatabase_create]
  odb::read_db $db $::source_db
  set ::db $db
  set ::block [[$db getChip] getBlock]
  set ::tech [$db getTech]
  set path [file join $::scratch $name.odb]
  file delete $path
  # A copy that cannot be broken is not written, so its test fails on the missing database.
  if {[catch {uplevel #0 $script} message]} {
    puts "$name: no broken copy, $message"
  } else {
    odb::write_db $db $path
  }
  odb::dbDatabase_destroy $db
  return $path
}

proc run_checks {checks settings} {
  set command [list env CHECKS=$checks FLOW_DIR=$::flow_dir BUILD_DIR=$::build_dir SCAN_DB=]
  foreach {name value} $settings {
    lappend command $name=$value
  }
  lappend command openroad -no_init -no_splash -exit -threads 4 [file join $::flow_dir check_targets.tcl]
  set status [catch {exec {*}$command 2>@1} output]
  return [list $status $output]
}

# The named check must give the verdict, with a line that matches the pattern,
# and the script must exit nonzero exactly when it fails.
proc expect {test verdict check pattern result} {
  lassign $result status output
  set line [lsearch -inline -regexp [split $output \n] "^(PASS|FAIL) $check:"]
  if {[string match "$verdict $check:*" $line] && [regexp -- $pattern $line] && $status == ($verdict eq "FAIL")} {
    puts "PASS $test: $line"
    incr ::passed
  } else {
    if {$line eq ""} {
      set line [lindex [split [string trim $output] \n] end]
    }
    puts "FAIL $test: expected $verdict $check matching '$pattern', got '$line'"
    incr ::failed
  }
}

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc move {inst dx dy} {
  set box [$inst getBBox]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}]
  $inst setPlacementStatus FIRM
}

# The bounding box follows the orientation, so its corner is read first.
proc flip {inst orient} {
  set x [[$inst getBBox] xMin]
  set y [[$inst getBBox] yMin]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

proc move_port {name layer x y} {
  set bterm [$::block findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set width [$box dx]
  set height [$box dy]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$::tech findLayer $layer] $x $y [expr {$x + $width}] [expr {$y + $height}]
  $bpin setPlacementStatus PLACED
}

proc mouth_blockage {name} {
  foreach channel [macro_channels $::block] {
    lassign $channel channel_name left right bottom top mouth
    if {$channel_name ne $name} {
      continue
    }
    foreach blockage [$::block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] <= $left && [$box xMax] >= $right && [$box yMin] < $mouth && [$box yMax] > $mouth} {
        return $blockage
      }
    }
  }
  error "no blockage over the $name channel"
}

proc scale_outline {x_factor y_factor} {
  set dbu [$::block getDbUnitsPerMicron]
  foreach kind {Die Core} {
    set box [$::block get${kind}Area]
    set width [expr {round([$box dx] * $x_factor / 54.0) * 54}]
    set height [expr {round([$box dy] * $y_factor / 270.0) * 270}]
    $::block set${kind}Area [odb::new_Rect [$box xMin] [$box yMin] [expr {[$box xMin] + $width}] [expr {[$box yMin] + $height}]]
  }
}

# Outline and utilization
set path [broken_copy core_stretched {scale_outline 1.1 1.0}]
expect core_stretched FAIL outline {core is 1\.6} [run_checks outline [list CHECK_DB $path]]

set path [broken_copy core_grown {scale_outline 1.1 1.1}]
expect core_grown FAIL utilization {outside 54% to 58%} [run_checks utilization [list CHECK_DB $path]]
expect core_grown_aspect PASS outline {core} [run_checks outline [list CHECK_DB $path]]

# Macros
set path [broken_copy bank_macro_flipped {
  flip [instance {g_bank\[2\].g_set\[0\].u_sram.u_macro}] R0
}]
expect bank_macro_flipped FAIL bank_macros {bank 2 .* is R0 with pins west, not MY with pins east$} [run_checks bank_macros [list CHECK_DB $path]]

set path [broken_copy bank_channel_narrow {move [instance {g_bank\[1\].g_set\[1\].u_sram.u_macro}] -2160 0}]
expect bank_channel_narrow FAIL bank_macros {bank 1 channel is 19\.838 um} [run_checks bank_macros [list CHECK_DB $path]]

set path [broken_copy bank_row_low {
  move [instance {g_bank\[0\].g_set\[0\].u_sram.u_macro}] 0 -270
  move [instance {g_bank\[0\].g_set\[1\].u_sram.u_macro}] 0 -270
}]
expect bank_row_low FAIL bank_macros {bank 0 set 0 top edge is 0\.510 um below} [run_checks bank_macros [list CHECK_DB $path]]

set path [broken_copy queue_off_corner {
  move [instance u_queue_low.u_macro] 4320 0
  move [instance u_queue_high.u_macro] 4320 0
}]
expect queue_off_corner FAIL queue_macros {from the core's west edge} [run_checks queue_macros [list CHECK_DB $path]]

set path [broken_copy queue_not_facing {
  flip [instance u_queue_high.u_macro] MY
}]
expect queue_not_facing FAIL queue_macros {u_queue_high.u_macro is MY with pins east, not R0 with pins west$} [run_checks queue_macros [list CHECK_DB $path]]

# Keep-outs
set path [broken_copy keepout_removed {odb::dbBlockage_destroy [mouth_blockage "bank 3"]}]
expect keepout_removed FAIL keepouts {no blockage over the bank 3 channel mouth} [run_checks keepouts [list CHECK_DB $path]]

set path [broken_copy keepout_hard {
  set box [[mouth_blockage queue] getBBox]
  odb::dbBlockage_destroy [mouth_blockage queue]
  odb::dbBlockage_create $::block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
expect keepout_hard FAIL keepouts {queue channel mouth is not soft} [run_checks keepouts [list CHECK_DB $path]]

# Pins
set path [broken_copy pin_wrong_side {move_port {edge_data[5]} M5 100008 0}]
expect pin_wrong_side FAIL pin_sides {edge_data\[5\] is on the south edge, not west} [run_checks pin_sides [list CHECK_DB $path]]

set path [broken_copy clock_off_middle {move_port clk M5 20016 0}]
expect clock_off_middle FAIL pin_sides {clk at x 20\.0.* outside the middle third} [run_checks pin_sides [list CHECK_DB $path]]

set path [broken_copy pin_on_m8 {
  set box [[lindex [[$::block findBTerm gray_valid] getBPins] 0] getBBox]
  move_port gray_valid M8 [$box xMin] [$box yMin]
}]
set result [run_checks {pin_sides signal_layers} [list CHECK_DB $path]]
expect pin_on_m8_side FAIL pin_sides {gray_valid is on M8} $result
expect pin_on_m8_layer FAIL signal_layers {port gray_valid on M8} $result

# Scan flops
set path [broken_copy scan_flop_plain {
  set inst [instance {u_tile_sweep.phase$_SDFF_PN0_}]
  set box [$inst getBBox]
  set nets [lmap pin {D CLK QN} {[$inst findITerm $pin] getNet}]
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $::block [$::db findMaster DFFHQNx1_ASAP7_75t_L] $name]
  foreach pin {D CLK QN} net $nets {
    [$flop findITerm $pin] connect $net
  }
  $flop setLocation [$box xMin] [$box yMin]
  $flop setPlacementStatus PLACED
}]
expect scan_flop_plain FAIL scan_flops {u_tile_sweep\.phase.* outside the reset synchronizers} [run_checks scan_flops [list CHECK_DB $path]]

set path [broken_copy scan_enable_cut {
  set enable [[instance {u_lane_dispatch.tile_done$_SDFF_PN0_}] findITerm SE]
  $enable disconnect
  $enable connect [odb::dbNet_create $::block floating_enable]
}]
expect scan_enable_cut FAIL scan_flops {u_lane_dispatch\.tile_done.* has SE off scan_en} [run_checks scan_flops [list CHECK_DB $path]]

# Layers
set path [broken_copy signal_wire_m8 {
  set wire [odb::dbWire_create [$::block findNet gray_valid]]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$::tech findLayer M8] ROUTED
  $encoder addPoint 250000 90000
  $encoder addPoint 270000 90000
  $encoder end
}]
expect signal_wire_m8 FAIL signal_layers {net gray_valid wired on M8} [run_checks signal_layers [list CHECK_DB $path]]

set path [broken_copy signal_strap_m9 {
  set swire [odb::dbSWire_create [$::block findNet gray_valid] ROUTED]
  odb::dbSBox_create $swire [$::tech findLayer M9] 250000 80000 251600 100000 STRIPE
}]
expect signal_strap_m9 FAIL power_layers {gray_valid has a special wire on M9} [run_checks power_layers [list CHECK_DB $path]]

# Routing setting, on copies of the flow scripts and variables
# Each edit replaces the line that matches its pattern, or appends when the pattern is empty.
proc flow_copy {name edits} {
  set directory [file join $::scratch $name]
  file delete -force $directory
  file mkdir $directory
  foreach script [glob -directory $::flow_dir *.tcl] {
    file copy $script $directory
  }
  foreach {file pattern replacement} $edits {
    set path [file join $directory $file]
    set text ""
    if {[file exists $path]} {
      set handle [open $path]
      set text [read $handle]
      close $handle
    }
    if {$pattern eq ""} {
      append text $replacement \n
    } elseif {![regsub -line $pattern $text $replacement text]} {
      error "no line matching $pattern in $file"
    }
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
  }
  return $directory
}

set directory [flow_copy routing_top_m8 {setup.tcl {^set signal_top_layer M7$} {set signal_top_layer M8}}]
expect routing_top_m8 FAIL routing_setting {setup\.tcl sets signal_top_layer M8} [run_checks routing_setting [list FLOW_DIR $directory]]

set directory [flow_copy routing_route_m8 {route_stage.tcl {} "set_routing_layers -signal M2-M8\nglobal_route"}]
expect routing_route_m8 FAIL routing_setting {route_stage\.tcl: set_routing_layers -signal M2-M8} [run_checks routing_setting [list FLOW_DIR $directory]]

set directory [flow_copy routing_route_unset {route_stage.tcl {} "global_route -verbose"}]
expect routing_route_unset FAIL routing_setting {route_stage\.tcl runs global_route with no set_routing_layers -signal} \
  [run_checks routing_setting [list FLOW_DIR $directory]]

set directory [flow_copy routing_route_sourced {
  route_stage.tcl {} "source \[file join \$::env(FLOW_DIR) stage_layers.tcl\]\ndetailed_route -top_routing_layer \$::signal_top_layer"
  stage_layers.tcl {} "set_routing_layers -signal M2-\$::signal_top_layer"
}]
expect routing_route_sourced PASS routing_setting {route_stage\.tcl -top_routing_layer M7, stage_layers\.tcl -signal M2-M7} \
  [run_checks routing_setting [list FLOW_DIR $directory]]

set directory [flow_copy routing_route_top_m8 {
  route_stage.tcl {} "set_routing_layers -signal M2-M7\ndetailed_route -top_routing_layer M8"
}]
expect routing_route_top_m8 FAIL routing_setting {route_stage\.tcl: detailed_route -top_routing_layer M8} \
  [run_checks routing_setting [list FLOW_DIR $directory]]

set variables [file join $scratch routing_variables_m8 synth objects vars.tcl]
file mkdir [file dirname $variables]
file copy -force [file join $build_dir synth objects vars.tcl] $variables
set handle [open $variables a]
puts $handle "set env(MAX_ROUTING_LAYER) M8"
close $handle
expect routing_variables_m8 FAIL routing_setting {MAX_ROUTING_LAYER is M8} \
  [run_checks routing_setting [list BUILD_DIR [file join $scratch routing_variables_m8]]]

# Missing database
expect database_missing FAIL outline {no database at} [run_checks {outline routing_setting} [list CHECK_DB [file join $scratch missing.odb]]]

# Scan chains
# A good copy is stitched here, seven equal chains of clk flops and one of
# ring_clk flops, because the check must also be seen to pass.
proc stitch {chains} {
  foreach chain $chains k {0 1 2 3 4 5 6 7} {
    set net [[$::block findBTerm "scan_in\[$k\]"] getNet]
    foreach flop $chain {
      set scan_in [$flop findITerm SI]
      $scan_in disconnect
      $scan_in connect $net
      set net [[$flop findITerm QN] getNet]
    }
    set port [$::block findBTerm "scan_out\[$k\]"]
    $port disconnect
    $port connect $net
  }
}

proc good_chains {} {
  set domains {}
  foreach inst [$::block getInsts] {
    if {[scan_cell [[$inst getMaster] getName]]} {
      dict lappend domains [clock_domain $inst] [list [$inst getName] $inst]
    }
  }
  dict for {domain entries} $domains {
    dict set domains $domain [lmap entry [lsort -index 0 $entries] {lindex $entry 1}]
  }
  set core [dict get $domains clk]
  set chains {}
  for {set k 0} {$k < 7} {incr k} {
    lappend chains [lrange $core [expr {$k * [llength $core] / 7}] [expr {($k + 1) * [llength $core] / 7 - 1}]]
  }
  lappend chains [dict get $domains ring_clk]
  return $chains
}

set path [broken_copy chains_good {stitch [good_chains]}]
expect chains_good PASS scan_chains {8 chains hold all} [run_checks scan_chains [list SCAN_DB $path]]

expect chains_unstitched FAIL scan_chains {chain 0 ends at scan_in\[0\]} [run_checks scan_chains [list SCAN_DB $source_db]]
expect chains_missing FAIL scan_chains {no database at .*missing\.odb} [run_checks scan_chains [list SCAN_DB [file join $scratch missing.odb]]]

set path [broken_copy chains_mixed {
  set chains [good_chains]
  set core_flop [lindex $chains 0 10]
  set ring_flop [lindex $chains 7 10]
  lset chains 0 10 $ring_flop
  lset chains 7 10 $core_flop
  stitch $chains
}]
expect chains_mixed FAIL scan_chains {chain 0 mixes} [run_checks scan_chains [list SCAN_DB $path]]

set path [broken_copy chains_unbalanced {
  set chains [good_chains]
  lset chains 2 [concat [lindex $chains 2] [lrange [lindex $chains 1] end-1 end]]
  lset chains 1 [lrange [lindex $chains 1] 0 end-2]
  stitch $chains
}]
expect chains_unbalanced FAIL scan_chains {clk chains range from} [run_checks scan_chains [list SCAN_DB $path]]

set path [broken_copy chains_cut {
  set chains [good_chains]
  stitch $chains
  set flop [lindex $chains 3 100]
  set scan_in [$flop findITerm SI]
  $scan_in disconnect
  $scan_in connect [[$flop findITerm QN] getNet]
}]
expect chains_cut FAIL scan_chains {chain 3 ends at} [run_checks scan_chains [list SCAN_DB $path]]

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
