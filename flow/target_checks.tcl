# Floorplan, pin, scan and layer targets, checked on a database opened with odb
# Each check returns its figures or raises an error that gives the reason.

set target_aspect 1.5
set aspect_tolerance 0.01
set utilization_low 0.54
set utilization_high 0.58
set channel_um 22.0
set channel_tolerance_um 1.0
set target_top_layer M7
set scan_chain_count 8
set ring_chain_count 1

set repository [file dirname [file dirname [file normalize [info script]]]]

# Common procedures
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc um {block value} {
  return [format %.3f [expr {double($value) / [$block getDbUnitsPerMicron]}]]
}

proc row_height {block} {
  set row [lindex [$block getRows] 0]
  if {$row eq ""} {
    error "the block has no rows"
  }
  return [[$row getSite] getHeight]
}

proc open_block {path} {
  if {![file exists $path]} {
    error "no database at $path"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    error "cannot read $path: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "$path holds no block"
  }
  return [$chip getBlock]
}

proc storage_cell {master_name} {
  return [regexp {^(DFF|SDF|DHL|DLL)} $master_name]
}

proc scan_cell {master_name} {
  return [regexp {^SDF[HL]x} $master_name]
}

proc buffer_cell {master_name} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master_name]
}

proc layer_level {layer} {
  if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
    set layer [$layer getUpperLayer]
  }
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    return 0
  }
  return [$layer getRoutingLevel]
}

proc top_level {block} {
  set layer [[[$block getDataBase] getTech] findLayer $::target_top_layer]
  if {$layer eq "NULL"} {
    error "the technology has no layer $::target_top_layer"
  }
  return [$layer getRoutingLevel]
}

# Input port that drives a net through buffers, inverters and clock gates,
# or an empty string when the net starts at any other cell
proc net_source {net} {
  set seen {}
  set port ""
  while {$net ne "NULL" && $net ni $seen} {
    if {[dict exists $::source_cache $net]} {
      set port [dict get $::source_cache $net]
      break
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      break
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[buffer_cell $master]} {
        set next [[$inst findITerm A] getNet]
      } elseif {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      }
    }
    set net $next
  }
  foreach visited $seen {
    dict set ::source_cache $visited $port
  }
  return $port
}
set source_cache {}

# Outline
proc check_outline {block} {
  set figures {}
  set problems {}
  foreach name {die core} box [list [$block getDieArea] [$block getCoreArea]] {
    set ratio [expr {double([$box dx]) / [$box dy]}]
    lappend figures [format "%s %s x %s um (%.4f:1)" $name [um $block [$box dx]] [um $block [$box dy]] $ratio]
    if {abs($ratio / $::target_aspect - 1) > $::aspect_tolerance} {
      lappend problems [format "%s is %.4f:1, off %.1f:1 by %.2f%%" $name $ratio $::target_aspect \
        [expr {100 * abs($ratio / $::target_aspect - 1)}]]
    }
  }
  if {[llength $problems]} {
    error "[join $problems {, }] ([join $figures {, }])"
  }
  return [join $figures ", "]
}

