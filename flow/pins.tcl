# Pin placement
# Edge records enter in the lower west edge between the queue pair and the
# bank row, gray data leaves in the lower east edge, and ring, test, clock and
# reset pins share the south edge east of the queue pair, clk at its middle.
set block [ord::get_db_block]
set die [$block getDieArea]
set margin [expr {round(2 * [$block getDbUnitsPerMicron])}]

proc port_names {patterns} {
  set names {}
  foreach port [matched [get_ports $patterns]] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc span {low high} {
  return "[ord::dbu_to_microns $low]-[ord::dbu_to_microns $high]"
}

# clk is one M5 track wide: the kit's rules allow an M5 shape only an odd
# number of minimum widths across (M5.W.3), and the die's middle lies on an
# M5 track.
set clock_x [expr {([$die xMin] + [$die xMax]) / 2}]
place_pin -pin_name clk -layer M5 -location [list [ord::dbu_to_microns $clock_x] [ord::dbu_to_microns [$die yMin]]] \
  -pin_size {0.024 0.192} -force_to_die_boundary

set_io_pin_constraint -pin_names [port_names {edge_*}] \
  -region left:[span [expr {$::queue_top + $margin}] [expr {$::bank_row_y - $margin}]]
set_io_pin_constraint -pin_names [port_names {gray_*}] \
  -region right:[span [expr {[$die yMin] + $margin}] [expr {$::bank_row_y - $margin}]]
set_io_pin_constraint -pin_names [port_names {rst_n ring_* test_mode scan_*}] \
  -region bottom:[span [expr {$::queue_right + $margin}] [expr {[$die xMax] - $margin}]]

# Other pins keep 3 um from clk, because the router could not reach its pin
# past neighbours two tracks away on M5.
set clock_gap [expr {round(3 * [$block getDbUnitsPerMicron])}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -exclude bottom:[span [expr {$clock_x - $clock_gap}] [expr {$clock_x + $clock_gap}]]
