Release 1.1: the wrap rule as an engineering change on the 1.0 layout
=====================================================================

Release 1.1 prints a pixel whose coverage reads -4096 or below as full
coverage and flags it in ``COVERAGE_WRAPPED`` (ring bit 261). It reaches the
block as an engineering change on the release 1.0 layout (doc/plan.rst,
Release 1.1 engineering change). Every figure below comes from one clean
clone of main on 8 threads in ``/var/cache`` with ``build/`` empty, except
the router trial and the slack through the clamp nets, which ran on the
fourth pass's final database in the working checkout; the rebuild below
equals that database. The clone
started at 1b01c47 and ran ``make base`` there. It was brought to
ad290f5 before the first patch, to 3e453d0 for the patch that was kept, and
to a8b7ef1, which adds the views of this build, for ``make signoff``, which
found every stage up to date and ran the sign-off and the project's checks.

This record names the make targets of its time. From runs/14 the tree holds
release 1.0 and the change lives in ``eco/``: ``make final`` builds the 1.0
database that ``make base`` built here, and ``make wrap-patch``,
``wrap-trial``, ``wrap-first-stage`` and ``wrap-picture`` stand for ``make
patch``, ``eco-trial``, ``first-stage`` and ``patch-picture``.

The 1.0 start
-------------

``make base`` rebuilt release 1.0 from commit 00b1c30 at 8 threads in the
clone's own worktree and build folder (``build/base``), with that commit's
flow, RTL and settings. The detailed router took the same path as in the
fourth closure pass (25,839, 3,096, 1,621 and so on to 0 violations), and
the rebuilt final DEF and netlist equal those that release 1.0 was signed
off on, byte for byte::

   final.def: OK
   final.v: OK

``make base-check`` compares them with ``runs/release-1.0.sha256``, which
``make base-digest`` wrote from the fourth pass's build, and the patch plan
runs it first. ``make base-check-test`` shows it failing on a copy of the
DEF with one cell moved by one site.

Timing before the patch
-----------------------

``make first-stage`` read the setup slack at SS of each row quantizer's
first stage (the coverage adder, the clamp and the threshold subtractors,
into ``limit`` and ``pixel_coverage``) on the rebuilt database, with its
extracted wires, in the flow's two-corner session:

.. list-table::
   :header-rows: 1

   * - Row
     - Worst first-stage setup at SS (ps)
     - Path
   * - 0
     - +27.6
     - ``u_tile_sweep.current_set`` to ``limit[77]``
   * - 1
     - +21.8
     - ``u_tile_sweep.px_row_start`` to ``limit[77]``
   * - 2
     - +30.6
     - ``u_tile_sweep.px_row_start`` to ``limit[45]``
   * - 3
     - +30.7
     - ``u_tile_sweep.current_set`` to ``limit[189]``

The worst paths of rows 0 and 3 start at the sweep's set select, and those
of rows 1 and 2 at its row start, through the coverage adder. The paths
through bit 12 of the clamp, where the patch goes, had 101 to 182 ps to
spare (nets ``_084909_``, ``_038723_``, ``_052036_``, ``_057023_``).

The router on a small repair
----------------------------

``make eco-trial`` runs the ``eco`` stage on the rebuilt 1.0 database with
one hold buffer in front of each of the two endpoints with the least hold
slack. Its first run, the stage started by hand with the same settings
(which then took the least slack of each clock, so four buffers) and its
global router opened after the repair, finished with 0 violations after two
iterations but left the four new buffers' output nets without wires, because the incremental global
router never saw nets made before it started. The stage's own check caught
it (``eco: the design has unrouted nets``). The stage now opens the global
router before the repair, and the trial converged::

   eco: routed database setup 19.4 ps, hold 6.3 ps, 0 slew and 0 capacitance misses
   eco: u_edge_setup.u_divider.num_q[344]$_DFFE_PN_/D at 6.3 ps gets 1 hold buffers
   eco: g_lane[1].u_cell_lane.product_carry[7]$_DFFE_PN_/SI at 7.1 ps gets 1 hold buffers
   eco: 2 new cells
   eco: 4 nets routed again
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   eco: routed with 0 violations

