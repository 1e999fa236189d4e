Power by unit at synthesis
==========================

This record gives the area and the workload power of every unit for
release 1.1 (RTL of 6c02077) and release 2.0 (RTL of 5bef7d5, the same as
the tree), both synthesized by today's flow with every module kept. The
power comes from the locked bench's workload run on each netlist. All runs
used 4 threads.

Method
------

``make unit-power`` simulates ``test=workload`` with ``+period_ns=1.0`` on
the netlist of ``make unit-area`` in Verilator. The cells are zero-delay
models written from the SS Liberty, the clock gates use the latch model of
the reset traffic check, and the macros use the bench's models. The kit's
own cell models race in Verilator: in a test of three flops on one clock,
an ungated flop took its neighbour's new value. A monitor
beside the bench records SAIF activity from the first record of tile 2 to
the first record of the last tile, which is the window of sign-off's
``[power]`` section (``steady_start_ns`` to ``steady_end_ns``). The run
fails unless the bench passes and both window edges agree with the bench's
figures.

OpenSTA then reads the SS corner of sign-off's power check (RVT, LVT and
SLVT files of the kit and the two macro models), once with the functional
SDC to find the groups and once for the power. The power session takes only
the ports' drivers and loads from the SDC and every pin's activity from the
SAIF, as sign-off does, and there are no wire loads. Groups are also formed
as sign-off forms them:

.. list-table::
   :header-rows: 1

   * - Column
     - Instances
   * - clock
     - every instance with a clock on an output; at synthesis these are the
       clock gates, since there is no tree
   * - register
     - the registers, clock pin power included (OpenSTA does not split it
       out)
   * - logic
     - everything else
   * - macro
     - the SRAMs: their Liberty power plus sign-off's estimates of 4.5 mW
       for each 256x128 and 2.5 mW for each 256x64 macro

The synthesized netlist has no clock tree, so one clock driver would load
every sink and give slews of 4 to 6 ns. OpenSTA caps a pin's toggle rate at
one per slew, which cut the macros' clock power to a sixth in a first
attempt. Every clock pin and clock gate output is therefore given a 25 ps
transition, the worst clock-pin slew of the routed release 1.1.1 at TT
(``--clock-slew-ps``). Data pins keep their computed slews: 114 scan enable
pins of the clock gates lie above 320 ps in 2.0, none in 1.1, and they do
not toggle.

Synthesis by unit
-----------------

The first run on the tree's ``make unit-area`` netlist failed::

   FAIL unit_power: the workload fails on the netlist (exit 0): ERROR detail: tile 0 word 0
   (row 0, columns 0..15): expected bb04f31bb04f31bb, seen 0000000000000000

The lane dispatch pointer had four flops instead of three. ORFS's
hierarchical mode runs its first coarse pass without ``SYNTH_ARGS``, so
``-nofsm`` did not reach it and Yosys recoded the state machines, the fault
of the record "Gate simulation: a state machine recoded by synthesis".
``make unit-area`` now marks every design module of the elaborated RTLIL
``keep_hierarchy`` and synthesizes through the flat path with the flow's
own settings. The units stay as before, and only the recoded modules move:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells 1.1
     - Cells 2.0
     - Flops 2.0
     - Area 1.1 (um2)
     - Area 2.0 (um2)
   * - hierarchical mode, state machines recoded
     - 100,153
     - 80,034
     - 13,760
     - 12,780.2
     - 10,705.2
   * - modules kept, ``-nofsm``
     - 99,691
     - 80,264
     - 13,759
     - 12,734.3
     - 10,718.7

In 2.0 the lane dispatch went from 83 cells and 9 flops to 57 and 8, and
the lanes, quantizers and divider grew by 78, 20 and 158 cells. On the new
netlists the workload passes, with the same figures as the RTL::

   FIGURE updates_per_cycle 1.493
   FIGURE steady_start_ns 2453
   FIGURE steady_end_ns 19573
   FIGURE cycles 29158
   BENCH PASS

Results
-------

