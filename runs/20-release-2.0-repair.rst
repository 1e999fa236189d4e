Release 2.0 repair pass
=======================

Release 2.0 with three RTL repairs, laid out once from synthesis on, with
the flow of release 2.0's second pass. Every run is at 8 threads on this
machine. The RTL is that of c777590, and the flow that of 28ae3e5, whose
only flow change is the descent trim below.

The three defects
-----------------

- A tile's last pixels took the thresholds of the tile two places later.
  The quantizers read the live thresholds of the set as each pixel enters,
  and the sweep freed the set three cycles after its last read, while the
  last word column was still being handed out. A tile waiting at the
  barrier then started on the set and replaced its thresholds under pixels
  62 and 63 of rows 60 to 63. Each pixel now carries its set to the
  quantizers, and the set is free once its last pixel has entered them.
- Back-to-back tiles were swept every 1,028 cycles. A sweep started only
  once the previous one had ended and then primed for three cycles. The
  last word column issues no read, so the next set's first column is now
  read in that slot, and the stream runs on across the tile boundary.
- The core took a configuration from a ring held in reset. The transfer
  request flop has a synchronous reset on ``ring_clk``, so a request that
  powered up high stayed up until the ring's first clock edge, and the core
  took it with its own reset alone as the qualifier. The ring's
  synchronized reset now clears a third reset synchronizer on ``clk``,
  which blocks the take and the acknowledge and holds the status request
  low.

``make release-repair-test-old`` runs the repair bench
(``tests/release_repair_tb.sv``) on the RTL of 5bef7d5, on 3 and 4 lanes,
and every test fails there as it must:

.. code-block:: text

   3 lanes thresholds: FAIL cycle 6965: tile k word 252 (row 60, pixels 48 to 63) = 0x0f00000000000000, expected 0x0000000000000000
   4 lanes sweep_period: FAIL cycle 10711: period 1028 cycles from the third tile on, at most 1024 allowed
   4 lanes ring_reset: FAIL cycle 3657: ring clock stopped: edge_ready rose 259 cycles after the core reset release, with ring_rst_n low

On the repaired RTL every test passes on both lane counts, with a period of
1,024 cycles and ``edge_ready`` rising 29 cycles after the ring's release.
``signoff run --only lock,design,bench,mutants,coverage`` on that RTL
passed all five, with ``bench_sweep_period`` 1,024 (1,028 before) and the
workload's figures unchanged. The draw of mutants caught 29 of 30 and 20 of
20 in control logic; the survivor is the lane walk mutant at
``rtl/cell_lane.sv`` line 121 that ``make mutant-proofs`` proves equivalent.
A trial of ``--only crossings`` on the new floorplan database passed 9 of
9, with the ring's reset into ``u_ring_reset_core`` as a reset crossing.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis (71,386 cells, 13,737 flops)
     - 2.4
   * - floorplan
     - 1.7
   * - global placement
     - 6.9
   * - detailed placement
     - 1.6
   * - scan stitch
     - 5.7
   * - tree
     - 26.0
   * - tree repair
     - 4.1
   * - global route and repair
     - 26.0
   * - detailed route (19,375 to 1,816, 846, 13, 1, 1 and 0 violations)
     - 74.6
   * - first ECO, final stage and views
     - 35
   * - second ECO (descent below), final stage and views
     - 36.2

Tree and global route
---------------------

The tree stage's trim left the banks at 8.0, 5.2, 9.7 and 11.9 ps and the
ring at 12.1 ps at FF (earliest arrivals, placement estimates), and its
repair ended at +4.5 ps of setup at SS and +8.8 ps of hold at FF with 1,477
hold cells. 11,935 of 13,713 scan hops join two flops on one leaf.

Global route had no overflow (19.5% of the capacity used; M2 47.5%, M3
40.4%, M4 26.7%). After the trim on its wires the banks were 11.6, 6.4,
10.6 and 18.9 ps and the ring 13.0 ps, and the repair ended at -2.8 ps of
setup at SS (``u_edge_setup.hold_acc[30]``) and +12.0 ps of hold at FF with
2,100 hold cells. The detailed route was started from there.

ECO
---

On the routed database with its extraction the leaf trim took bank 3 from
19.8 to 19.0 ps at FF (earliest arrivals), and the descent then stopped at
its first step with no change. ``make check-clocks`` on the ECO's database
failed:

.. code-block:: text

   func FF clk: g_bank[3] registers 20.6 ps apart (at most 20 at FF), earliest g_bank[3].u_bank_rmw.read_cover[19]$_DFF_P_, latest g_bank[3].u_bank_rmw.sw_rdata[1]$_DFF_P_

A table of bank 3's leaves at FF on that database showed the cause. About
ten leaves of three feeds (``add_clk`` and ``read_clk``) lay within 1 ps of
the earliest arrival, 217.3 to 218.3 ps, and the ``sweep_clk`` leaves behind
their BUFx4 pads formed the late end, up to 236.3 ps. Moving any single
cell at one end left another register within 0.2 ps of it, so no step
narrowed the bank by the descent's step. The descent now takes the cells
above every register within 1 ps of either end, and when no change narrows
the region it keeps one that does not widen it and leaves fewer registers
at the ends (``flow/clock_descent.tcl``, 28ae3e5). A trial on
``route/route.odb`` (a session of its own, 2 minutes) took bank 3 from 19.0
to 15.9 ps, and the ECO run again gave the same 14 steps:

