Release 2.0 second pass
=======================

The second full pass of release 2.0 on its 255.96 x 170.64 um outline,
from the floorplan on, with the open items of the first pass (run record
Release 2.0 layout) fixed at their causes. Every run here is at 8 threads on
this machine; the synthesis of the first pass was reused, since its inputs
did not change.

Changes
-------

- Scan (``flow/scan_stitch.tcl``): a synchronizer's first stage must also
  feed, through buffers and inverters, the D of one flop of its own domain
  and nothing else. The scan stage now finds the five handshake
  synchronizers (ten flops) and keeps the 256 configuration copies in the
  chains: seven ``clk`` chains of 1,840 or 1,841 flops and the ``ring_clk``
  chain of 835.
- Shift mode (``flow/sdc/drumlin_rast.sdc``): the ``clk`` to ``ring_clk``
  crossing bound starts at the core's registers. ``scan_en``, the one input
  timed at ``clk`` that reaches ``ring_clk`` registers, is then timed into
  the ring's scan enables as an ordinary path at the shift clock, setup and
  hold. A sign-off run of the first pass's final database with ``--only
  timing`` and the new SDC passed constrained, exceptions, clocks and sdc,
  and shift setup; shift hold still failed on the five SE pins (-17.4 ps),
  which the flow had not repaired.
- Shift hold (``flow/scan_enable_hold.tcl``): global route and the ECO lift
  the case analysis on ``scan_en`` and give each SE pin under the hold
  margin a chain of BUFx2.
- Clock routing: clock nets on M4 to M7, as the tree stage models them. In
  the first pass global route had put 73% of the clock nets' guide length
  on M2 and M3, with twice M5's resistance.
- Leaf trim (``flow/clock_trim.tcl``): each bank's and the ring's leaf
  drivers are sized to balance the region, in the tree stage, at global
  route after the clock-pin repair, and in the ECO on extracted wires.
- Global-route adjustments by layer: 0.55 on M2, 0.45 on M3, 0.25 on M4 and
  0.1 on M5 to M7, in place of 0.25 on all.

The leaf trim on the first pass's routed database with its extracted wires
(a session of its own, no routing) took the banks from 20.9, 15.6, 14.8 and
33.8 ps to 15.2, 10.5, 10.2 and 26.6 ps, and the ring from 18.7 to 17.3 ps
(earliest arrivals at FF). Its first version timed the tree stage's leaves
on placement estimates without estimating again after each size change; the
estimator drops a resized cell's nets until it runs again, so that version
was stopped and the stage run again with the estimate refreshed.

Stage times
-----------

Wall times at 8 threads, from the stage's start to its database (the two
runs that were stopped and run again are counted once, as run again):

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - floorplan
     - 1.2
   * - global placement
     - 5.9
   * - detailed placement
     - 1.4
   * - scan stitch
     - 4.4
   * - tree (with about 6 minutes of leaf trim)
     - 26.5
   * - tree repair
     - 5.3
   * - global route and repair (with about 3 minutes of leaf trim)
     - 31.5
   * - detailed route
     - 87
   * - ECO (extraction, trim, repair, detailed route of 126 nets; stopped)
     - 36

Tree stage
----------

The trim in the tree stage, after the leaf pads:

.. code-block:: text

   clock_trim: bank 0, 692 registers on 92 leaves, 13.5 ps apart at FF before, 8.8 after, 63 leaf drivers resized
   clock_trim: bank 1, 692 registers on 89 leaves, 7.8 ps apart at FF before, 7.8 after, 0 leaf drivers resized
   clock_trim: bank 2, 692 registers on 91 leaves, 14.1 ps apart at FF before, 8.8 after, 75 leaf drivers resized
   clock_trim: bank 3, 692 registers on 91 leaves, 15.8 ps apart at FF before, 15.2 after, 79 leaf drivers resized
   clock_trim: ring, 841 registers on 116 leaves, 14.9 ps apart at FF before, 9.4 after, 99 leaf drivers resized

``make check-clocks`` on the placed tree (``cts_tree.odb``, placement
estimates) then gave banks of 9.7, 10.7, 21.6 and 26.7 ps at FF, the ring
9.7 ps, a whole-clock spread of 77.2 ps and insertion up to 505.4 ps at SS.
Banks 2 and 3 grew again after the trim: the later steps of the stage (the
core clock's balance at SS, the macro taps and the own leaves of far
registers) come after it, and bank 3's latest registers are on a leaf
buffer of 20 registers and two own leaves that those steps placed and
padded (267 to 269 ps at FF, against 242 ps for its earliest leaf). The
trim belongs at the end of the stage; that is for the next pass.

