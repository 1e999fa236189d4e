Fourth closure pass: hold margin on the own clock leaves, and the eco route
==========================================================================

This pass takes on the one hold miss that runs/11-third-closure-pass.rst
left at FF and the ``eco`` stage's router. It ends in one ``make signoff``
in a clean clone with ``build/`` empty, on 8 threads in ``/var/cache``. Every
stage ran with the flow files of commit 32f6db8: the clone started at
fbaaf91, whose flow differs from 32f6db8 only in ``flow/eco.tcl``, and that
file was brought in before the ``eco`` stage began. The views were then
committed (ef212f8), the stale hold row was taken out of ``signoff/pending``
(e43bd4a), and ``make signoff`` at e43bd4a found every stage up to date and
ran the sign-off and the project's checks.

Where routing took the hold margin
----------------------------------

Two fast-corner sessions on the third pass's databases listed the hold slack
of every endpoint under 40 ps, one on the global-route database with
global-route estimates and one on the final database with the extracted
wires. Of the endpoints in both lists, the 25 launched from a register on a
leaf buffer of its own (the tree stage's ``clock_own_leaf`` cells) held the
three worst steps::

   -37.9  grt 39.0  final  1.1  u_bank_xbar.req_addr[26]/SI            from req_addr[24], own leaf on clknet_3_6_0_clk_regs
   -36.6  grt 34.6  final -2.0  u_bank_xbar.req_addr[14]/SI            from g_bank[2] phase, same feed
   -28.3  grt 34.6  final  6.3  g_bank[2].u_bank_rmw.sweep_read_set/D  from g_bank[2] phase, same feed
   -14.5  grt 38.7  final 24.2  g_bank[0].u_bank_rmw.phase/SI          from g_bank[1] phase, own leaf on clknet_5_15_0_clk_regs

The other 26,117 endpoints lost 21.1 ps at most, and one in a hundred more than
5 ps. Both registers behind the three worst steps hang on own leaves fed from
the long upper net ``clknet_3_6_0_clk_regs``, whose load the estimates put
late and the extracted wires early. Global route now holds every endpoint
launched from an own leaf to a 40 ps margin with its chains of BUFx2, and
keeps 12 ps for the rest (doc/plan.rst, Hold and slew after routing). In
this build the tree stage again put 16 registers on own leaves. The chains
took 73 endpoints in three rounds (104 buffers; 37 endpoints in runs/11),
among them::

   global_route: u_bank_xbar.req_addr[14]$_DFFE_PN_/SI at 16.0 ps gets 3 hold buffers
   global_route: u_bank_xbar.req_addr[26]$_DFFE_PN_/SI at 16.7 ps gets 3 hold buffers
   global_route: g_bank[2].u_bank_rmw.sweep_read_set$_DFFE_PP_/D at 18.3 ps gets 3 hold buffers

Global route read setup +2.9 ps at SS and hold +12.0 ps at FF on its own
wires, with no overflow, and 3,613 hold cells (3,548 in runs/11).

Detailed routing converged in seven iterations (25,839, 3,096, 1,621, 36, 3,
3 and 0 violations) in 60 minutes, peak 36.3 GB, with 610,574 um of signal
wire and 1,015,014 vias. The ``eco`` stage's extraction then found nothing to
repair::

   eco: routed database setup 19.4 ps, hold 6.3 ps, 0 slew and 0 capacitance misses
   eco: nothing to repair, the routed database passes unchanged

The ``eco`` route
-----------------

The stage did not need its router in this build, so the router was tried
on the third pass's routed database, whose one miss it repairs with two
hold buffers. A first trial, the stage as it stood with two iterations,
wrote the router's violation report: 90 violations after two iterations
(92 after the first), spread over the whole die, and every one of them
between a rail and one of the 43 upper tree nets that carry the tree's
double-spacing rule, none near the repair::

   violation type: Metal Spacing
           srcs: net:clknet_0_g_lane\[2\].lane_clk net:VDD
           bbox = (25.7220, 73.1790) - (25.7580, 73.1970) on Layer M1

The router reported none of them when it routed these wires, so it judges
the rule differently on wires loaded from the database. The stage now takes the
non-default rules off before it routes; the wires stay as they are, and the
sign-off deck checks their real spacing. It also routes again the net of a
pin that DRT-1231 names and starts the router once more, three times at most,
gives the router eight iterations, and fails when the violation report is
not empty. The second trial, with those changes, left 2 violations after its
first iteration (M2 shorts, 13 minutes, peak 38.2 GB), against 92 before.
Its second iteration was stopped at 40% to free the memory for the sign-off
run, so whether the stage converges on a repair is not shown, and it stays
an open item.

The hold cells
--------------

``make hold-classes`` on the final database and its SPEF:

.. list-table::
   :header-rows: 1

   * - Class
     - runs/11
     - This pass
   * - scan hops
     - 2,042
     - 2,078
   * - port paths
     - 515
     - 515
   * - macro inputs
     - 0
     - 0
   * - register to register
     - 991
     - 1,020
   * - total
     - 3,548
     - 3,613

Scan hops gained 36 cells and register-to-register paths 29, while the
chains took 73 endpoints against 37 in runs/11, most of them behind own
leaves (bank 2's ``sweep_read_set`` and ``mem_addr``, the BIST's
``check_flags``).
Of the 14,610 scan hops, 6,189 stay within one clock leaf and need no cell;
the buffered hops have their launch clock up to 58.2 ps before their capture
clock at FF (2.3 ps on average).

Clock skew bounds (make check-clocks)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Bound
     - runs/11
     - This pass
   * - bank spread at FF, banks 0 to 3 (20 ps)
     - 13.5, 16.3, 32.0, 19.9
     - 13.9, 16.3, 31.4, 19.6
   * - ring spread at FF (20 ps)
     - 13.7
     - 14.3
   * - error registers at SS, rows 0 to 3 (5 ps)
     - 2.9, 1.1, 1.5, 2.4
     - 2.9, 1.0, 1.5, 1.9
   * - whole clock at SS (100 ps)
     - 91.3
     - 90.9

Bank 2's earliest register is still its phase register on its own leaf, and
its latest ``read_cover[54]``. The bound stays open after the three attempts
of runs/09 and runs/10.

Sign-off
--------

The first sign-off run on this build failed only on ``slack``, because
nothing failed under the pending hold row any more::

   fail pending/hold/*/FF: nothing fails under the pending row drumlin_rast:slack:hold/*/FF: remove the row

It was stopped, the row was removed (e43bd4a), and ``make signoff`` at
e43bd4a, with every stage up to date, ran the sign-off (48 minutes) and the
project's checks beside it::

   SIGNOFF PASS drumlin_rast: 30 passed; not applicable: frozen, antenna, levels, record

lock passed against the locked limits beside the clone. The planted faults
passed 4 of 4 (769 s); the two release faults are planted only by
``--release``. ``make signoff`` itself exited with an error, on ``make
check-clocks`` (bank 2, above), the one project check that fails.

Worst path of each mode and corner (sign-off's slack items):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - +19.4, ``g_row[1].u_row_quantizer.error[1]`` to ``error[2]``
     - +13.8, ``scan_in[0]`` to ``g_lane[1].u_cell_lane.product_carry[7]/SI``
   * - func TT
     - +130.3, ``gray_ready`` to ``u_gray_pack.gray_data[16]``
     - +11.1, as at SS
   * - func FF
     - +186.9, ``gray_ready`` to ``u_gray_pack.gray_data[29]``
     - +6.3, ``u_edge_setup.u_divider.num_q[312]`` to ``num_q[344]``
   * - shift SS
     - +804.1, ``u_config_ring.transfer_data[58]`` to ``cfg_thresholds[42]``
     - +13.8, as func
   * - shift TT
     - +865.0, as at SS
     - +11.1, as func
   * - shift FF
     - +898.8, as at SS
     - +6.3, as func

The own-leaf hops of runs/11 now hold at FF with room, and the worst path
at FF is a divider register to register path (5.6 ps in runs/11). The flow's extraction read the same figures
(setup +19.4 ps at SS, hold +6.3 ps at FF).

Other figures of the run:

- IR (SS): 108.4 mW = 39.0 mW standard cells + 69.5 mW macros, of which
  41 mW are the specification's estimates that sign-off adds to the power of
  the SRAM Liberty models. VDD 1.55% (9.79 mV, at
  ``clkbuf_3_4_0_g_bank[3].u_bank_rmw.gclk``, 230.6, 166.1), VSS 1.69%
  (10.6 mV, at the ``u_queue_low`` macro pin, 10.5, 22.9); 1.94% and 2.11%
  at 1.25 times (135.5 mW). Drop maps: runs/ir_VDD.png, runs/ir_VSS.png.
- Clock pins: 25.0 ps worst at TT (limit 60); port register skew 38.9 ps at
  SS (limit 50). Signal slew: no pin over 320 ps at any corner, worst
  305 ps at FF (299 at SS).
- Router: 0 violations, 610,574 um of signal wire, 1,015,014 vias; DRC
  passed (3 of 3), LVS passed (7 of 7).
- Cells: 91,970 synthesized, 97,645 standard cells in the final database,
  SLVT 5.02% (4,904).
- Mutants: 29 of 30 and 19 of 20 caught, survivors 0 and 105 as before.
  ``make mutant-proofs`` (new) proves both equivalent to the RTL by
  k-induction in SymbiYosys, 8 s each, with every input free after the reset
  cycle, and its control mutant (``piece_x`` written in every cycle) fails
  with a trace that changes ``upd_x`` at step 19 (3 of 3 cases as expected,
  2 min 48 s). The induction needs equalities of the two copies' registers,
  some under a condition, and two lemmas on the partial-product trees; each
  is asserted and proven, none limits the inputs, and they are written for
  the present RTL.
- Own checks: check-targets 11 of 11, scan shift (8 chains, 14,618 flops),
  reset-x, SLVT, views (LEF and three Liberty files, rebuilt 4 of 4), BIST
  (10 of 10 macros pass March C- through the register ring, 341 s) and
  check-ir (2.108% at 1.25 times) pass; check-clocks fails on bank 2.
- Stage times in the clean clone (8 threads): synthesis 4 min, floorplan 2,
  global placement 17, placement repair 2.5, scan 7.5, tree 8, global route
  with repair and chains 30, detailed route 65, ``eco`` extraction and check
  6.5, final and GDS 3.5, final report 3, views 12.5, sign-off 48 (``signoff
  run`` to its verdict, the own checks beside it).

Release run
-----------

``signoff run signoff/drumlin_rast.toml --release`` on the same build, at
e43bd4a, failed on one fault whose build stopped::

   error scan_chain_skips_flop: the fault's build failed, which is no catch
   (...) break_database: the chain list names flops that the database lacks

The chain list names flops without escapes, and chain 5's flops at positions
99 and 101 (``u_tile_sweep.set_thresholds[266]`` and ``[446]``) carry
brackets, which the database escapes. ``flow/break_database.tcl`` now looks
them up with the brackets escaped (00b1c30), and the release run at 00b1c30,
on the same build, passed in 51 minutes::

   PASS  faults       6 of 6 items passed, 932 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS drumlin_rast: 31 passed; not applicable: frozen, antenna, levels

All six faults were caught, among them the two release faults
(``scan_chain_skips_flop``: ``FAIL chain 5``; ``core_reset_unconnected``:
``unknown edge_ready``), and the 22 recorded figures matched
``runs/signoff.csv``. The first release run ran beside the record run,
and the second alone.
