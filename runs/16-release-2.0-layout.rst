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