The chains were ordered along the tree: 11,910 of 13,710 scan hops join two
flops on one leaf net. The tree stage's repair ended at +6.4 ps of setup at
SS and +8.8 ps of hold at FF on placement estimates, with 1,695 hold cells
(1,952 in the first pass).

Global route
------------

The first global-route run of this pass stopped 26 minutes in: a comment in
``flow/global_route.tcl`` was edited while the stage ran, and OpenROAD reads
its script as it goes, so the session read a broken line. The stage was run
again unchanged.

No overflow (19.3% of the capacity used; M2 47.1%, M3 39.9%, M4 26.3%).
The trim after the clock-pin repair, on global-route wires:

.. code-block:: text

   clock_trim: bank 0, 692 registers on 93 leaves, 10.8 ps apart at FF before, 10.6 after, 16 leaf drivers resized
   clock_trim: bank 1, 692 registers on 89 leaves, 9.7 ps apart at FF before, 9.7 after, 0 leaf drivers resized
   clock_trim: bank 2, 692 registers on 96 leaves, 21.0 ps apart at FF before, 17.1 after, 19 leaf drivers resized
   clock_trim: bank 3, 692 registers on 95 leaves, 26.8 ps apart at FF before, 21.7 after, 42 leaf drivers resized
   clock_trim: ring, 841 registers on 116 leaves, 10.0 ps apart at FF before, 10.0 after, 0 leaf drivers resized

The repair with global-route wires ended at -5.4 ps of setup at SS (TNS
-13.7 ps, on the row quantizers' error loops, as in the first pass, which
ended at -12.1 ps here and +16.2 ps once routed) and +12.0 ps of hold at FF,
with 2,284 hold cells (3,308 in the first pass). The scan enable repair put
one BUFx2 on each of the five SE pins of ``u_edge_setup.active_scale`` that
had missed shift hold in the first pass (3.9 to 4.9 ps against the 12 ps
margin).

``make hold-classes`` on the global-route database:

.. code-block:: text

   class                  hold cells   area (um2)
   scan hop                      290        21.14
   port path                     337        24.57
   macro input                     9         0.66
   register to register         1648       120.14
   total                        2284       166.50

11,908 of the 13,710 scan hops join two flops on one leaf, and 2 of those
have a hold cell; the hops between leaves carry the other 288.

Detailed route
--------------

The detailed router went from 19,803 violations after its first iteration
(27 minutes) to 1,868, 975, 7 and 0, in 87 minutes in all, against 108
minutes (beside a second run of the stage) and 25,104, 3,147, 1,875, 50 and
0 in the first pass. Peak memory was about 31 GB. Wire length was 543,203
um: 113,523 on M2, 174,224 on M3, 129,974 on M4, 66,475 on M5 and 55,202 on
M6, where the first pass had 156,378 um on M2 and 34,417 on M5.

ECO
---

On the routed database with its extracted wires, the leaf trim (regions
over 17 ps at FF, earliest arrivals) found:

.. code-block:: text

   clock_trim: bank 0, 692 registers on 93 leaves, 9.3 ps apart at FF before, 9.3 after, 0 leaf drivers resized
   clock_trim: bank 1, 692 registers on 89 leaves, 13.5 ps apart at FF before, 13.5 after, 0 leaf drivers resized
   clock_trim: bank 2, 692 registers on 96 leaves, 17.9 ps apart at FF before, 17.2 after, 27 leaf drivers resized
   clock_trim: bank 3, 692 registers on 95 leaves, 20.1 ps apart at FF before, 19.2 after, 51 leaf drivers resized
   clock_trim: ring, 841 registers on 116 leaves, 9.9 ps apart at FF before, 9.9 after, 0 leaf drivers resized
   eco: routed database setup 17.9 ps, hold -1.5 ps, 0 slew and 0 capacitance misses, 2 scan enable pins under 4 ps of hold

The routed tree is thus much closer to the placed one than in the first
pass, where the same database stage had banks of 20.9, 15.6, 14.8 and 33.8
ps on these terms. The ECO then repaired hold and the two scan enable pins;
86 cells were added or resized and 126 nets routed again.

