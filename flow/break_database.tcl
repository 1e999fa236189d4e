# Broken copies of a database, on which the own sign-off checks must fail
read_db $::env(BREAK_FROM)
set block [ord::get_db_block]
set db [ord::get_db]
set fault $::env(BREAK_FAULT)

switch -- $fault {
  chain {
    # Chain 5 skips its flop at position 100: the flop at 101 takes its SI
    # from the QN of the flop at 99.
    set file [open $::env(BREAK_CHAINS)]
    set flops {}
    foreach line [split [read $file] "\n"] {
      if {[regexp {^5 (99|100|101) \S+ (\S+)$} $line -> position name]} {
        dict set flops $position $name
      }
    }
    close $file
    if {[dict size $flops] != 3} {
      error "break_database: chain 5 has no positions 99 to 101"
    }
    # The list names flops without escapes; the database escapes brackets.
    set before [$block findInst [string map {[ \\[ ] \\]} [dict get $flops 99]]]
    set after [$block findInst [string map {[ \\[ ] \\]} [dict get $flops 101]]]
    if {$before eq "NULL" || $after eq "NULL"} {
      error "break_database: the chain list names flops that the database lacks"
    }
    set scan_in [$after findITerm SI]
    $scan_in disconnect
    $scan_in connect [[$before findITerm QN] getNet]
    puts "break_database: [dict get $flops 100] left out of chain 5"
  }
  slvt {
    # LVT cells become SLVT, in instance order, until 30% of the cells are SLVT.
    set cells {}
    set slvt 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        continue
      }
      lappend cells $inst
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
    set wanted [expr {int(ceil(0.30 * [llength $cells]))}]
    foreach inst $cells {
      if {$slvt >= $wanted} {
        break
      }
      set name [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_L $name]} {
        continue
      }
      set twin [$db findMaster [string range $name 0 end-1]SL]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr slvt
      }
    }
    puts "break_database: $slvt of [llength $cells] cells are SLVT"
  }
  skew {
    # Four buffers in front of the clock pin of the register BREAK_VICTIM
    # names (without the netlist's suffix, e.g. g_bank[1].u_bank_rmw.sum[0])
    set wanted $::env(BREAK_VICTIM)
    set victims {}
    foreach inst [$block getInsts] {
      set name [string map {\\ ""} [$inst getName]]
      if {$name eq $wanted || [string first "$wanted\$" $name] == 0} {
        lappend victims $inst
      }
    }
    if {[llength $victims] != 1} {
      error "break_database: [llength $victims] registers named $wanted"
    }
    set victim [lindex $victims 0]
    set clock_pin [$victim findITerm CLK]
    set net [$clock_pin getNet]
    $clock_pin disconnect
    lassign [$victim getLocation] x y
    set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
    for {set index 0} {$index < 4} {incr index} {
      set buffer [odb::dbInst_create $block $buffer_master "skew_buffer_$index"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "skew_net_$index"]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
    }
    $clock_pin connect $net
    puts "break_database: [$victim getName] clocked through four more buffers"
  }
  default {
    error "break_database: no fault named $fault"
  }
}

write_db $::env(BREAK_TO)
