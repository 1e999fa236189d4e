# Floorplan: scan flops, outline, macros, pins, taps and power grid
source [file join $::env(FLOW_DIR) setup.tcl]
set out [file join $::env(BUILD_DIR) floorplan]

read_verilog [file join $::env(BUILD_DIR) synth 1_2_yosys.v]
link_design $::env(DESIGN_NAME)

source [file join $::env(FLOW_DIR) scan_replace.tcl]

read_sdc [file join $::env(FLOW_DIR) sdc func.sdc]
check_constraints

# Outline
# The die is 1.5 times wider than tall, and the core inside it holds the scan
# netlist's cells and the macros at about 56% utilization. The core height is
# a whole number of macro-grid steps (2.16 um, eight rows), so the bank row
# ends 0.24 um below the north edge; of the heights near the goal we take the
# one whose utilization comes nearest 56%.
set utilization 0.56
set aspect 1.5
set margin 2.16
set ::channel_um 22.0
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set first_step [expr {int(floor(sqrt($core_area / $aspect) / 2.16)) - 2}]
set best_error 1.0
for {set step $first_step} {$step <= $first_step + 4} {incr step} {
  set trial_height [expr {$step * 2.16}]
  set trial_die_width [expr {round($aspect * ($trial_height + 2 * $margin) / 0.054) * 0.054}]
  set trial_width [expr {$trial_die_width - 2 * $margin}]
  set trial_error [expr {abs(($cell_area + $macro_area) / ($trial_width * $trial_height) - $utilization)}]
  if {$trial_error < $best_error && $trial_width >= 4 * (2 * 16.72 + $::channel_um) + 2.0 && $trial_height >= 84.0 + 42.0 + 20.0} {
    set best_error $trial_error
    set width $trial_width
    set height $trial_height
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]

set die [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set core [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
initialize_floorplan -die_area $die -core_area $core -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

source [file join $::env(FLOW_DIR) macros.tcl]
check_macros

# Placement blockages
# A soft blockage at each channel mouth keeps global placement from filling it,
# so routes into the macro pins get through.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mouth_out [expr {round(3 * $dbu)}]
set mouth_in [expr {round(5 * $dbu)}]
foreach channel $::bank_channels {
  lassign $channel left right
  create_blockage -soft -region [list [ord::dbu_to_microns $left] [ord::dbu_to_microns [expr {$::bank_row_y - $mouth_out}]] \
    [ord::dbu_to_microns $right] [ord::dbu_to_microns [expr {$::bank_row_y + $mouth_in}]]]
}
lassign $::queue_channel left right
create_blockage -soft -region [list [ord::dbu_to_microns $left] [ord::dbu_to_microns [expr {$::queue_top - $mouth_in}]] \
  [ord::dbu_to_microns $right] [ord::dbu_to_microns [expr {$::queue_top + $mouth_out}]]]

# Gaps between bank pairs too narrow for a useful row are closed.
set core_box [$block getCoreArea]
foreach gap_left $::pair_gaps next_channel [lrange $::bank_channels 1 end] {
  set gap_right [expr {[lindex $next_channel 0] - $wide}]
  if {$gap_right - $gap_left < round(6 * $dbu)} {
    create_blockage -region [list [ord::dbu_to_microns $gap_left] [ord::dbu_to_microns $::bank_row_y] \
      [ord::dbu_to_microns $gap_right] [ord::dbu_to_microns [$core_box yMax]]]
  }
}

source [file join $::env(FLOW_DIR) pins.tcl]

# Taps every 25 um, and an end cap at each row end, which covers short rows beside macros
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 -halo_width_y 2

source [file join $::env(FLOW_DIR) pdn.tcl]
check_supplies
source [file join $::env(FLOW_DIR) bumps.tcl]
write_bump_sources [file join $out bumps.toml]

write_db [file join $out floorplan.odb]
write_sdc [file join $out floorplan.sdc]
report_design_area