A trial of the tree stage with the trim moved to its end, after the own
leaves and the core clock's balance (a session of its own at 4 threads on
this pass's stitched database, not used further), gave banks of 8.6, 10.7,
17.5 and 21.9 ps on placement estimates (from 13.5, 11.3, 23.6 and 25.2
before the trim there) and the ring 11.8 ps. The sizes alone move a leaf by
about 10 ps at most, which does not cover bank 3's late own leaves, so a
trim that can also add a pad ahead of a leaf is the next change to try.

The ECO's detailed route then ended with 0 violations (335, 1 and 0 over
three iterations, about 30 minutes), but the stage stopped on its own guard
``eco: the design has unrouted nets`` and wrote no database. Which nets the
router's check counts as unrouted was not printed; ``flow/eco.tcl`` now runs
that check again verbose before it stops, for the next run. The first pass
had passed the ECO unchanged and never reached this step on release 2.0.
So this pass has no final database, GDS or views, and the figures below are
of the routed database before the ECO (``route/route.odb``).

The ECO was run once more with that verbose check (36 minutes, the same
repair and the same 0 router violations). It named two nets,
``scan_enable_eco_net_0_0`` and ``scan_enable_eco_net_1_0``: the outputs of
the scan enable hold chains made in the ECO, for the SE pins of
``u_bank_xbar.entry_cover[575]`` and ``[567]`` (0.9 and 1.3 ps against the 4
ps margin). The script makes them before it opens global route's
incremental window, and global route only routes nets that change inside
that window, so they got no guide. ``flow/eco.tcl`` now moves a pin of each
such net off and back inside the window; that change has not been run yet.

ECO with the descent trim
-------------------------

The ECO was run a third time with that change (466f5ca) and stopped again on
the same two nets: moving a pin off and back inside the window does not
mark a net for global route. A trial on the routed database (a session of
its own: one BUFx2 put in front of each of the two SE pins before the
window, as the ECO does) gave the new nets no guide that way, and six guides
each when the net was destroyed and made again inside the window.
``flow/eco.tcl`` now makes every wire-less net among those it routes again
anew inside the window, with its name, type, pins and port (64db1af,
82810e2; the hold repair buffers ``scan_in[0]`` on a new net that keeps the
port, on which the first version stopped 8 minutes in).

The same ECO now ends the trim with a descent (``flow/clock_descent.tcl``,
64db1af): each step takes the region's earliest and latest registers, times
every buffer size from BUFx2 to BUFx16f on their leaf drivers and on the
buffers that feed only the region's leaves, and keeps the one change that
narrows the region most, down to 16 ps at FF on the earliest arrivals. The
per-leaf table of bank 3 on the routed database (a session of its own at
FF) showed why the leaf trim could not close it: its latest registers, 235
to 240.5 ps on the bound's measure, are a leaf buffer of 20 registers and
two own leaves that all hang from one BUFx4 pad, ``clock_leaf_pad_150_0``,
and are no earlier at BUFx16f than at BUFx6f, while its earliest, the
``read_clk`` leaves at 218.8 to 219.4 ps, are already on BUFx4 and BUFx5.
In the ECO run of 82810e2 (31 minutes in all with the two extractions, 8 threads):

.. code-block:: text

   clock_trim: bank 2, 692 registers on 96 leaves and 0 elsewhere, 17.9 ps apart at FF before, 17.2 after, 27 leaf drivers resized
   clock_trim: bank 3, 692 registers on 95 leaves and 0 elsewhere, 20.1 ps apart at FF before, 19.2 after, 51 leaf drivers resized
   clock_descent: bank 2 step 1, clock_leaf_pad_136_0 BUFx4_ASAP7_75t_L to BUFx12f_ASAP7_75t_L, 7.5 ps
   clock_descent: bank 3 step 1, clock_leaf_pad_150_0 BUFx4_ASAP7_75t_L to BUFx12f_ASAP7_75t_L, 17.6 ps
   clock_descent: bank 3 step 2, clock_leaf_pad_178_0 BUFx4_ASAP7_75t_L to BUFx2_ASAP7_75t_L, 17.0 ps
   clock_descent: bank 3 step 3, clock_leaf_pad_159_0 BUFx4_ASAP7_75t_L to BUFx2_ASAP7_75t_L, 15.0 ps
   eco: routed database setup 17.9 ps, hold -1.5 ps, 0 slew and 0 capacitance misses, 2 scan enable pins under 4 ps of hold
   eco: 90 cells added or resized
   eco: 130 nets routed again
   eco: routed with 0 violations