# Utilization: netlist cells and macros over the core. Buffers that placement
# added (source TIMING) and taps, end caps and fillers are left out.
proc check_utilization {block} {
  set cells 0.0
  set macros 0.0
  set buffers 0
  set buffer_area 0.0
  set physical 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$inst getSourceType] eq "DIST"} {
      incr physical
    } elseif {[$inst getSourceType] eq "TIMING"} {
      incr buffers
      set buffer_area [expr {$buffer_area + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set utilization [expr {($cells + $macros) / $core_area}]
  set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set figure [format "%.2f%% (cells %.1f um2 + macros %.1f um2 over core %.1f um2, not counted: %d placement buffers of %.1f um2, %d physical cells)" \
    [expr {100 * $utilization}] [expr {$cells / $dbu2}] [expr {$macros / $dbu2}] [expr {$core_area / $dbu2}] \
    $buffers [expr {$buffer_area / $dbu2}] $physical]
  if {$utilization < $::utilization_low || $utilization > $::utilization_high} {
    error [format "outside %.0f%% to %.0f%%: %s" [expr {100 * $::utilization_low}] [expr {100 * $::utilization_high}] $figure]
  }
  return $figure
}

# Macro groups
# A tile macro belongs to the generate scope that also holds its bank_rmw
# instance. The bank index is that scope's, the set index the first one below it.
proc bank_macros {block} {
  set scopes {}
  foreach inst [$block getInsts] {
    if {[regexp {^(.+)\.[^.]*bank_rmw[^.]*\.} [$inst getName] -> scope]} {
      dict set scopes $scope 1
    }
  }
  set banks {}
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
      continue
    }
    incr count
    set name [$inst getName]
    set owner ""
    foreach scope [dict keys $scopes] {
      if {[string first "$scope." $name] == 0 && [string length $scope] > [string length $owner]} {
        set owner $scope
      }
    }
    if {$owner eq ""} {
      error "no bank_rmw instance shares a scope with $name"
    }
    if {![regexp {(\d+)\D*$} $owner -> bank] ||
        ![regexp {(\d+)} [string range $name [string length $owner] end] -> set]} {
      error "no bank or set index in $name"
    }
    if {[dict exists $banks $bank $set]} {
      error "bank $bank has two set-$set macros"
    }
    dict set banks $bank $set $inst
  }
  if {$count != 8} {
    error "$count fakeram_256x128 instead of 8"
  }
  if {[lsort -integer [dict keys $banks]] ne {0 1 2 3}} {
    error "tile macros belong to banks [lsort [dict keys $banks]], not 0 to 3"
  }
  dict for {bank sets} $banks {
    if {[lsort [dict keys $sets]] ne {0 1}} {
      error "bank $bank holds sets [dict keys $sets], not 0 and 1"
    }
  }
  return $banks
}

proc queue_macros {block} {
  set queue {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      lappend queue [list [[$inst getBBox] xMin] $inst]
    }
  }
  if {[llength $queue] != 2} {
    error "[llength $queue] fakeram_256x64 instead of 2"
  }
  return [lmap entry [lsort -integer -index 0 $queue] {lindex $entry 1}]
}

# Side of the macro that holds its signal pins
proc pin_side {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set east 0
  set west 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] + [$pin xMax] > 2 * $middle} {
      incr east
    } else {
      incr west
    }
  }
  if {$east && !$west} {
    return east
  }
  if {$west && !$east} {
    return west
  }
  return "east and west"
}

# A facing pair: the west macro mirrored with pins east, the east macro
# unmirrored with pins west, on one row, across a channel of the target width
proc pair_problems {block label west east} {
  set problems {}
  foreach inst [list $west $east] orient {MY R0} side {east west} {
    if {[$inst getOrient] ne $orient || [pin_side $inst] ne $side} {
      lappend problems "$label [$inst getName] is [$inst getOrient] with pins [pin_side $inst], not $orient with pins $side"
    }
  }
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  if {[$west_box yMin] != [$east_box yMin]} {
    lappend problems "$label macros are not on one row"
  }
  set channel [expr {[$east_box xMin] - [$west_box xMax]}]
  set channel_um [um $block $channel]
  if {abs($channel_um - $::channel_um) > $::channel_tolerance_um} {
    lappend problems "$label channel is $channel_um um"
  }
  return [list $channel_um $problems]
}

# Bank row
proc check_bank_macros {block} {
  set banks [bank_macros $block]
  set core [$block getCoreArea]
  set row_height [row_height $block]
  set problems {}
  set channels {}
  set row_y {}
  dict for {bank sets} $banks {
    foreach set {0 1} {
      set box [[dict get $sets $set] getBBox]
      lappend row_y [$box yMin]
      set below_top [expr {[$core yMax] - [$box yMax]}]
      if {$below_top < 0 || $below_top >= $row_height} {
        lappend problems "bank $bank set $set top edge is [um $block $below_top] um below the core top"
      }
    }
    lassign [pair_problems $block "bank $bank" [dict get $sets 0] [dict get $sets 1]] channel pair
    lappend channels $channel
    set problems [concat $problems $pair]
    if {[[[dict get $sets 0] getBBox] xMin] > [[[dict get $sets 1] getBBox] xMin]} {
      lappend problems "bank $bank set 0 lies east of set 1"
    }
  }
  if {[llength [lsort -unique $row_y]] != 1} {
    lappend problems "tile macros sit on [llength [lsort -unique $row_y]] rows"
  }
  if {[llength $problems]} {
    error [join $problems "; "]
  }
  return "8 tile macros in one row [um $block [expr {[$core yMax] - [lindex $row_y 0] - [[[dict get $banks 0 0] getMaster] getHeight]}]] um below the core top,\
    set 0 MY pins east and set 1 R0 pins west in banks 0 to 3, channels [join $channels {, }] um"
}

