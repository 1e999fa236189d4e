# Macro placement
# The tile buffer is a row of four bank pairs flush with the north edge of the
# core. In each pair the set-0 macro is mirrored (pins east) and the set-1 macro
# keeps its pins west, so both face the channel that holds the bank engine. The
# queue macros form a smaller pair of the same kind in the south-west corner.
# Macros are found by master and grouped by the instance that owns them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
lassign [$row getOrigin] origin_x origin_y

# Macro rows also sit on the M4 track pitch, so their pins line up with the tracks.
set y_step [expr {$row_height * 8}]

proc macro_name_index {name pattern} {
  if {![regexp $pattern $name -> index]} {
    error "macros: no index in $name for $pattern"
  }
  return $index
}

proc snap {value step origin} {
  return [expr {$origin + round(double($value - $origin) / $step) * $step}]
}

proc snap_down {value step origin} {
  return [expr {$origin + int(floor(double($value - $origin) / $step)) * $step}]
}

proc place_one {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "macros: %-40s %s at (%.3f, %.3f)" [$inst getName] $orient \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Bank pairs: each tile macro shares its generate scope with the bank_rmw
# instance that owns it. The bank index is that scope's, the set index the
# first one below it.
set scopes {}
foreach inst [$block getInsts] {
  if {[regexp {^(.+)\.[^.]*bank_rmw[^.]*\.} [$inst getName] -> scope]} {
    dict set scopes $scope 1
  }
}
set owners {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set owner ""
  foreach scope [dict keys $scopes] {
    if {[string first "$scope." [$inst getName]] == 0} {
      set owner $scope
    }
  }
  if {$owner eq ""} {
    error "macros: no bank_rmw instance owns [$inst getName]"
  }
  set below [string range [$inst getName] [string length $owner] end]
  dict lappend owners $owner [list [macro_name_index $below {(\d+)}] $inst]
}
if {[dict size $owners] != 4} {
  error "macros: expected four bank engines owning fakeram_256x128, found [dict keys $owners]"
}
set banks {}
dict for {owner macros} $owners {
  if {[llength $macros] != 2} {
    error "macros: $owner owns [llength $macros] tile macros"
  }
  lappend banks [list [macro_name_index $owner {(\d+)\D*$}] [lsort -integer -index 0 $macros]]
}
set banks [lsort -integer -index 0 $banks]

set tall [[[lindex [lindex [lindex $banks 0] 1] 0 1] getMaster] getHeight]
set wide [[[lindex [lindex [lindex $banks 0] 1] 0 1] getMaster] getWidth]
set channel [expr {round($::channel_um * $dbu)}]
set pair [expr {2 * $wide + $channel}]
set gap [expr {([$core dx] - 4 * $pair) / 3}]
# The core ends on a whole row, and 84 um is not one, so the row stops up to
# one row short of the core's north edge.
set top_y [snap_down [expr {[$core yMax] - $tall}] $y_step $origin_y]
if {[$core yMax] - $top_y - $tall >= $row_height} {
  error "macros: the bank row is not flush with the core's north edge"
}
set ::bank_row_y $top_y
set ::bank_channels {}
set ::pair_gaps {}
foreach bank $banks {
  lassign $bank index macros
  set left [expr {[$core xMin] + $index * ($pair + $gap)}]
  if {$index == 3} {
    set left [expr {[$core xMax] - $pair}]
  }
  set set0_x [snap $left $site_width $origin_x]
  set set1_x [snap [expr {$left + $wide + $channel}] $site_width $origin_x]
  if {$index == 3} {
    set set1_x [snap_down [expr {[$core xMax] - $wide}] $site_width $origin_x]
  }
  place_one [lindex $macros 0 1] $set0_x $top_y MY
  place_one [lindex $macros 1 1] $set1_x $top_y R0
  lappend ::bank_channels [list [expr {$set0_x + $wide}] $set1_x]
  if {$index < 3} {
    lappend ::pair_gaps [expr {$set1_x + $wide}]
  }
}

# Queue pair: low half (record bits 63:0) mirrored in the corner, high half across the channel
set queue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend queue $inst
  }
}
if {[llength $queue] != 2} {
  error "macros: expected two fakeram_256x64, found [llength $queue]"
}
# The high half is named so (high, hi) or carries the larger index.
proc queue_half {inst} {
  set wrapper [lindex [split [$inst getName] .] end-1]
  if {[regexp -nocase {high|hi} $wrapper]} {
    return 1
  }
  if {[regexp -nocase {low|lo} $wrapper]} {
    return 0
  }
  return [macro_name_index $wrapper {(\d+)\D*$}]
}
set queue [lsort -integer -index 0 [lmap inst $queue {list [queue_half $inst] $inst}]]
set queue [lmap entry $queue {lindex $entry 1}]
set queue_wide [[[lindex $queue 0] getMaster] getWidth]
set queue_tall [[[lindex $queue 0] getMaster] getHeight]
set low_x [$core xMin]
set high_x [snap [expr {$low_x + $queue_wide + $channel}] $site_width $origin_x]
place_one [lindex $queue 0] $low_x $origin_y MY
place_one [lindex $queue 1] $high_x $origin_y R0
set ::queue_channel [list [expr {$low_x + $queue_wide}] $high_x]
set ::queue_top [expr {$origin_y + $queue_tall}]
set ::queue_right [expr {$high_x + $queue_wide}]