The hold repair added 6 buffers and the scan enable repair one BUFx2 on
each of two SE pins; 90 cells were added or resized (at most 7.5 um moved
in legalization) and 130 nets routed again. The router went from 318
violations to 1, 1 and 0 in 20 minutes (peak 32.6 GB). ``make
check-clocks`` on the ECO database with its extraction (``eco/eco.odb``,
``eco/eco.spef``) then passed:

.. code-block:: text

   func   FF     clk       12889 registers   206.0   229.6   252.9   46.9
                          region skew: g_bank[0] 10.0, g_bank[1] 13.1, g_bank[2] 8.0, g_bank[3] 16.7
                          quantizer error skew: g_row[0] 2.0, g_row[1] 1.6, g_row[2] 2.1, g_row[3] 2.9
                          macros 18.1 to 41.2 ahead of their region
   func   FF     ring_clk    843 registers   121.8   127.4   132.8   11.0
   PASS clock_skew: 2 modes at SS, TT and FF (bounds: banks and ring 20 ps at FF, quantizer error registers 5 ps at SS, whole clock 100 ps, insertion 500 ps at SS, macros 0 to 100 ps ahead of their region), build/flow/eco/eco.odb with extracted wires from build/flow/eco/eco.spef

Bank 3 came out at 16.7 ps, against 15.0 / 0.95 = 15.8 ps predicted, and
bank 2 at 8.0 ps. This is the third attempt at the bank bound on release
2.0 (the first pass's subtrees in the channels, this pass's clock layers and
leaf trim, and the descent), and the first that meets it.

Final database and sign-off
---------------------------

``make signoff`` on this build at ae007a8 (flow 82810e2, with the Liberty
models of this final database committed to ``views/``) found the ECO
database up to date and ran the final stage's report (4 minutes), the
sign-off run (28 minutes at 6 jobs) and the own checks (13 minutes), 45
minutes in all, beside the release clone's global route and detailed route
at 8 threads:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 307 s
   PASS  slack        42 of 42 items passed, 663 s
   PASS  power        4 of 4 items passed, 770 s
   PASS  gatesim      16 of 16 items passed, 988 s
   PASS  ir           2 of 2 items passed, 1084 s
   PASS  clocks       16 of 16 items passed, 1121 s
   PASS  routing      6 of 6 items passed, 1122 s
   PASS  drc          3 of 3 items passed, 1411 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... die_area_um2=43677 core_area_um2=41853 cell_area_um2=11801 wire_length_um=5.4089e+05 power_mw=91.19 period_ns=1 setup_slack_ns=0.018056 hold_slack_ns=0.003988 ...
   SIGNOFF PASS drumlin_rast: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - SS
     - TT
     - FF
   * - setup, func
     - +18.1
     - +153.7
     - +204.9
   * - hold, func
     - +11.9
     - +10.3
     - +4.0
   * - setup, shift
     - +832.7
     - +888.6
     - +917.9
   * - hold, shift
     - +11.9
     - +10.3
     - +4.0

The worst hold path at FF is ``g_lane[0].u_cell_lane.upd_area[15]`` to
``u_bank_xbar.entry_area[591]`` D, in both modes; the port path from
``scan_in[0]`` that had 0.6 ps before the ECO got hold buffers there. Power is
91.19 mW at SS on the workload: clock 7.26, sequential 7.22, combinational
7.28 and macros 69.43 mW. The static drop is 1.25% on VDD and 1.39% on VSS at
that power (limit 2.4%), and ``make check-ir`` scales it to 1.56% and 1.73%
at 1.25 times (limit 3%).

Own checks on the final database, all PASS: the target checks (outline,
utilization 55.49%, macros, keep-outs, pin sides, 13,718 scan flops in 8
chains, layers), scan shift through all eight chains, the reset X check
(2,555 cycles, no unknown output), core resets in mid-traffic, SLVT 6.69%
(5,192 of 77,612 standard cells), the views (LEF and Liberty at SS, TT and
FF), memory BIST on the final netlist (10 of 10 macros, 56 s) and:

.. code-block:: text

   func   SS     clk       12889 registers   373.0   400.5   434.0   61.0
   func   FF     clk       12889 registers   206.0   229.6   252.9   46.9
                          region skew: g_bank[0] 10.0, g_bank[1] 13.1, g_bank[2] 8.0, g_bank[3] 16.7
   func   FF     ring_clk    843 registers   121.8   127.4   132.8   11.0
   PASS clock_skew: 2 modes at SS, TT and FF (bounds: banks and ring 20 ps at FF, ...), final.odb with extracted wires from final.spef

``make hold-classes`` on the final database:

.. code-block:: text

   class                  hold cells   area (um2)
   scan hop                      292        21.29
   port path                     338        24.64
   macro input                     9         0.66
   register to register         1651       120.36
   total                        2290       166.94

Routed results, before the ECO
------------------------------

A sign-off run with a working copy of the configuration whose database is
``route/route.odb`` (``--only slack,power,constrained,exceptions,clocks,electrical,sdc``,
8 minutes at 6 jobs; sign-off extracts its own wires):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   figures: power_mw=91.151 setup_slack_ns=0.017927 hold_slack_ns=0.000581 timed_endpoints=71619 exceptions=10

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - SS
     - TT
     - FF
   * - setup, func
     - +17.9
     - +152.8
     - +204.5
   * - hold, func
     - +0.6
     - +0.9
     - +0.9
   * - setup, shift
     - +832.7
     - +888.6
     - +917.9
   * - hold, shift
     - +0.6
     - +0.9
     - +0.9

The worst hold path in both modes is ``scan_in[0]`` to
``u_edge_queue.count[3]`` SI, a port path with 0.6 ps to spare. Power is
91.15 mW at SS on the workload (clock 7.22, sequential 7.22, combinational
7.28 mW in standard cells).

``make check-clocks`` on ``route/route.odb`` with the ECO stage's extraction
(``eco/route.spef``):

.. code-block:: text

   func   SS     clk       12889 registers   373.0   400.4   451.7   78.7
   func   FF     clk       12889 registers   206.0   229.5   260.7   54.7
                          region skew: g_bank[0] 9.8, g_bank[1] 13.1, g_bank[2] 19.1, g_bank[3] 21.7
                          quantizer error skew: g_row[0] 2.0, g_row[1] 1.6, g_row[2] 2.1, g_row[3] 2.9
   func   FF     ring_clk    843 registers   121.8   127.4   132.8   11.0
   func FF clk: g_bank[3] registers 21.7 ps apart (at most 20 at FF), earliest g_bank[3].u_bank_rmw.read_area[16]$_DFF_P_, latest g_bank[3].u_bank_rmw.read_area[50]$_DFF_P_
   FAIL clock_skew: 2 misses over 2 modes and 3 corners

Bank 3 is the one miss, 1.7 ps over, against 37.1 ps in the first pass;
banks 0 to 2 and the ring (11.0 ps, from 20.6) pass, and so do the whole
clock (78.7 ps at SS), insertion (451.7 ps at SS), the error registers and
the macro leads. The ECO's trim had brought bank 3 to 19.2 ps on the
earliest arrivals (20.1 before), which the database it did not write would
have had to confirm.

The same working copy with ``--only crossings,structure`` passed both (8 of
8 and 7 of 7 items), with the configuration copies now in the chains.

Own checks on ``route/route.odb``:

.. code-block:: text

   PASS scan_shift: 8 chains shift 13718 flops at 100 MHz (lengths 1840, 1840, 1841, 1840, 1841, 1840, 1841, 835)
   PASS scan_flops: 13718 scan flops with SE on scan_en, 14 non-scan flops, in u_core_reset and u_ring_reset and 5 clock-domain synchronizers
   PASS scan_chains: 8 chains hold all 13718 scan flops, 7 on clk of 1840 to 1841 flops, 1 on ring_clk of 835 to 835 flops
   PASS slvt_share: 6.69% SLVT (5192 of 77604 standard cells)
   PASS utilization: 55.49%

and the other target checks (outline, macros, keep-outs, pin sides, layers)
pass. ``make hold-classes`` on it gives the global-route counts above
(2,284 hold cells, 290 on scan hops). Memory BIST on the netlist
(``make check-bist``) passed on the first pass's final netlist, 10 of 10
macros in 116 s; this pass has no final netlist. ``make
check-reset-traffic`` passed on the RTL (6 of 11 core resets met all three
queues non-empty). Not run on this pass: drc, lvs, gatesim, IR, the views,
the full sign-off and the release run.