# Queue pair
proc check_queue_macros {block} {
  lassign [queue_macros $block] west east
  set core [$block getCoreArea]
  set row_height [row_height $block]
  set problems {}
  set from_west [expr {[[$west getBBox] xMin] - [$core xMin]}]
  if {$from_west < 0 || $from_west >= $row_height} {
    lappend problems "queue [$west getName] is [um $block $from_west] um from the core's west edge"
  }
  foreach inst [list $west $east] {
    set from_south [expr {[[$inst getBBox] yMin] - [$core yMin]}]
    if {$from_south < 0 || $from_south >= $row_height} {
      lappend problems "queue [$inst getName] is [um $block $from_south] um from the core's south edge"
    }
  }
  lassign [pair_problems $block queue $west $east] channel pair
  set problems [concat $problems $pair]
  if {[llength $problems]} {
    error [join $problems "; "]
  }
  return "[$west getName] MY pins east at the south-west core corner, [$east getName] R0 pins west, channel $channel um"
}

# Channels as {name left right bottom top mouth}, the mouth being the end away from the core edge
proc macro_channels {block} {
  set pairs {}
  dict for {bank sets} [bank_macros $block] {
    lappend pairs "bank $bank" [dict get $sets 0] [dict get $sets 1]
  }
  lappend pairs queue {*}[queue_macros $block]
  set core [$block getCoreArea]
  set row_height [row_height $block]
  set channels {}
  foreach {name west east} $pairs {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set bottom [expr {max([$west_box yMin], [$east_box yMin])}]
    set top [expr {min([$west_box yMax], [$east_box yMax])}]
    set mouths {}
    if {[$core yMax] - $top >= $row_height} {
      lappend mouths $top
    }
    if {$bottom - [$core yMin] >= $row_height} {
      lappend mouths $bottom
    }
    foreach mouth $mouths {
      lappend channels [list $name [$west_box xMax] [$east_box xMin] $bottom $top $mouth]
    }
  }
  return $channels
}

# Keep-outs
proc check_keepouts {block} {
  set problems {}
  set figures {}
  foreach channel [macro_channels $block] {
    lassign $channel name left right bottom top mouth
    set found ""
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] <= $left && [$box xMax] >= $right && [$box yMin] < $mouth && [$box yMax] > $mouth} {
        if {[$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
          set found $box
        } elseif {$found eq ""} {
          set found hard
        }
      }
    }
    if {$found eq ""} {
      lappend problems "no blockage over the $name channel mouth at y [um $block $mouth] um"
    } elseif {$found eq "hard"} {
      lappend problems "the blockage over the $name channel mouth is not soft"
    } else {
      lappend figures "$name [um $block [expr {[$found yMax] - [$found yMin]}]] um deep"
    }
  }
  if {[llength $problems]} {
    error [join $problems "; "]
  }
  if {[llength $figures] != 5} {
    error "[llength $figures] channel mouths found instead of 5"
  }
  return "soft blockages over all 5 channel mouths ([join $figures {, }])"
}