.. code-block:: text

   clock_descent: bank 3 step 1, clkbuf_2_2_0_g_bank\[3\].u_bank_rmw.add_clk BUFx12_ASAP7_75t_L to BUFx8_ASAP7_75t_L, 19.0 ps, 56 registers at the ends
   clock_descent: bank 3 step 2, clock_leaf_pad_218_0 BUFx4_ASAP7_75t_L to BUFx2_ASAP7_75t_L, 18.9 ps, 46 registers at the ends
   clock_descent: bank 3 step 7, clock_leaf_pad_211_0 BUFx4_ASAP7_75t_L to BUFx2_ASAP7_75t_L, 16.7 ps, 82 registers at the ends
   clock_descent: bank 3 step 14, clock_leaf_pad_210_0 BUFx4_ASAP7_75t_L to BUFx2_ASAP7_75t_L, 15.9 ps, 56 registers at the ends
   clock_descent: bank 3, 95 leaves and 50 feeds, 19.0 ps apart at FF before, 15.9 after, 14 cells resized
   eco: routed database setup 20.7 ps, hold 3.4 ps, 0 slew and 0 capacitance misses, 0 scan enable pins under 4 ps of hold
   eco: 62 cells added or resized
   eco: 83 nets routed again
   eco: routed with 0 violations

Nine of the steps put a ``sweep_clk`` pad on BUFx2 and one put a
``read_clk`` pad on BUFx4f. The timer found each of them narrowing the bank
or thinning an end; why the smaller pads bring the late leaves earlier was
not examined further. ``make check-clocks`` on the new ECO database then passed, with
banks of 16.0, 8.0, 12.1 and 18.0 ps and the ring 13.5 ps at FF.

Sign-off
--------

``make -j2 signoff`` on the working build at 28ae3e5, with the views of
this layout copied into ``views/`` (03:39 to 04:21 UTC):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 475 s
   PASS  power        4 of 4 items passed, 996 s
   PASS  ir           2 of 2 items passed, 1331 s
   PASS  gatesim      16 of 16 items passed, 1343 s
   PASS  drc          3 of 3 items passed, 1682 s
   PASS  mutants      2 of 2 items passed, 1855 s
   PASS  faults       4 of 4 items passed, 142 s
   figures: ... bench_sweep_period=1024 synth_cells=71386 die_area_um2=43677 core_area_um2=41853 cell_area_um2=11810 wire_length_um=5.4568e+05 power_mw=91.288 period_ns=1 setup_slack_ns=0.020697 hold_slack_ns=0.003333 ...
   SIGNOFF PASS drumlin_rast: 30 passed; not applicable: frozen, antenna, levels, record
   PASS ir_margin: worst rail 1.732% at 1.25 x peak-workload power (at most 3% per rail), build/signoff/drumlin_rast/report.json

Every own check passed, 7 of 7 and the target checks 11 of 11, among them:

.. code-block:: text

   PASS scan_flops: 13721 scan flops with SE on scan_en, 16 non-scan flops, in u_core_reset and u_ring_reset and u_ring_reset_core and 5 clock-domain synchronizers
   PASS scan_shift: 8 chains shift 13721 flops at 100 MHz (lengths 1840, 1841, 1841, 1841, 1841, 1841, 1841, 835), /work/main/build/flow/final/final.odb
   PASS bist_netlist: 10 of 10 macros pass March C- through the register ring (BIST_FAIL 000, edge_ready low 5377 cycles, 1 status read, 57 s, /work/main/build/flow/final/final.v)
   func   FF     clk       12894 registers   218.5   239.8   274.9   56.4
                          region skew: g_bank[0] 16.0, g_bank[1] 8.0, g_bank[2] 12.1, g_bank[3] 18.0
   func   FF     ring_clk    843 registers   120.6   126.2   134.1   13.5

The worst setup path at SS runs from ``u_tile_sweep.px_row_start`` to a
row quantizer's ``limit`` register (+20.7 ps), and the worst hold path at FF
from ``u_bank_xbar.req_addr[22]`` to ``g_bank[2].u_bank_rmw.mem_addr[6]``
(+3.3 ps). The ring's reset into the core is timed as a recovery check,
+778 ps at SS. Power at SS on the workload is 91.29 mW (clock 7.40,
sequential 7.24, combinational 7.22, macros 69.43, an estimate for the
macros), and the static drop is 1.03% on VDD and 1.39% on VSS, 1.29% and
1.73% at 1.25 times the power. ``make hold-classes`` on the final database
counts 2,100 hold cells: 261 on scan hops, 327 on ports, 10 at macros and
1,502 register to register.

.. list-table::
   :header-rows: 1

   * - Figure
     - Repaired design
     - Second pass (released 2.0)
   * - ``bench_sweep_period``
     - 1,024 cycles
     - 1,028 cycles
   * - Setup, func, SS
     - +20.7 ps
     - +18.1 ps
   * - Hold, func, FF
     - +3.3 ps
     - +4.0 ps
   * - Power, workload, SS
     - 91.29 mW
     - 91.19 mW
   * - Bank spreads at FF
     - 16.0, 8.0, 12.1, 18.0 ps
     - 10.0, 13.1, 8.0, 16.7 ps
   * - Standard cells routed
     - 77,823
     - 77,612
   * - Hold cells
     - 2,100
     - 2,290

Not run or not checked
----------------------

- No release run (``signoff run --release``) was made of the repaired
  design, and it is not a release.
- The repair bench reproduces the ring's power-up case through the ports:
  a core reset holds up a request that the ring has launched, once with
  ``ring_clk`` stopped and once with it running. A ``transfer_data`` that
  powers up with bit 256 set, and the status handshake into a ring in
  reset, are not tested.
- Unit power was not measured again on this netlist.