``make unit-power-compare`` (16 min 51 s) synthesized both trees, ran both
workloads and printed::

   PASS unit_power: 93.346 mW (41.0 mW of macro estimates), window 2361 to 19465 ns at 1.0 ns, 100.0% of 338624 pins annotated, 14698 clock pins at 25 ps, 0 data pins over 320 ps; build 314 s, simulation 36 s, total 401 s
   PASS unit_power: 83.624 mW (41.0 mW of macro estimates), window 2453 to 19573 ns at 1.0 ns, 100.0% of 270283 pins annotated, 13997 clock pins at 25 ps, 114 data pins over 320 ps; build 228 s, simulation 22 s, total 299 s

The first line is release 1.1, whose window is that of the earlier sign-off
runs (2,361 to 19,465 ns).
Area is standard-cell area and power is at SS:

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Area 1.1 (um2)
     - Area 2.0 (um2)
     - Power 1.1 (mW)
     - Power 2.0 (mW)
     - Change
   * - sram_256x128
     - 8
     - 236.5
     - 236.5
     - 59.092
     - 59.093
     - +0.0%
   * - sram_256x64
     - 2
     - 31.3
     - 31.3
     - 10.680
     - 10.680
     - +0.0%
   * - bank_rmw
     - 4
     - 2,097.0
     - 1,649.9
     - 5.299
     - 2.086
     - -60.6%
   * - cell_lane
     - 3
     - 2,161.8
     - 2,168.3
     - 4.586
     - 4.540
     - -1.0%
   * - bank_xbar
     - 1
     - 2,041.8
     - 1,603.2
     - 3.485
     - 1.419
     - -59.3%
   * - slope_divider
     - 1
     - 1,462.5
     - 821.2
     - 2.914
     - 0.736
     - -74.7%
   * - row_quantizer
     - 4
     - 1,731.6
     - 1,766.9
     - 2.870
     - 2.889
     - +0.6%
   * - edge_setup
     - 1
     - 1,022.0
     - 848.0
     - 1.550
     - 0.407
     - -73.7%
   * - gray_pack
     - 1
     - 429.5
     - 430.0
     - 0.761
     - 0.761
     - +0.0%
   * - tile_sweep
     - 1
     - 497.7
     - 398.0
     - 0.631
     - 0.348
     - -44.8%
   * - config_ring
     - 1
     - 694.8
     - 483.0
     - 0.618
     - 0.087
     - -85.9%
   * - top
     - 0
     - 2.7
     - 2.7
     - 0.420
     - 0.420
     - -0.0%
   * - edge_queue
     - 1
     - 175.5
     - 130.0
     - 0.376
     - 0.095
     - -74.6%
   * - mem_bist
     - 1
     - 141.1
     - 141.1
     - 0.047
     - 0.047
     - -0.1%
   * - lane_dispatch
     - 1
     - 6.4
     - 6.4
     - 0.011
     - 0.011
     - -0.1%
   * - reset_sync
     - 2
     - 2.1
     - 2.1
     - 0.003
     - 0.003
     - -0.0%
   * - total
     - 
     - 12,734.3
     - 10,718.7
     - 93.346
     - 83.624
     - -10.4%