# Port sides and layers
proc check_pin_sides {block} {
  set die [$block getDieArea]
  set top [top_level $block]
  set problems {}
  set counts {west 0 east 0 south 0}
  set layers {}
  set clock_figure ""
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes $box
        set layer [$box getTechLayer]
        dict set layers [$layer getName] 1
        if {[layer_level $layer] > $top || [layer_level $layer] == 0} {
          lappend problems "$name is on [$layer getName]"
        }
      }
    }
    if {![llength $boxes]} {
      lappend problems "$name has no pin shape"
      continue
    }
    set box [lindex $boxes 0]
    set side inside
    if {[$box xMin] <= [$die xMin]} {
      set side west
    } elseif {[$box xMax] >= [$die xMax]} {
      set side east
    } elseif {[$box yMin] <= [$die yMin]} {
      set side south
    } elseif {[$box yMax] >= [$die yMax]} {
      set side north
    }
    set expected south
    if {[string match edge_* $name]} {
      set expected west
    } elseif {[string match gray_* $name]} {
      set expected east
    }
    if {$side ne $expected} {
      lappend problems "$name is on the $side edge, not $expected"
    } else {
      dict incr counts $side
    }
    if {$name eq "clk"} {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set low [expr {[$die xMin] + [$die dx] / 3}]
      set high [expr {[$die xMin] + 2 * [$die dx] / 3}]
      set clock_figure "clk at x [um $block $x] um in [um $block $low] to [um $block $high]"
      if {$x < $low || $x > $high} {
        lappend problems "clk at x [um $block $x] um lies outside the middle third ([um $block $low] to [um $block $high] um)"
      }
    }
  }
  if {$clock_figure eq ""} {
    lappend problems "no clk port"
  }
  if {[llength $problems]} {
    if {[llength $problems] > 6} {
      set problems [concat [lrange $problems 0 5] "and [expr {[llength $problems] - 6}] more"]
    }
    error [join $problems "; "]
  }
  return "edge_* west [dict get $counts west], gray_* east [dict get $counts east], others south [dict get $counts south],\
    $clock_figure, layers [lsort [dict keys $layers]]"
}

