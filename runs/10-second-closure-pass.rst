Second closure pass: hold, slew and the tree's own bounds
=========================================================

This pass works the three classes that runs/09-closure-pass.rst left open
(hold at FF, signal slew at FF, the project's clock skew bounds) and the
ECO stage, and ends in one ``make signoff`` in a clean clone with
``build/`` empty. The flow ran in ``/var/cache`` from a clone of the
repository on 8 threads. Synthesis to the scan stage ran at commit 0c4c073;
each later commit changed only stages that had not yet run when it was
pulled into the clone, and the tree stage and everything after it ran at
commit e061bc0 (tree at 699d882, whose tree script e061bc0 keeps). The
sign-off ran at commit f6150f4, which adds the views of this build (``make signoff ECO=0``).

Runs of this pass
-----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Stages
     - What it showed
   * - 1 (7d9e1bd)
     - tree, global route; stopped in detailed routing
     - Own leaves and the quantizer leaf worked. With the new placement,
       bank 3's set-1 macro took a clock tap from a leaf 58.1 um away in
       place of its engine's gate at 60.5 um, beyond the 60 um reach, and
       was clocked 21 ps after its bank; the tree stage's hold repair then
       needed 2,576 cells (1,683 in runs/09) and global route 4,388 in all.
       Global route's hold repair left a divider register's D input at
       -4.6 ps, behind a leaf whose input wire took 48 ps, which the scan
       input chain does not take.
   * - 2 (699d882)
     - tree; global route stopped
     - Gate reach 80 um: every bank macro taps its gate again, 1,691 hold
       cells after the tree. Global route stopped with signal 11 in
       ``sta::Properties::getProperty(sta::PathEnd*)``: the chain loop asked
       for each endpoint's setup path while it still walked the hold path
       ends, and ``find_timing_paths`` frees the ends of its previous call.
   * - 3 (e061bc0)
     - global route to sign-off
     - the record below

Signal slew at FF (electrical)
------------------------------

The 27 pins over 320 ps in runs/09 were all loads of one net, ``net4940``, a
BUFx10 that the placement repair added, driving 87 loads packed in a 16 by
15 um square. At FF its loads saw 332 ps (313 ps at SS) with 100 ps of wire
delay on about 120 um of M2 and M3, while the placement estimate gave 124
ps. Pin capacitance is higher at FF in this kit, which is why only FF
failed. Every other net stayed under 300 ps at FF; nets of 60 to 77 loads
read 220 to 270 ps. The repairs at placement, scan and global route now cap
fanout at 64, the flow's own limit: the placement repair found 48 fanout
violations and inserted 111 buffers in 67 nets.

Sign-off of run 3 found no pin over the limit at any corner: the worst is
``_145947_/A`` at 286 ps at FF, 283 ps at SS. The electrical check still
failed, only on its pending row of runs/09 ("nothing fails under the pending
row"), which is removed now.

Hold at FF (slack)
------------------

Global route's hold repair keeps its 12 ps margin at FF. In run 3 it
inserted 1,614 hold buffers and stopped (``RSZ-0064``) with the divider
register ``u_edge_setup.u_divider.side_q[544]`` 3.8 ps short at its D input
and others under the margin. Its capture leaf's input wire takes 48 ps in the
placement estimate (146 ps of slew at the leaf buffer's input, on a level-6
net of 22 loads), so launch and capture lie far apart. Global route now puts
a chain of BUFx2 in front of each endpoint that stays under the margin, one
buffer for each 10 ps it lacks, where its setup slack at SS covers 30 ps for
each buffer and 20 ps more. Three rounds::

   global_route: 31 endpoints under the 12.0 ps hold margin get hold buffers
   global_route: u_edge_setup.u_divider.side_q[544]$_DFFE_PN_/D at -3.8 ps gets 2 hold buffers
   global_route: 7 endpoints under the 12.0 ps hold margin get hold buffers
   global_route: 0 endpoints under the 12.0 ps hold margin get hold buffers

In all 38 endpoints took 40 buffers: 15 scan inputs, 8 D inputs of the
divider, 6 of the crossbar and 8 of the sweep's threshold copy (all D inputs
within 12 ps of their hold bound). Global route then read hold +12.0 ps at
FF and setup +2.9 ps at SS on its own wires, with 3,345 hold cells (3,400
in runs/09).

Detailed routing converged in eight iterations (17,190, 2,201, 1,157, 31,
9, 8, 8 and 0 violations) in 77 minutes on 8 threads, with a peak of 36.3 GB,
and left 610,268 um of signal wire and 1.01 million vias. The ``eco`` stage's
extraction of the routed database then read::

   eco: routed database setup 17.3 ps, hold -1.1 ps, 0 slew and 0 capacitance misses
   u_bank_xbar.req_addr[14]$_DFFE_PN_/SI  290.31  289.16  -1.14 (VIOLATED)

Detailed routing took 13 ps from this scan hop, which global route had left
at the 12 ps margin. The stage repaired it with two hold buffers
(``RSZ-0032``), on this pin and on ``req_addr[26]/SI`` at +2.9 ps, and routed
four nets again. Its detailed route still visits the whole die: the first
iteration took 19.5 minutes and left 92 violations, and the second ran at
about 2 minutes for each tenth. It was stopped in the second iteration so
that the sign-off could end in this session, and ``make signoff ECO=0``
built the final database from the routed one. The ECO stage thus repairs
what sign-off would fail and routes the few changed nets, but its router
pass is not yet short; bounding it (a router window around the changed
nets) is the next step.



Clock skew bounds (make check-clocks)
-------------------------------------

The tree stage now edits the tree that the builder leaves (doc/plan.rst,
Clocks): each row quantizer's 14 error registers get one leaf buffer, fed
from the net above the leaf that held most of them, and a register on an
upper tree net or over 20 um from its leaf driver joins a nearer leaf or
gets a leaf buffer of its own, fed at the depth that brings it nearest its
region's median arrival at FF. In run 3 the quantizers' error registers came
from 6, 4, 4 and 5 leaves onto one each, and 33 registers were off their
leaves: 17 joined a nearer leaf and 16 got a leaf of their own, among them
the phase registers of banks 1 and 2 and the BIST flags that the tree builder
had spread over leaves up to 50 um wide::

   cts: g_bank\[1\].u_bank_rmw.phase$_SDFF_PN0_ off its far leaf clknet_leaf_188_clk_regs (31.9 um), own leaf fed from clknet_5_15_0_clk_regs at 216.2 ps (region median 226.7 ps, nearest leaf 246.1 ps at 31.9 um)
   cts: 33 registers off their leaves, 17 onto a nearer leaf, 16 on leaves of their own

``make check-clocks`` on the tree stage's database, with placement
estimates:

.. list-table::
   :header-rows: 1

   * - Database
     - Bank spread at FF (ps), banks 0 to 3
     - Error spread at SS (ps), rows 0 to 3
     - Whole clock at SS (ps)
   * - runs/09, after the tree
     - 9.9, 31.8, 26.5, 30.9
     - 6.5, 2.9, 3.6, 0.6
     - 91.8
   * - run 3, after the tree
     - 9.3, 15.5, 30.6, 12.6
     - 1.5, 0.8, 1.5, 0.5
     - 75.3

Bank 2 is left. Its own gated tree has a cluster of about 90 registers
(``read_cover``, ``add_addend``) 15 to 20 ps after the rest of the bank, and
its phase register's own leaf came out 11 ps before the median. A third step
was tried on the scan database of runs/09 and not kept: leaves of the banks
and the ring more than 10 ps after their region's median were moved one or
two nets up the tree. Twelve leaves of bank 2 moved; the extra load on the
net above them made their sibling leaves late in turn, and bank 2 went only
from 24.7 to 22.9 ps. The bound stays open with its figure.

``make check-clocks`` on the final database with its extracted wires
(``make signoff``):

.. list-table::
   :header-rows: 1

   * - Bound
     - runs/09
     - This pass
   * - bank spread at FF, banks 0 to 3 (20 ps)
     - 11.5, 70.1, 24.9, 27.3
     - 13.8, 17.6, 30.8, 17.9
   * - ring spread at FF (20 ps)
     - passed
     - 13.9
   * - error registers at SS, rows 0 to 3 (5 ps)
     - 7.5, 2.8, 8.4, 1.0
     - 2.8, 1.1, 2.1, 2.6
   * - whole clock at SS (100 ps)
     - 114.6
     - 89.6

Two misses are left, bank 2 in both modes::

   func FF clk: g_bank[2] registers 30.8 ps apart (at most 20 at FF), earliest g_bank[2].u_bank_rmw.phase$_SDFF_PN0_, latest g_bank[2].u_bank_rmw.read_cover[57]$_DFFE_PP_
   FAIL clock_skew: 2 misses over 2 modes and 3 corners



Sign-off
--------

``make signoff ECO=0`` in the clean clone, at commit f6150f4::

   SIGNOFF FAIL drumlin_rast (not signed off): 27 passed; failed: electrical; open: slack; not applicable: lock, frozen, antenna, levels, record

electrical failed only on its stale pending row (above). lock is not
applicable in a clone that has no lock folder beside it. The planted faults
passed 4 of 4 (781 s); the two release faults were not planted.

Worst path of each mode and corner (sign-off's slack items):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - +17.3, ``g_row[3].u_row_quantizer.error[1]`` to ``error[5]``
     - +5.8, ``g_bank[2].u_bank_rmw.phase`` to ``sweep_read_set``
   * - func TT
     - +155.1, ``gray_ready`` to ``u_gray_pack.gray_data[49]``
     - +5.4, ``gray_ready`` to ``u_gray_pack.gray_valid``
   * - func FF
     - +205.8, ``gray_ready`` to ``u_gray_pack.gray_data[16]``
     - -4.4, ``edge_data[68]`` to ``u_edge_queue.in_data[68]``; 32 of 30,508
       endpoints miss, -39.7 ps in all
   * - shift SS
     - +804.0, ``u_config_ring.transfer_data[58]`` to ``cfg_thresholds[42]``
     - +5.8, as func
   * - shift TT
     - +864.9, as at SS
     - +5.4, as func
   * - shift FF
     - +898.8, as at SS
     - -4.4, as func

The hold misses at FF are new, and most are the edge inputs: the flow read
+19.4 ps on ``edge_data[68]``. Sign-off at FF references the ports' budget
to ``u_edge_setup.u_divider.side_q[688]/CLK``; a fast-corner session with the
flow's SDC on the final database referenced it to
``u_mem_bist.check_flags[11]/CLK`` at 235.8 ps, so the flow saw the inputs
arrive later than sign-off does. The flow reads its SDC before any wire
parasitics and sign-off after, which is the likely cause; it was not shown
in this session. ``signoff help timing`` asks for the SDC to be read again
once the tree is built; the next step is to read it again after the
parasitics in each repair session.

Other figures of the run:

- IR (workload run 2,361 to 19,465 ns, SS): 108.4 mW = 39.0 mW standard cells
  + 69.5 mW macros, of which 41 mW are the specification's estimates and
  the rest comes from the SRAM Liberty models. VDD 1.58% (9.92 mV, at
  ``clkbuf_3_4_0_g_bank[3].u_bank_rmw.gclk``, 230.6, 166.1), VSS 1.69%
  (10.6 mV, at the ``u_queue_low`` macro pin, 10.5, 22.9); 1.97% and 2.11% at
  1.25 times. Drop maps: runs/ir_VDD.png, runs/ir_VSS.png.
- Hold cells 3,345 (``make hold-classes``: scan hops 2,043, port paths 324,
  macro inputs 0, register to register 978; runs/09: 2,005, 472, 0, 923 of
  3,400). Of the 14,610 scan hops, 6,189 stay within one clock leaf and
  need none.
- Router: 0 violations, 610,269 um of signal wire, 1,013,689 vias; DRC
  passed (3 of 3), LVS passed (7 of 7).
- Cells: 91,970 synthesized, 97,382 standard cells in the final database,
  SLVT 5.04% (4,909).
- Own checks: check-targets 11 of 11, scan shift (8 chains, 14,618 flops),
  reset-x, SLVT, views (LEF and three Liberty files, rebuilt 4 of 4), BIST
  (10 of 10 macros, 489 s) and check-ir (2.108% at 1.25 times) pass;
  check-clocks fails on bank 2 as above.
- Stage times in the clean clone (8 threads): synthesis 4 min, floorplan 2,
  global placement 15, placement repair 2.5, scan 8, tree 9, global route
  with repair and chains 33, detailed route 77, ECO extraction and repair 4
  then its router stopped after 27, final and GDS 9, final report 3, views
  8, sign-off 52 (``signoff run`` to its verdict, the own checks beside it).