Two iterations (8 violations on M3 after the first, 10 minutes, then 0)
took 19.9 minutes of detailed routing and 25.9 minutes for the whole stage,
at a peak of 39.4 GB. Every start cell kept its master and place. The trial
ran on the fourth pass's final database, whose DEF and netlist the rebuild
reproduced exactly.

The patch
---------

``flow/patch_plan.py`` finds the nets of the change in the rebuilt 1.0
netlist by simulation on 2,048 random register states, with each quantizer's
coverage steered to the readings that matter, and Z3 then proves every net
that the new logic borrows exact for every register state. Simulation alone
was not enough. The first plan took, in two quantizers, a net that matched
the OR of coverage bits 11 to 0 on every sample. A sign-off run of
``equiv`` in the working checkout, on that patch placed but not routed,
found 93 registers of those two quantizers (and the new flag) different from
the new synthesis. Z3 gave the case: cover sum E1F0,
area 1090, a reading of -3456, where the 1.0 clamp never reads that OR and
synthesis had optimized the net for it. The plan now refutes those two
candidates and builds the OR from twelve proven coverage bits::

   proofs: 54 candidate terms proven or refuted, 2 refuted
     refuted: g_row[1].u_row_quantizer: ~_038796_ matched by simulation, not exact
     refuted: g_row[2].u_row_quantizer: _052110_ matched by simulation, not exact
   check: 14558 registers compared with the new synthesis, 0 differ, 75 not comparable

The 75 registers read two registers that synthesis names by number, with
different numbers in the two netlists, so simulation cannot pair them; the
sign-off's equivalence check proves them.

In each quantizer the patch ORs the out-of-range term into bit 12 of the
clamped coverage at the net that carries it. In row 0, two subtractor cells
read the sign and the compare with 4,096 themselves, and their four pins read
the patched terms too. The out-of-range term is built from proven adder
nets: coverage bits 12 to 15 as nets, as the XOR of two nets, or as a short
ripple from the highest exact carry. The status path adds the flag, status
bit 30 and shadow bit 30 on named ungated leaves, and makes ring bit 261
take the shadow bit at a capture::

   leaves: u_config_ring.wrapped_flag$_SDFF_PN0_ on clknet_leaf_568_clk_regs (from clk),
           u_config_ring.status_data[30]$_DFFE_PP_ on clknet_leaf_563_clk_regs (from clk),
           u_config_ring.status_shadow[30]$_SDFFE_PN0P_ on clknet_leaf_20_ring_clk (from ring_clk)
   chains: u_config_ring.wrapped_flag$_SDFF_PN0_ ahead of u_config_ring.saturated_flag$_SDFF_PN0_ in chain 3,
           u_config_ring.status_data[30]$_DFFE_PP_ ahead of g_lane[0].u_cell_lane.product_carry[9]$_DFFE_PN_ in chain 5,
           u_config_ring.status_shadow[30]$_SDFFE_PN0P_ ahead of u_config_ring.status_shadow[29]$_SDFFE_PN0P_ in chain 7

``saturated_flag`` and status bit 29 sit on two different ungated leaves, so
the flag takes the first and status bit 30 the second. Status bit 29 is
on the flag's chain, so status bit 30 joins chain 5, ahead of the nearest
flop on another shortest chain (the plan looks on the leaf first, then
anywhere). The ``clk`` chains now
hold 1,969 (chains 0, 1, 2 and 4) or 1,970 flops (3, 5 and 6), and the ring
chain 835.

Every 1.0 net that the new logic reads, other than at the patch points
themselves, feeds it through a BUFx2 placed beside the net's driver (67 tap
buffers). The first routed patch, at ad290f5, had hung the new logic straight
on the adder nets and missed setup at SS by 11.7 ps on ``g_row[1]``
``limit[109]``, whose path holds no patch cell: its adder net (coverage bit
1, fanout 20) also fed the new OR tree over a long wire, and the row's
first-stage setup went from +21.8 to -11.7 ps. The ``eco`` stage then tried to repair it and
stopped with ODB-0370, because the resizer's buffering moved a load of a
don't-touch start cell, so that stage now only sizes the patch's own cells.