# Scan flops
# The reset synchronizers, one for each reset pin and one that brings the
# ring's reset into the core, are found by their instances in the top
# module's RTL.
proc reset_scopes {block} {
  set path [file join $::repository rtl [$block getName].sv]
  if {[catch {open $path} file]} {
    error "cannot read $path"
  }
  set text [read $file]
  close $file
  set scopes [lmap {match name} [regexp -all -inline {\mreset_sync\s+(\w+)\s*\(} $text] {set name}]
  if {[llength $scopes] != 3} {
    error "$path instantiates reset_sync [llength $scopes] times, not three times"
  }
  return $scopes
}

# Clock-domain synchronizers may stay out of the chains too, both stages of
# each; they are found by their instances of sync_2ff in the RTL.
proc synchronizer_scopes {} {
  set names {}
  foreach path [glob -nocomplain [file join $::repository rtl *.sv]] {
    set file [open $path]
    set text [read $file]
    close $file
    foreach {match name} [regexp -all -inline {\msync_2ff\s+(\w+)\s*\(} $text] {
      lappend names $name
    }
  }
  if {![llength $names]} {
    error "no sync_2ff instance found in the RTL"
  }
  return $names
}

proc check_scan_flops {block} {
  set scopes [reset_scopes $block]
  set synchronizers [synchronizer_scopes]
  set kept_sync {}
  set scan 0
  set non_scan 0
  set kept {}
  set off_enable 0
  set problems {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![storage_cell $master]} {
      continue
    }
    set name [$inst getName]
    if {[scan_cell $master]} {
      incr scan
      if {[net_source [[$inst findITerm SE] getNet]] ne "scan_en" && [incr off_enable] <= 3} {
        lappend problems "$name has SE off scan_en"
      }
      continue
    }
    incr non_scan
    set scope [lindex [split $name .] 0]
    set parts [split $name .]
    set sync_scope {}
    foreach part [lrange $parts 0 end-1] {
      if {$part in $synchronizers} {
        set sync_scope [join [lrange $parts 0 [lsearch $parts $part]] .]
      }
    }
    if {$scope in $scopes} {
      dict incr kept $scope
    } elseif {$sync_scope ne ""} {
      dict incr kept_sync $sync_scope
    } else {
      lappend problems "$name is a $master outside the reset synchronizers and clock-domain synchronizers"
    }
  }
  if {$off_enable > 3} {
    lappend problems "[expr {$off_enable - 3}] more SE pins off scan_en"
  }
  foreach scope $scopes {
    set count [expr {[dict exists $kept $scope] ? [dict get $kept $scope] : 0}]
    if {$count != 2} {
      lappend problems "reset synchronizer $scope has $count non-scan flops, not 2"
    }
  }
  dict for {scope count} $kept_sync {
    if {$count != 2} {
      lappend problems "synchronizer $scope has $count non-scan flops, not 0 or 2"
    }
  }
  if {$scan == 0} {
    lappend problems "no scan flops"
  }
  if {[llength $problems]} {
    error "$scan scan flops, $non_scan non-scan: [join [lrange $problems 0 5] {; }]"
  }
  return "$scan scan flops with SE on scan_en, $non_scan non-scan flops, in [join $scopes { and }] and [dict size $kept_sync] clock-domain synchronizers"
}

# Scan chains
# A chain is followed from scan_in[k] through buffers and inverters to the
# next SI pin, flop by flop, until it reaches scan_out[k]. Functional ports
# that a flop also drives are no part of it.
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
        lappend found port [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[scan_cell $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found flop $inst
      } elseif {[buffer_cell $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc clock_domain {inst} {
  set domain [net_source [[$inst findITerm CLK] getNet]]
  return [expr {$domain eq "" ? "no port" : $domain}]
}

proc check_scan_chains {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[scan_cell [[$inst getMaster] getName]]} {
      dict set flops $inst [clock_domain $inst]
    }
  }
  set problems {}
  set lengths {}
  set chained {}
  for {set k 0} {$k < $::scan_chain_count} {incr k} {
    set input [$block findBTerm "scan_in\[$k\]"]
    set output "scan_out\[$k\]"
    if {$input eq "NULL" || [$block findBTerm $output] eq "NULL"} {
      lappend problems "no port scan_in\[$k\] or $output"
      continue
    }
    set net [$input getNet]
    set where "scan_in\[$k\]"
    set length 0
    set domains {}
    while {1} {
      set next [scan_successors $net]
      if {[llength $next] != 2} {
        if {![llength $next]} {
          lappend problems "chain $k ends at $where"
        } else {
          lappend problems "chain $k forks after $where"
        }
        break
      }
      lassign $next kind object
      if {$kind eq "port"} {
        if {$object ne $output} {
          lappend problems "chain $k reaches $object"
        }
        break
      }
      if {[dict exists $chained $object]} {
        lappend problems "chain $k reaches [$object getName] a second time"
        break
      }
      dict set chained $object $k
      dict set domains [dict get $flops $object] 1
      incr length
      set where [$object getName]
      set net [[$object findITerm QN] getNet]
    }
    if {[dict size $domains] > 1} {
      lappend problems "chain $k mixes [join [dict keys $domains] { and }]"
    }
    lappend lengths [list $k [lindex [dict keys $domains] 0] $length]
  }
  set by_domain {}
  foreach entry $lengths {
    lassign $entry k domain length
    dict lappend by_domain $domain $length
  }
  set figures {}
  foreach {domain count} [list clk [expr {$::scan_chain_count - $::ring_chain_count}] ring_clk $::ring_chain_count] {
    set domain_lengths [expr {[dict exists $by_domain $domain] ? [dict get $by_domain $domain] : {}}]
    if {[llength $domain_lengths] != $count} {
      lappend problems "[llength $domain_lengths] chains on $domain, not $count"
      continue
    }
    set shortest [tcl::mathfunc::min {*}$domain_lengths]
    set longest [tcl::mathfunc::max {*}$domain_lengths]
    if {$longest - $shortest > 1} {
      lappend problems "$domain chains range from $shortest to $longest flops"
    }
    lappend figures "$count on $domain of $shortest to $longest flops"
  }
  set unchained [expr {[dict size $flops] - [dict size $chained]}]
  if {$unchained} {
    lappend problems "$unchained scan flops on no chain"
  }
  if {[llength $problems]} {
    error [join [lrange $problems 0 5] "; "]
  }
  return "$::scan_chain_count chains hold all [dict size $flops] scan flops, [join $figures {, }]"
}

# Signal layers: ports, cell and macro pins, and wires of signal nets
proc check_signal_layers {block} {
  set top [top_level $block]
  set problems {}
  set pin_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        dict set pin_layers [$layer getName] 1
        if {[layer_level $layer] > $top} {
          lappend problems "port [$bterm getName] on [$layer getName]"
        }
      }
    }
  }
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getMaster] 1
  }
  foreach master [dict keys $masters] {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL"} {
            continue
          }
          if {[$layer getType] eq "ROUTING"} {
            dict set pin_layers [$layer getName] 1
          }
          if {[layer_level $layer] > $top} {
            lappend problems "pin [$master getName]/[$mterm getName] on [$layer getName]"
          }
        }
      }
    }
  }
  # Wires are decoded shape by shape, so the layers above the limit are listed once.
  set high_layers {}
  foreach layer [[[$block getDataBase] getTech] getLayers] {
    if {[layer_level $layer] > $top} {
      dict set high_layers $layer 1
    }
  }
  set layer_opcodes [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
    $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]
  set end $::odb::dbWireDecoder_END_DECODE
  set routed 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr routed
      $decoder begin $wire
      while {[set opcode [$decoder next]] != $end} {
        if {$opcode in $layer_opcodes && [dict exists $high_layers [set layer [$decoder getLayer]]]} {
          lappend problems "net [$net getName] wired on [$layer getName]"
          break
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [layer_level [$box getTechLayer]] > $top} {
          lappend problems "net [$net getName] has a special wire on [[$box getTechLayer] getName]"
          break
        }
      }
    }
  }
  if {[llength $problems]} {
    error [join [lrange $problems 0 5] "; "]
  }
  return "pins on [lsort [dict keys $pin_layers]], $routed signal nets routed, none above $::target_top_layer"
}

