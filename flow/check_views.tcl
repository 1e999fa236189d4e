# Ports, directions, sides and timing arcs of the hand-off abstract and models
set repository [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(VIEWS)] || $::env(VIEWS) eq ""} {
  error "check_views: VIEWS must name the folder of the Liberty models"
}
set views [file normalize $::env(VIEWS)]
# The abstract is in VIEWS unless VIEWS_LEF names it.
set lef [expr {[info exists ::env(VIEWS_LEF)] && $::env(VIEWS_LEF) ne "" ? [file normalize $::env(VIEWS_LEF)] : [file join $views drumlin_rast.lef]}]
set tech_lef [file join $::env(FLOW_HOME) platforms asap7 lef asap7_tech_1x_201209.lef]
set supply_layer M9

# Port table of the interface document
# Kinds: clock, data (setup and hold), reset (setup only, since its hold is
# false), output (clock to output), static (held by case analysis in
# functional mode, so the model has no arc), reserved (unread) and supply.
set port_table {
  clk               input  south clock    clk
  rst_n             input  south reset    clk
  edge_valid        input  west  data     clk
  edge_ready        output west  output   clk
  edge_data[0:81]   input  west  data     clk
  edge_data[82:127] input  west  reserved -
  gray_valid        output east  output   clk
  gray_ready        input  east  data     clk
  gray_data[0:63]   output east  output   clk
  gray_last         output east  output   clk
  ring_clk          input  south clock    ring_clk
  ring_rst_n        input  south reset    ring_clk
  ring_in           input  south data     ring_clk
  ring_out          output south output   ring_clk
  ring_shift        input  south data     ring_clk
  ring_capture      input  south data     ring_clk
  ring_update       input  south data     ring_clk
  test_mode         input  south static   -
  scan_en           input  south static   -
  scan_in[0:6]      input  south data     clk
  scan_in[7]        input  south data     ring_clk
  scan_out[0:6]     output south output   clk
  scan_out[7]       output south output   ring_clk
  VDD               power  -     supply   -
  VSS               ground -     supply   -
}

set ports {}
foreach {name direction side kind clock} $port_table {
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus low high]} {
    for {set bit $low} {$bit <= $high} {incr bit} {
      dict set ports "$bus\[$bit\]" [list $direction $side $kind $clock]
    }
  } else {
    dict set ports $name [list $direction $side $kind $clock]
  }
}

proc verdict {item problems figure} {
  if {[llength $problems]} {
    if {[llength $problems] > 6} {
      set problems [concat [lrange $problems 0 5] "and [expr {[llength $problems] - 6}] more"]
    }
    puts "FAIL $item: [join $problems {; }]"
    incr ::failures
  } else {
    puts "PASS $item: $figure"
  }
}
set failures 0

# Abstract
proc check_lef {path} {
  if {![file exists $path]} {
    return [list [list "no abstract at $path"] ""]
  }
  read_lef $::tech_lef
  if {[catch {read_lef $path} message]} {
    return [list [list "$path is not read: $message"] ""]
  }
  set master [[ord::get_db] findMaster drumlin_rast]
  if {$master eq "NULL"} {
    return [list [list "$path holds no macro drumlin_rast"] ""]
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set problems {}
  set counts {west 0 east 0 south 0}
  set seen {}
  array set lef_direction {INPUT input OUTPUT output}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    dict set seen $name 1
    if {![dict exists $::ports $name]} {
      lappend problems "$name is no port of the interface"
      continue
    }
    lassign [dict get $::ports $name] direction side kind
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    if {![llength $boxes]} {
      lappend problems "$name has no pin shape"
      continue
    }
    if {$kind eq "supply"} {
      if {[$mterm getSigType] ne [string toupper $direction]} {
        lappend problems "$name is [$mterm getSigType], not [string toupper $direction]"
      }
      foreach box $boxes {
        if {[[$box getTechLayer] getName] ne $::supply_layer} {
          lappend problems "$name has a shape on [[$box getTechLayer] getName], not only on $::supply_layer"
          break
        }
      }
      continue
    }
    set io [$mterm getIoType]
    if {![info exists lef_direction($io)] || $lef_direction($io) ne $direction} {
      lappend problems "$name is $io, not $direction"
    }
    set box [lindex $boxes 0]
    set actual ""
    if {[$box xMin] <= 0} {
      set actual west
    } elseif {[$box xMax] >= $width} {
      set actual east
    } elseif {[$box yMin] <= 0} {
      set actual south
    } elseif {[$box yMax] >= $height} {
      set actual north
    }
    if {$actual eq ""} {
      lappend problems "$name lies on no edge, not on the $side one"
    } elseif {$actual ne $side} {
      lappend problems "$name is on the $actual edge, not $side"
    } else {
      dict incr counts $side
    }
  }
  foreach name [dict keys $::ports] {
    if {![dict exists $seen $name]} {
      lappend problems "no pin $name"
    }
  }

  # Every routing layer up to the supply layer is blocked.
  set blocked {}
  foreach box [$master getObstructions] {
    dict set blocked [[$box getTechLayer] getName] 1
  }
  set tech [[ord::get_db] getTech]
  set top [[$tech findLayer $::supply_layer] getRoutingLevel]
  set routing {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top} {
      lappend routing [$layer getName]
      if {![dict exists $blocked [$layer getName]]} {
        lappend problems "no obstruction on [$layer getName]"
      }
    }
  }
  set units [[ord::get_db] getDbuPerMicron]
  set figure [format "%d pins, %.2f x %.2f um, west %d, east %d, south %d, VDD and VSS on %s, obstructions on %s to %s" \
    [llength [$master getMTerms]] [expr {double($width) / $units}] [expr {double($height) / $units}] \
    [dict get $counts west] [dict get $counts east] [dict get $counts south] $::supply_layer \
    [lindex $routing 0] [lindex $routing end]]
  return [list $problems $figure]
}