The patch with the tap buffers, at 3e453d0, adds 167 cells (163 of the plan,
3 of them flops, and 4 hold buffers on the new scan hops), moves 21 pins of
start cells and removes none::

   patch: 104608 start cells locked
   patch: 163 cells added, 21 pins moved
   patch: u_config_ring.status_data[30]$_DFFE_PP_/SI at -4.5 ps gets 2 hold buffers
   patch: g_lane[0].u_cell_lane.product_carry[9]$_DFFE_PN_/SI at -8.4 ps gets 2 hold buffers
   patch: 167 new cells, 248 nets routed again
   patch: routed with 0 violations

The router took two iterations (491 violations after the first, then 0) in
19.6 minutes at a peak of 38.5 GB, and the stage took 25 minutes. The line
of ``flow/eco_route.tcl`` that sets the routing layers in the router's own
procedure (b7cb23a, for the target check) came in while this stage was
routing; it repeats the caller's setting, and the stage was not run again.
The ``eco`` stage then found nothing to repair::

   eco: routed database setup 12.6 ps, hold 6.4 ps, 0 slew and 0 capacitance misses
   eco: nothing to repair, the routed database passes unchanged

Sign-off
--------

``make signoff`` at a8b7ef1 (the views of this build committed)::

   PASS  frozen       7 of 7 items passed, 273 s
           note: clock_tree: frozen.except allows 3 changes
   PASS  equiv        6 of 6 items passed, 220 s
   PASS  rtl          6 of 6 items passed, 458 s
   PASS  slack        42 of 42 items passed, 526 s
   PASS  ir           2 of 2 items passed, 1138 s
   PASS  faults       4 of 4 items passed, 434 s
   SIGNOFF PASS drumlin_rast: 31 passed; not applicable: antenna, levels, record

The frozen check's figures are 167 cells added, 0 removed, 0 resized, 0
moved and 330 nets rerouted. The three new registers are its only
exceptions; no start cell was replaced, so no other name stands under
``except``. ``equiv`` compares the final netlist with the resynthesized RTL
and ``rtl`` with the RTL, and both pass. The project's own checks passed
except the bank 2 clock bound, which stays open as before (31.3 ps at FF
against 20, in ``signoff/pending``)::

   PASS scan_chains: 8 chains hold all 14621 scan flops, 7 on clk of 1969 to 1970 flops, 1 on ring_clk of 835 to 835 flops
   PASS scan_shift: 8 chains shift 14621 flops at 100 MHz (lengths 1969, 1969, 1969, 1970, 1969, 1970, 1970, 835)
   PASS bist_netlist: 10 of 10 macros pass March C- through the register ring (BIST_FAIL 000, 223 s)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (runs/12)
     - Release 1.1
   * - setup, func, SS / TT / FF (ps)
     - +19.4 / +130.3 / +186.9
     - +12.6 / +130.7 / +186.4
   * - setup, shift, SS / TT / FF (ps)
     - +804.1 / +865.0 / +898.8
     - +804.1 / +865.0 / +898.8
   * - hold, func and shift, SS / TT / FF (ps)
     - +13.8 / +11.1 / +6.3
     - +13.3 / +11.5 / +6.35
   * - first-stage setup at SS, rows 0 to 3 (ps, flow STA)
     - +27.6 / +21.8 / +30.6 / +30.7
     - +25.5 / +12.6 / +24.6 / +20.4
   * - power at SS (mW)
     - 108.4
     - 108.5
   * - static drop, VDD / VSS
     - 1.55% / 1.69%
     - 1.55% / 1.69% (9.79 and 10.63 mV)
   * - standard cells placed
     - 97,645
     - 97,812
   * - signal wire (um), vias
     - 610,574, 1,015,014
     - 611,829, 1,016,421
   * - registers
     - 14,632
     - 14,635