# Power layers: only special wires of VDD and VSS above the signal layers
proc check_power_layers {block} {
  set top [top_level $block]
  set problems {}
  set counts {}
  foreach net [$block getNets] {
    set name [$net getName]
    set supply [expr {[$net getSigType] in {POWER GROUND} && $name in {VDD VSS}}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if {[layer_level $layer] <= $top} {
          continue
        }
        if {!$supply} {
          lappend problems "$name has a special wire on [$layer getName]"
          break
        }
        if {![$box isVia]} {
          dict incr counts "[$layer getName] $name"
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $supply} {
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION]} {
          if {[layer_level [$decoder getLayer]] > $top} {
            lappend problems "$name has an ordinary wire on [[$decoder getLayer] getName]"
            break
          }
        }
      }
    }
  }
  foreach key {{M8 VDD} {M8 VSS} {M9 VDD} {M9 VSS}} {
    if {![dict exists $counts $key]} {
      lappend problems "no [lindex $key 1] straps on [lindex $key 0]"
    }
  }
  if {[llength $problems]} {
    error [join [lrange $problems 0 5] "; "]
  }
  return "only VDD and VSS special wires above $::target_top_layer ([join [lmap {key count} [lsort -stride 2 $counts] {format "%s %d straps" $key $count}] {, }])"
}

# Routing layer setting
# The flow's own value is signal_top_layer in setup.tcl. Every
# set_routing_layers that a flow script runs, directly or through a sourced
# platform script, must stop signals exactly there and clocks no higher.
proc logical_lines {path} {
  set file [open $path]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  return [split $text \n]
}

proc metal_index {name} {
  if {![regexp {^M(\d+)$} $name -> index]} {
    error "$name is not a metal layer"
  }
  return $index
}