The power splits as follows (mW):

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock 1.1
     - Clock 2.0
     - Register 1.1
     - Register 2.0
     - Logic 1.1
     - Logic 2.0
     - Macro 1.1
     - Macro 2.0
   * - sram_256x128
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.416
     - 0.416
     - 58.676
     - 58.677
   * - sram_256x64
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.035
     - 0.035
     - 10.646
     - 10.646
   * - bank_rmw
     - 0.490
     - 0.188
     - 2.916
     - 1.271
     - 1.893
     - 0.628
     - 0.000
     - 0.000
   * - cell_lane
     - 0.000
     - 0.000
     - 2.510
     - 2.512
     - 2.076
     - 2.028
     - 0.000
     - 0.000
   * - bank_xbar
     - 0.000
     - 0.056
     - 2.265
     - 0.490
     - 1.220
     - 0.874
     - 0.000
     - 0.000
   * - slope_divider
     - 0.000
     - 0.044
     - 2.387
     - 0.393
     - 0.528
     - 0.298
     - 0.000
     - 0.000
   * - row_quantizer
     - 0.088
     - 0.088
     - 0.806
     - 0.805
     - 1.977
     - 1.996
     - 0.000
     - 0.000
   * - edge_setup
     - 0.000
     - 0.019
     - 1.126
     - 0.167
     - 0.424
     - 0.220
     - 0.000
     - 0.000
   * - gray_pack
     - 0.000
     - 0.000
     - 0.603
     - 0.603
     - 0.158
     - 0.158
     - 0.000
     - 0.000
   * - tile_sweep
     - 0.051
     - 0.016
     - 0.315
     - 0.109
     - 0.265
     - 0.222
     - 0.000
     - 0.000
   * - config_ring
     - 0.000
     - 0.002
     - 0.421
     - 0.041
     - 0.197
     - 0.044
     - 0.000
     - 0.000
   * - top
     - 0.419
     - 0.419
     - 0.000
     - 0.000
     - 0.001
     - 0.001
     - 0.000
     - 0.000
   * - edge_queue
     - 0.000
     - 0.007
     - 0.276
     - 0.057
     - 0.100
     - 0.031
     - 0.000
     - 0.000
   * - mem_bist
     - 0.000
     - 0.000
     - 0.001
     - 0.001
     - 0.046
     - 0.046
     - 0.000
     - 0.000
   * - lane_dispatch
     - 0.000
     - 0.000
     - 0.008
     - 0.008
     - 0.003
     - 0.003
     - 0.000
     - 0.000
   * - reset_sync
     - 0.000
     - 0.000
     - 0.002
     - 0.002
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - total
     - 1.048
     - 0.839
     - 13.637
     - 6.461
     - 9.339
     - 7.001
     - 69.321
     - 69.322

The workload draws 83.6 mW at synthesis in 2.0 against 93.3 mW in 1.1. The
macros are 69.3 mW of both, so the standard cells fall from 24.0 to
14.3 mW (40%). Register power falls from 13.6 to 6.5 mW, mostly in the
divider, the crossbar, the bank engines, the edge setup and the register
ring. Their flops moved behind clock gates, and the divider also lost 903
flops. The clock column falls from 1.05 to 0.84 mW although 2.0 has 114
gates against 13: the 28 gates of the bank engines draw 0.19 mW against
0.49 mW for the 4 of 1.1, and the new gates of the crossbar, divider, edge
setup, ring and queue draw 0.13 mW together. Logic power falls by 2.3 mW,
where the feedback multiplexers went. The lanes, quantizers, gray packer,
BIST and macros change by 1% or less.

These figures are lower than sign-off's, which sees the wires, the clock
tree, the buffers and the hold cells. On the routed release 1.1.1 sign-off
gave 39.0 mW in standard cells and 28.5 mW from the macro models, against
24.0 and 28.3 mW here.

Routed designs
--------------

``make unit-power-routed`` groups sign-off's ``power/instances.tsv`` of a
routed design by unit, with the final netlist (``ROUTED_NETLIST``) for the
connectivity. Flops and clock gates keep their unit in their names. Any
other cell takes the unit that most of the cells on its outputs have, else
the one that most of its drivers have, and this repeats until nothing
changes, so a chain of buffers takes the unit at its end. Groups follow the
clock from the clock ports through buffers, inverters and gates to the
registers. There is no routed 2.0 design yet, so ``make unit-power-test``
checks the grouping on the synthesized flat netlist of ``make synth`` with
an instance file that it writes itself, in which each cell draws 1 uW per
um2 of its area::

   PASS unit_power: 13854 instances by name, 57437 by connectivity in 20 rounds; unattributed 9 cells, 0.001 mW (0.00%), 0.6 um2 (0.01%); 114 clock instances

The 9 cells left are the tie cell and the eight buffers of the scan
outputs, which belong to no unit. That instance file is test input, not a
measurement.

Checks
------

Each mode fails on a broken input (``make unit-power-test``)::

   PASS unit-power-cut-line-test: failed as it must, FAIL unit_power: .../instances_cut.tsv:500: cannot read '_066400_	INVx1_ASAP7_75t_L	4.374000e-08	0	0'
   PASS unit-power-cut-netlist-test: failed as it must, FAIL unit_power: verilator cannot build the bench on the netlist: %Error: .../netlist_cut.v:540191:4: syntax error, unexpected end of file