The worst setup path is ``g_row[1]`` ``limit[77]``, from the sweep's
``px_row_start`` through the coverage adder and a subtractor. It holds no
patch cell, but one of its nets, the carry into coverage bit 11
(``_038687_``), also feeds a tap buffer, and it lost 9.2 ps against the 1.0
database. The layout picture is ``runs/final.png``, and the drop maps are
``runs/ir_VDD.png`` and ``runs/ir_VSS.png``. The patched region follows,
with the patch's cells in black beside the row quantizers and the register
ring (window 120 to 240 um by 20 to 90 um).

.. image:: patch.png
   :alt: patched region of the release 1.1 layout

Findings R15 to R19
-------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Test or run
     - Result
   * - R15, a bound from area rounding alone
     - ``test=directed`` (tags 8 to 15): the dose-4095 triangle and a row of
       small figures at dose 4095, 7, 8, 15, 16, 17 and 24 squares, up-traced
       squares reading -4095, -4096 and -32768; the model's tests
     - fails on the 1.0 RTL (16 errors), passes on 1.1; model 38 of 38
   * - R16, whole fan-in cones copied
     - ``frozen`` and ``equiv`` in ``make signoff``
     - 7 of 7 (167 added, 0 removed, 0 resized, 0 moved, 330 nets
       rerouted); 6 of 6
   * - R17, the repair moves or resizes start cells
     - ``make eco-trial`` on the 1.0 database; the patch's route; the
       ``eco`` stage on the patch
     - 2 buffers, 8 then 0 violations in 19.9 minutes at 39.4 GB; 491 then
       0 in 19.6 minutes at 38.5 GB; nothing to repair, no start cell changed
   * - R18, chains unbalanced, 1.0 chain list
     - ``make check-targets`` and ``make check-scan-shift`` on the final
       database, the final stage's chain list check, the chain fault
     - 7 ``clk`` chains of 1,969 to 1,970 flops, 835 on ``ring_clk``; all
       eight chains shift; the final stage finds 8 chains and 14,621 flops
       as the patch's list gives them; fault ``scan_chain_skips_flop``
       caught in the release run
   * - R19, a status flop on a gated leaf
     - the patch plan's leaf check; ``test=directed`` tag 15 (wrap in the
       last pixel of the last tile, idle, capture); ``equiv``
     - three new flops on ungated leaves; passes (fails on 1.0); 6 of 6

Not run or left open
--------------------

- The bank 2 clock bound stays open (31.3 ps at FF against 20), on the
  1.0 tree, which the change keeps.
- The ``eco`` stage's setup repair now only sizes the patch's cells. It did
  not run here, because the patched database met setup.
- The three new registers are held locked and don't-touch in the ``eco``
  stage like the start cells, because their names do not carry the patch's
  prefix; the stage reports 104,611 start cells for that reason.
- The trial repair ran on the fourth pass's final database in the working
  checkout, whose DEF and netlist equal the clean clone's rebuild.
- The sign-off tool's own mutant draw lands on none of the new lines;
  ``make wrap-mutants`` covers them (22 of 22 caught, in ``test=directed``
  and ``test=resets``).

Release run
-----------

``signoff run signoff/drumlin_rast.toml --release -j 8`` at 7f54920, which
adds the record of the run above (``runs/signoff.csv``) and the pending row's
new figures, on the same build::

   PASS  frozen       7 of 7 items passed
   PASS  faults       6 of 6 items passed, 337 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS drumlin_rast: 32 passed; not applicable: antenna, levels

All six faults were planted and caught, the release faults
``scan_chain_skips_flop`` (which reads the patch's chain list) and
``core_reset_unconnected`` among them. It ran in 30 minutes beside a CI run
on a clean clone of the same commit, which passed 5 of 5 steps in 1,099 s.
Release 1.1 is commit 7f54920.
