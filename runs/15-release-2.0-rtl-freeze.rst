Release 2.0 RTL freeze
======================

Release 2.0 moves the 1.1 function onto a smaller outline. This record covers
the fold of release 1.1 into the tree, the area levers measured at synthesis,
and a placed and stitched trial of the frozen netlist. All runs are at 8
threads on this machine, from commits 6c02077 (the fold) to 5bef7d5 (the
freeze).

Fold of release 1.1
-------------------

The four patches of release 1.1.1 applied cleanly to ``rtl/``, ``model/``,
``tests/`` and ``tb/``. The patched testbench and the two macro models equal
the locked ones, and the regenerated cases equal those of ``make wrap-copy``
in the 1.1 copy, file for file (39 files, digests in
``runs/release-1.1-cases.sha256``). On the folded tree ``make synth`` gave
92,951 cells and 12,120.1 um2, the figure of ``make wrap-synth``, and
``signoff run --only lock,design,bench,coverage`` passed 4 of 4. ``--only
mutants`` passed its bars with the two known lane survivors (0 and 105).

Area levers
-----------

Clock gates replaced the feedback multiplexers of 9,493 flops in groups of
eight bits or more (bank crossbar, bank engines, sweep, register ring, edge
setup, edge queue and the divider), with 101 new gates. Each gate's enable is
the group's whole load condition including its synchronous reset. Each
changed module was compared with its original in Verilator or Icarus under
random stimulus with resets, every output on every cycle, with no difference
and with planted enable faults caught. The slope divider moved to radix 4
(1,354 flops instead of 2,257). An area-oriented ABC mapping by unit was
tried three ways and dropped:

.. list-table::
   :header-rows: 1

   * - Synthesis of the 1.1 RTL
     - Cells
     - Area (um2)
   * - one speed mapping (the flow)
     - 92,951
     - 12,120.1
   * - speed on lanes, banks, quantizers and divider, platform area script elsewhere
     - 99,519
     - 12,434.1
   * - same split, an area script of one ``&nf`` mapping
     - 98,752
     - 12,435.6
   * - same split, an ``amap`` area script
     - 97,712
     - 12,326.0
   * - same split, speed script on both parts
     - 100,163
     - 12,547.6
   * - ``amap`` area script everywhere
     - 105,081
     - 12,524.9

Splitting the mapping alone costs 427 um2, so the flow keeps one speed
mapping. ``make unit-area`` (hierarchy kept, so about 5% above the flat
netlist) gives per unit, before (6c02077) and after (5bef7d5):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells 1.1
     - Cells 2.0
     - Flops 1.1
     - Flops 2.0
     - Gates 2.0
     - Area 1.1 (um2)
     - Area 2.0 (um2)
     - Change (um2)
   * - cell_lane
     - 16,539
     - 16,533
     - 2,271
     - 2,271
     - 0
     - 2,161.8
     - 2,166.4
     - +4.6
   * - bank_rmw
     - 15,876
     - 11,572
     - 2,768
     - 2,768
     - 28
     - 2,097.0
     - 1,649.9
     - -447.1
   * - bank_xbar
     - 16,634
     - 11,611
     - 2,342
     - 2,342
     - 53
     - 2,041.8
     - 1,603.2
     - -438.6
   * - row_quantizer
     - 13,952
     - 13,976
     - 1,096
     - 1,096
     - 4
     - 1,776.1
     - 1,771.7
     - -4.4
   * - slope_divider
     - 10,989
     - 5,639
     - 2,257
     - 1,354
     - 1
     - 1,462.5
     - 802.1
     - -660.4
   * - edge_setup
     - 7,979
     - 6,124
     - 1,122
     - 1,122
     - 6
     - 1,022.0
     - 848.0
     - -174.0
   * - config_ring
     - 5,255
     - 3,168
     - 1,158
     - 1,158
     - 7
     - 694.8
     - 483.0
     - -211.8
   * - tile_sweep
     - 3,884
     - 2,916
     - 650
     - 650
     - 6
     - 497.7
     - 398.0
     - -99.7
   * - gray_pack
     - 3,385
     - 3,386
     - 633
     - 633
     - 0
     - 428.0
     - 430.0
     - +2.0
   * - sram_256x128
     - 2,456
     - 2,456
     - 0
     - 0
     - 0
     - 236.5
     - 236.5
     - +0.0
   * - edge_queue
     - 1,468
     - 917
     - 277
     - 277
     - 5
     - 175.5
     - 130.0
     - -45.5
   * - mem_bist
     - 1,284
     - 1,284
     - 76
     - 76
     - 1
     - 141.1
     - 141.1
     - +0.0
   * - sram_256x64
     - 330
     - 330
     - 0
     - 0
     - 0
     - 31.3
     - 31.3
     - +0.0
   * - lane_dispatch
     - 83
     - 83
     - 9
     - 9
     - 0
     - 9.4
     - 9.4
     - +0.0
   * - top
     - 27
     - 27
     - 0
     - 0
     - 3
     - 2.7
     - 2.7
     - +0.0
   * - reset_sync
     - 12
     - 12
     - 4
     - 4
     - 0
     - 2.1
     - 2.1
     - +0.0
   * - total
     - 100,153
     - 80,034
     - 14,663
     - 13,760
     - 114
     - 12,780.2
     - 10,705.2
     - -2,075.0

The flat netlist went from 92,951 cells and 12,120.1 um2 to 71,290 cells and
9,808.1 um2, and from 14,635 to 13,732 flops.

Frozen outline and placed trial
-------------------------------

``make scan`` at 5bef7d5 gave::

  floorplan: cells 10808.9 um2, macros 12640.3 um2, core 251.640 x 166.320 um, utilization 56.0%
  bumps: 5 columns from x 25.000, 4 rows from y 12.500 um
  bumps: 20 pads, 152 VDD and 222 VSS feed points

The die is 255.96 x 170.64 um, 43,677 um2, below the 45,800 um2 goal, and
becomes the die goal in the sign-off configuration. ``make gate-enables`` on
the stitched database (SS, func, OCV derates, 30 ps uncertainty, ideal
clocks, every gate's clock pin 120 ps early)::

  gate_enables: 114 clock gates, clock pins 120 ps early
  tns max -1624.39
  wns max -44.17
  g_row[0].u_row_quantizer.u_clock_gate.u_icg/ENA   812.94  725.88   87.05 (MET)
  u_bank_xbar.u_flight_gate.u_icg/ENA                795.19  556.95  238.24 (MET)

The worst path ends in ``g_row[2].u_row_quantizer.error[7]``, the error
loop. No setup repair runs before the clock tree in this flow. The 120 ps is
an estimate of a gate's insertion delay, to be replaced by the tree's figure.

Reset in traffic
----------------

``make check-reset-traffic`` ran the locked bench's ``test=resets`` with a
monitor on the branch that added it. Six of its eleven core resets met the
edge queue, a bank queue and the tile count all non-empty (edge queue 1 to
37 records) and every reset cleared all three, with the bench's model
comparisons passing; 43 s. ``make check-reset-traffic-test`` holds the edge
queue count through the reset and fails as it must. The locked bench makes
no access in the first cycle after a reset ends. On the frozen RTL at
5bef7d5 the check gave::

  PASS reset_traffic: 6 of 11 core resets met the edge queue, a bank queue and the tile count all non-empty, and every reset cleared them; bench passes; build 34 s, run 1 s

Not run
-------

The clock tree, routing, sign-off and the own checks on a final database of
2.0. The mutant draw on the frozen RTL left a new survivor in
``config_ring`` (``transfer_want``) that no case or proof answers yet.
