Release 2.0 layout
==================

The frozen netlist of release 2.0 (RTL at 5bef7d5) taken through the flow on
its 255.96 x 170.64 um outline. Every run here is at 8 threads on this
machine, in a build folder that started empty at this pass.

Clock tree
----------

The first tree used the stage of release 1.0 unchanged, with only the bank
subtrees added. ``make check-clocks`` on its placed database
(placement estimates) failed on every clock bound:

.. code-block:: text

   func SS clk: registers 226.9 ps apart (at most 100)
   func SS clk: insertion delay up to 672.2 ps (at most 500 at SS)
   func FF clk: g_bank[0] registers 25.1 ps apart (at most 20 at FF)
   func FF clk: g_bank[3] registers 34.5 ps apart (at most 20 at FF)
   shift SS: 16 clock pins see no propagated clock, e.g. u_bank_xbar.flight_set[0]$_DFF_P_/CLK

The tree builder took the 114 gates for sinks with no delay below them and
put up to nine delay buffers ahead of each crossbar entry gate, and the
late registers of the crossbar (672 ps) were those gates' registers. The
far-leaf rule of the release 1.0 stage (20 um) caught 1,094 registers and
gave 956 of them a buffer each. In shift mode the crossbar's flight gate is
held open by ``~rst``, which test_mode holds low, and OpenSTA passes no edge
through such a gate, so the clock check lifts test_mode's case analysis for
its measurement (no clock path passes through logic that test_mode
selects).

The stage was rebuilt in five rounds, each judged on the placed tree by
``make check-clocks``. Doc/plan.rst, section Clocks, lists the steps.

.. list-table::
   :header-rows: 1

   * - Tree (placement estimates)
     - Whole clock at SS
     - Insertion at SS
     - Banks at FF
     - Ring at FF
   * - release 1.0 stage with bank subtrees
     - 226.9
     - 672.2
     - 25.1, 17.5, 14.6, 34.5
     - 14.0
   * - delay buffers removed, gates padded to the ungated tree at FF
     - 137.2
     - 577.4
     - 18.0, 16.2, 20.5, 34.4
     - 14.7
   * - bank subtrees flat and one stage up, leaf splits in place, gates and ungated tree to the latest group
     - 79.4
     - 514.5
     - 17.7, 16.1, 20.7, 28.3
     - 16.4
   * - bank leaves padded, macros padded to lead their region
     - 78.7
     - 514.6
     - 15.0, 13.0, 17.3, 24.6
     - 16.4
   * - core clock and crossbar own leaves balanced at SS (kept)
     - 64.1
     - 503.8
     - 15.0, 13.0, 16.1, 24.2
     - 16.4
   * - late leaves moved one stage up (dropped)
     - 122.1
     - 534.7
     - 15.0, 17.1, 13.7, 21.5
     - 16.4

The scan chains are ordered along the built tree (``flow/scan_order.tcl``):
11,694 of 13,454 hops now join two flops on one leaf net, against 6,445 in
the order by gate and location. In the second round the tree stage's repair
on placement estimates ended at +2.6 ps of setup at SS and -1.2 ps of hold at
FF with 1,952 hold cells, against 3,500 in release 1.0.

Repair and global route
-----------------------

The tree stage's repair (``flow/cts_repair.tcl``, a session of its own,
because the timer crashed in a repair after the chain edits in the tree
session) ended at +4.2 ps of setup at SS and +6.1 ps of hold at FF on
placement estimates, with 1,952 hold cells. ``make hold-classes`` on that
database:

.. code-block:: text

   class                  hold cells   area (um2)
   scan hop                       72         5.25
   port path                     388        28.29
   macro input                    19         1.39
   register to register         1473       107.38
   total                        1952       142.30

