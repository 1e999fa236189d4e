# Placement picture: boxes of macros, cells by unit, pins and blockages for picture.py
proc unit_of {name} {
  foreach {pattern unit} {
    {bank_rmw} bank_engine {bank_xbar} crossbar {g_lane|cell_lane} lane {lane_dispatch} dispatch
    {edge_setup|slope_divider} setup {edge_queue|u_queue} queue {tile_sweep} sweep
    {row_quantizer} quantizer {gray_pack} gray {config_ring} ring {mem_bist} bist
  } {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return other
}

proc write_picture_boxes {path} {
  set block [ord::get_db_block]
  set file [open $path w]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  puts $file "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
  puts $file "dbu [$block getDbUnitsPerMicron]"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match TAPCELL* [$master getName]]} {
      set kind tap
    } else {
      set kind [unit_of [$inst getName]]
    }
    puts $file "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        puts $file "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $file "[expr {[$blockage isSoft] ? "soft" : "hard"}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  close $file
}