proc setting_value {text where} {
  if {[catch {uplevel #0 [list subst -nocommands $text]} value]} {
    error "cannot evaluate $text in $where: $value"
  }
  return $value
}

proc check_routing_setting {flow_dir variables} {
  set settings {}
  foreach line [logical_lines [file join $flow_dir setup.tcl]] {
    if {[regexp {^\s*set\s+(?:::)?signal_top_layer\s+(\S+)\s*$} $line -> value]} {
      lappend settings $value
    }
  }
  if {[llength $settings] != 1} {
    error "setup.tcl sets signal_top_layer [llength $settings] times"
  }
  set ::signal_top_layer [lindex $settings 0]
  if {$::signal_top_layer ne $::target_top_layer} {
    error "setup.tcl sets signal_top_layer $::signal_top_layer"
  }

  if {![file exists $variables]} {
    error "no flow variables at $variables"
  }
  uplevel #0 [list source $variables]
  # The variables name the repository's flow directory, and the scripts find their siblings through it.
  set ::env(FLOW_DIR) $flow_dir
  foreach name {MAX_ROUTING_LAYER} {
    if {[info exists ::env($name)] && $::env($name) ne $::target_top_layer} {
      error "$name is $::env($name)"
    }
  }

  set scripts [lmap script [glob -nocomplain -directory $flow_dir *.tcl] {file normalize $script}]
  set sources {}
  set ranges {}
  set routers {}
  for {set index 0} {$index < [llength $scripts]} {incr index} {
    set script [lindex $scripts $index]
    set where [file tail $script]
    dict set sources $script {}
    foreach line [logical_lines $script] {
      if {[regexp {^\s*source\s+(.+?)\s*$} $line -> target]} {
        if {[regexp {^\[file join ([^][]*)\]$} $target -> parts]} {
          set status [catch {file join {*}[setting_value $parts $where]} path]
        } else {
          set status [catch {setting_value $target $where} path]
        }
        if {!$status && [file exists $path]} {
          set path [file normalize $path]
          dict lappend sources $script $path
          if {$path ni $scripts} {
            lappend scripts $path
          }
        }
      } elseif {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> arguments]} {
        foreach {option range} [setting_value $arguments $where] {
          if {$option in {-signal -clock}} {
            dict lappend ranges $script [list $option $range]
          }
        }
      } elseif {[regexp {^\s*(global_route|detailed_route)\M(.*)$} $line -> command arguments]} {
        set top_layer ""
        if {[regexp {\s-top_routing_layer\s+(\S+)} $arguments -> layer]} {
          set top_layer [setting_value $layer $where]
        }
        dict lappend routers $script [list $command $top_layer]
      }
    }
  }

  set top [metal_index $::target_top_layer]
  set signal_settings {}
  dict for {script entries} $ranges {
    set where [file tail $script]
    foreach entry $entries {
      lassign $entry option range
      if {![regexp {^(\w+)-(\w+)$} $range -> low high]} {
        error "$where: set_routing_layers $option $range is not a layer range"
      }
      if {($option eq "-signal" && $high ne $::target_top_layer) || [metal_index $high] > $top} {
        error "$where: set_routing_layers $option $range"
      }
      if {$option eq "-signal"} {
        lappend signal_settings "$where -signal $range"
      }
    }
  }

  # A script that routes must set the signal layers itself or in a script it sources.
  dict for {script entries} $routers {
    set where [file tail $script]
    set reached [list $script]
    set set_here 0
    for {set index 0} {$index < [llength $reached]} {incr index} {
      set visited [lindex $reached $index]
      if {[dict exists $ranges $visited] && [lsearch -index 0 [dict get $ranges $visited] -signal] >= 0} {
        set set_here 1
      }
      foreach next [expr {[dict exists $sources $visited] ? [dict get $sources $visited] : {}}] {
        if {$next ni $reached} {
          lappend reached $next
        }
      }
    }
    foreach entry $entries {
      lassign $entry command top_layer
      if {!$set_here} {
        error "$where runs $command with no set_routing_layers -signal in it or in a script it sources"
      }
      if {$top_layer ne ""} {
        if {[metal_index $top_layer] > $top} {
          error "$where: $command -top_routing_layer $top_layer"
        }
        lappend signal_settings "$where -top_routing_layer $top_layer"
      }
    }
  }
  set figure "signal_top_layer $::signal_top_layer in setup.tcl"
  if {[info exists ::env(MAX_ROUTING_LAYER)]} {
    append figure ", MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"
  }
  if {[llength $signal_settings]} {
    append figure ", [join [lsort -unique $signal_settings] {, }]"
  } else {
    append figure ", no route stage yet"
  }
  return $figure
}