The failing workload above is the check on a simulation that fails.

Open
----

- The clock column holds no tree and no clock pin power of the flops,
  which stays in the register column. The 25 ps clock transition is an
  assumption, and the SS slew of a real tree is likely larger.
- Activity is counted once per time step, so glitches are not counted, as
  in sign-off. A bit that is high when the window opens counts one toggle
  too many.
- The routed mode's grouping is checked only on the synthesized netlist
  with a stand-in instance file; on the routed netlists below, only the
  sum is compared with sign-off's total.

Routed release 2.0
------------------

``make unit-power-routed`` on the final netlist of the second 2.0 pass
(flow 82810e2) and the ``power/instances.tsv`` of its ``make signoff`` run
at ae007a8 (runs record Release 2.0, second pass). Flops and gates are
attributed by name (13,854 instances), the other cells by connectivity in
27 rounds (63,763); what stays unattributed is 1.0 um2 and 0.003 mW. Power
is at SS on the workload, in mW, with the macro estimates of the limits
file included. The last column is the total of the first pass's final
netlist, from the same command on its ``--only`` power run (runs record
Release 2.0 layout):

.. list-table::
   :header-rows: 1

   * - Unit
     - Area (um2)
     - Clock
     - Register
     - Logic
     - Macro
     - Total
     - Total, first pass
   * - cell_lane (3)
     - 2,297.6
     - 2.535
     - 2.727
     - 1.998
     -
     - 7.261
     - 7.301
   * - bank_rmw (4)
     - 2,235.5
     - 1.588
     - 1.500
     - 1.123
     -
     - 4.211
     - 4.441
   * - row_quantizer (4)
     - 1,907.2
     - 0.603
     - 0.882
     - 2.260
     -
     - 3.744
     - 3.825
   * - bank_xbar
     - 1,400.4
     - 0.927
     - 0.578
     - 0.635
     -
     - 2.140
     - 2.207
   * - gray_pack
     - 495.8
     - 0.659
     - 0.636
     - 0.122
     -
     - 1.417
     - 1.440
   * - slope_divider
     - 861.2
     - 0.233
     - 0.446
     - 0.204
     -
     - 0.884
     - 0.888
   * - edge_setup
     - 991.4
     - 0.189
     - 0.192
     - 0.210
     -
     - 0.591
     - 0.609
   * - tile_sweep
     - 432.2
     - 0.151
     - 0.136
     - 0.275
     -
     - 0.563
     - 0.583
   * - edge_queue
     - 182.6
     - 0.100
     - 0.065
     - 0.035
     -
     - 0.200
     - 0.214
   * - config_ring
     - 645.8
     - 0.068
     - 0.047
     - 0.059
     -
     - 0.174
     - 0.167
   * - mem_bist, lane_dispatch, top, reset_sync
     - 183.7
     - 0.070
     - 0.013
     - 0.073
     -
     - 0.155
     - 0.160
   * - sram_256x128 (8) and sram_256x64 (2)
     - 166.5
     - 0.132
     - 0.000
     - 0.289
     - 69.426
     - 69.848
     - 69.856
   * - unattributed
     - 1.0
     - 0.003
     - 0.000
     - 0.000
     -
     - 0.003
     -
   * - total
     - 11,800.9
     - 7.258
     - 7.222
     - 7.284
     - 69.426
     - 91.190
     - 91.693

The second pass's sign-off gave 91.19 mW, the sum above. The routed clock
column holds the tree's buffers and gates that feed each unit, so it is
larger than at synthesis (0.84 mW), where there is no tree. Against the
first pass, the bank engines draw 0.23 mW less and the lanes and
quantizers 0.04 and 0.08 mW less; this record does not split that change
by cause (the second pass differs in its chain order, tree and hold
cells, as its run record says). No routed database of release 1.1 exists on
this machine, so the routed before-and-after comparison is by totals only:
release 1.0 drew 108.44 mW in sign-off, 39.0 of it in standard cells,
against 21.8 here.