lassign [check_lef $lef] problems figure
verdict views_lef $problems "$figure, $lef"

# Timing models
proc check_model {corner path} {
  if {![file exists $path]} {
    return [list [list "no model at $path"] ""]
  }
  # A warning means that part of the file was not understood.
  sta::redirect_string_begin
  set status [catch {read_liberty $path} message]
  set messages [sta::redirect_string_end]
  if {$status || [regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
    return [list [list "not read cleanly, [string trim [expr {$status ? $messages : $line}]]"] ""]
  }
  set cell [get_lib_cells -quiet drumlin_rast_$corner/drumlin_rast]
  if {$cell eq ""} {
    return [list [list "$path holds no cell drumlin_rast in library drumlin_rast_$corner"] ""]
  }

  set found {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set found [$member name] [sta::liberty_port_direction $member]
      }
      $members finish
    } else {
      dict set found [$port name] [sta::liberty_port_direction $port]
    }
  }
  $iterator finish

  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    dict lappend arcs [[$arc_set to] name] [list [$arc_set role] [expr {$from eq "NULL" ? "" : [$from name]}]]
  }

  set problems {}
  set counts {clock 0 data 0 reset 0 output 0 static 0 reserved 0 supply 0}
  dict for {name found_direction} $found {
    if {![dict exists $::ports $name]} {
      lappend problems "$name is no port of the interface"
    }
  }
  dict for {name expected} $::ports {
    lassign $expected direction side kind clock
    if {![dict exists $found $name]} {
      lappend problems "no port $name"
      continue
    }
    if {[dict get $found $name] ne $direction} {
      lappend problems "$name is [dict get $found $name], not $direction"
    }
    set port_arcs [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
    switch -- $kind {
      clock {
        set needed [list {min clock tree path} {} "early clock tree path" {max clock tree path} {} "late clock tree path"]
        if {![get_property [get_lib_pins drumlin_rast_$corner/drumlin_rast/$name] is_clock]} {
          lappend problems "$name is no clock"
        }
      }
      data {
        set needed [list setup $clock "setup to $clock" hold $clock "hold to $clock"]
      }
      reset {
        set needed [list setup $clock "setup to $clock"]
      }
      output {
        set needed [list {Reg Clk to Q} $clock "clock to output from $clock"]
      }
      default {
        set needed {}
      }
    }
    set missing {}
    foreach {role from label} $needed {
      if {[list $role $from] ni $port_arcs} {
        lappend missing $label
      }
    }
    if {[llength $missing]} {
      lappend problems "$name has no arc for [join $missing { or }]"
    } else {
      dict incr counts $kind
    }
  }
  set figure [format "%d ports, %d clocks with tree paths, %d inputs with setup and hold, %d resets with setup, %d outputs from the clock, %d static, %d reserved, %d supplies" \
    [dict size $found] [dict get $counts clock] [dict get $counts data] [dict get $counts reset] [dict get $counts output] \
    [dict get $counts static] [dict get $counts reserved] [dict get $counts supply]]
  return [list $problems $figure]
}

foreach corner {SS TT FF} {
  lassign [check_model $corner [file join $views drumlin_rast_$corner.lib]] problems figure
  verdict views_$corner $problems "$figure, $views"
}

if {$failures} {
  exit 1
}