Global route had no overflow (18.8% of the capacity used) and, after its
repair with a 12 ps hold margin, -12.1 ps of setup at SS (TNS -41.9 ps, all
on the row 2 quantizer's error loop) and +12.0 ps of hold at FF, with 3,308
hold cells: 365 on scan hops (2,043 in release 1.0), 392 on port paths, 19
on macro inputs and 2,532 between registers. 11,691 of the 13,454 scan hops
join two flops on one leaf, and 2 of those have a hold cell.

Detailed route
--------------

The first iteration of the detailed router took 38 minutes at 8 threads
and left 25,104 violations, most on M2 and M3. A second run of the same
stage had been started beside it by mistake and ran out of memory, and the
kernel stopped it, so these times are longer than the stage alone takes.

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0   1220      0    246      0     72      0      2
   Metal Spacing      118   1160      0   1972      0    124      0     31
   Recheck              9   4177      0   2592      0    512      0     48
   Short                0   2751    112    863     31     75      8     26
   eolKeepOut           0   7305      0    968      0    335      0      9

Wire length was 156,378 um on M2, 212,786 on M3, 101,294 on M4 and 34,417 on
M5, with little above. The global route's uniform 0.25 adjustment on M2 to
M7 leaves the upper layers nearly empty and crowds M2, which the router then
spends its iterations on. Per-layer adjustments that move wire up are the
next change to judge at global route.

A global route of the same database with adjustments of 0.55 on M2, 0.45 on
M3, 0.25 on M4 and 0.1 on M5 to M7 (a session of its own at 4 threads, no
repair) also had no overflow and moved wire up:

.. list-table::
   :header-rows: 1

   * - Layer demand (global-route units)
     - uniform 0.25
     - 0.55, 0.45, 0.25, 0.1
   * - M2
     - 306,206
     - 210,860
   * - M3
     - 362,801
     - 303,222
   * - M4
     - 136,076
     - 223,623
   * - M5
     - 58,625
     - 118,185
   * - M6
     - 79,893
     - 97,987
   * - total wire length (um)
     - 675,765
     - 688,675

It is not yet judged by a detailed route.

The router then went from 25,104 violations to 3,147, 1,875, 50 and 0 in
four more iterations, 108 minutes in all (peak 32.9 GB). The ``eco`` stage
found the routed database at +16.2 ps of setup and +2.2 ps of hold on its
extracted wires with no slew or capacitance miss, and passed it unchanged.

Routed results
--------------

A sign-off run of the final database with ``--only`` size, placement,
macros, grid, routing, antenna, power, ir, corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions, crossings, structure and
goals (11 minutes at 6 jobs):

.. code-block:: text

   PASS  power        4 of 4 items passed, 379 s
   PASS  routing      6 of 6 items passed, 656 s
   PASS  ir           2 of 2 items passed, 674 s
   FAIL  slack        36 of 42 items passed, 349 s
     fail setup/shift/SS: -3.9957 ns (at least 0), scan_en to u_config_ring.u_launch_gate.u_icg/SE; 839 of 42133 endpoints miss
     fail hold/shift/FF: -0.017404 ns (at least 0), scan_en to u_edge_setup.active_scale[13]$_SDFF_PN0_/SE; 5 of 41002 endpoints miss
   FAIL  crossings    6 of 7 items passed, 91 s
     fail unlisted/shift: 4 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to u_ring_reset.stage2 (ring_clk), ...
   goals: die_area_um2 43677 (at most 45800), power_mw 91.693 (at most 106.5);
          the bench goals had no figure, since bench was not in the run

The other 14 checks passed. Power is 91.69 mW at SS on the workload: clock
7.59, sequential 7.22, combinational 7.45 and macros 69.43 mW, so 22.3 mW
in standard cells against 39.0 in release 1.0. The static drop is 1.09% on
VDD and 1.39% on VSS at that power (limit 2.4%). Functional setup is +16.2
ps at SS and hold +1.5 ps at SS and +5.3 ps at FF.

Shift mode fails on ``scan_en`` alone. Its setup paths into the ring's scan
flops and clock gates are timed as ``clk`` to ``ring_clk`` crossings under
the SDC's 1 ns maximum delay, with the 4 ns input delay counted. Its hold
paths to five SE pins miss because the flow repairs hold only in the
functional mode, where ``scan_en`` is held at 0. A reset entry for shift
mode was added to the sign-off configuration afterwards, and ``--only
crossings`` then passed.

``make check-clocks`` on the final database with its extracted wires:

.. code-block:: text

   func   SS     clk       12889 registers   391.5   439.4   475.6   84.1
   func   FF     clk       12889 registers   223.7   259.1   287.4   63.7
                          region skew: g_bank[0] 23.2, g_bank[1] 16.8, g_bank[2] 16.0, g_bank[3] 37.1
   func   FF     ring_clk    843 registers   123.6   132.3   144.2   20.6
   FAIL clock_skew: 6 misses over 2 modes and 3 corners

Insertion and the whole-clock spread now pass, but bank 3 is 37.1 ps
against 24.2 on the placed tree. Global route's clock-pin repair split one
of bank 3's read leaves and resized others after the tree was balanced, and
the extracted wires of the long bank 3 feed differ most from the estimate.
The bank balance has to move after that repair, or be redone on the routed
database as an ECO.

Own checks on the final database
--------------------------------

.. code-block:: text

   PASS scan_shift: 8 chains shift 13462 flops at 100 MHz (lengths 1803, 1804, 1804, 1804, 1804, 1804, 1804, 835)
   PASS slvt_share: 6.92% SLVT (5446 of 78716 standard cells; LVT 73270, RVT 0; 5.33% of cell area)
   PASS reset_xcheck: 2555 cycles checked, 0 unknown outputs
   PASS utilization: 55.47% (cells 10575.9 um2 + macros 12640.3 um2 over core 41852.8 um2)
   FAIL scan_flops: 13462 scan flops, 270 non-scan: u_config_ring.cfg_dose_scale[0]$_DFF_P_ is a DFFHQNx1_ASAP7_75t_L
        outside the reset synchronizers and clock-domain synchronizers; ...
   PASS scan_chains: 8 chains hold all 13462 scan flops, 7 on clk of 1803 to 1804 flops, 1 on ring_clk of 835

The 270 include the 256 core copies of the configuration (240
``cfg_thresholds`` and 16 ``cfg_dose_scale`` flops). In release 2.0 they
load behind the ring's take gate directly from ring-domain registers, and
the scan stage took each of them for the first stage of a synchronizer,
since its rule asks only that D come from another domain through buffers.
The rule needs a second condition, that the flop feed only its second
stage. The other own checks (BIST on the netlist, views, IR margin, reset
traffic) were not run on this database.
