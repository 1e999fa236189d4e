Third closure pass: port hold at the sign-off's reference register
==================================================================

This pass works the hold misses at FF that runs/10-second-closure-pass.rst
left, most of them on the edge inputs, and runs the ``eco`` stage to its end
for the first time. It ends in one ``make signoff`` in a clean clone with
``build/`` empty. The flow ran in ``/var/cache`` on 8 threads, every stage
from synthesis at commit 986e177. The ``eco`` stage stopped with a router
error (below), so the final database was built again from the routed one
with ``make signoff ECO=0``; that run was stopped once the views were
written, the views were committed (a82c737, the only change), and
``make signoff ECO=0`` at a82c737 found every stage up to date and ran the
sign-off and the project's checks.

Port hold at FF (slack)
-----------------------

The SDC refers the port delays to the register nearest the mean clock
arrival of the tree (``at_mean_arrival``), and picks that register from the
wires loaded when it is read. Sign-off reads the SDC after the extracted
wires; the flow's sessions read it before any. A fast-corner session on the
final database of runs/10, with the SDC read first and then again after the
SPEF::

   before: ::clock_arrival::chosen(clk,u_mem_bist.check_flags[11]$_DFFE_PP_/CLK)
           edge_data[68] to u_edge_queue.in_data[68]   19.4 slack (MET)
   after:  ::clock_arrival::chosen(clk,g_bank[0].u_bank_rmw.read_cover[49]$_DFFE_PP_/CLK)
           edge_data[68] to u_edge_queue.in_data[68]   -4.6 slack (VIOLATED)

Sign-off had -4.4 ps there. The input paths' capture register sits behind
``clkbuf_leaf_56_clk_regs`` (51.9 ps for the leaf and its input wire), 63 ps
after the reference register at FF, so the ports need real hold delay, which
global route's repair never saw. Every session that repairs or reports on
wires now reads the SDC after its parasitics (doc/plan.rst, Hold and slew
after routing): the tree's repair, global route (read again after its
parasitics and before repair), the ``eco`` stage, extraction, the final
report, the hold classes and the views.

Global route's hold repair then found 1,828 endpoints under its 12 ps margin
(1,740 in runs/10) and inserted 1,497 buffers; the chains took 37 endpoints
in two rounds, 14 of them scan inputs. Global route read setup +2.9 ps at SS
and hold +12.0 ps at FF on its own wires, with no overflow; 3,548 hold cells
in all (3,345 in runs/10).

Detailed routing converged in seven iterations (26,067, 3,006, 1,580, 33, 1,
1 and 0 violations) in 63 minutes on 8 threads, peak 36.2 GB, with
610,574 um of signal wire and 1,014,357 vias.

The ``eco`` stage
-----------------

The stage's extraction of the routed database, with the SDC now read after
the SPEF::

   eco: routed database setup 18.7 ps, hold -2.0 ps, 0 slew and 0 capacitance misses
   0 | 0 | 0 | 0 | +0.0% | -1.969 | -1.969 | u_bank_xbar.req_addr[14]$_DFFE_PN_/SI

It inserted two hold buffers (``RSZ-0032``), legalized them with every other
cell locked (0.2 um of displacement), and routed four nets again. Its
detailed route is incremental but still passes over the whole die: the
first two iterations took 19.5 minutes each at 37 GB and left 92 and 90
violations (M1 and M2 spacing). The third stopped the stage::

   [ERROR DRT-1231] Pin u_bank_xbar.entry_pixel\[50\]$_DFFE_PP_/SE does not have access point
   Error: eco.tcl, 149 DRT-1231

So the ``eco`` stage repairs what sign-off fails, but its router does not
finish on this design. The record below is of ``make signoff ECO=0``, and
the stage stays an open item: a router pass limited to the changed nets, or
enough hold margin before routing that the stage has nothing to do.

The one hold miss left
----------------------

Sign-off and the flow's extraction now agree to 0.1 ps: one endpoint misses
at FF, in both modes::

   Startpoint: g_bank[2].u_bank_rmw.phase$_SDFF_PN0_
   Endpoint: u_bank_xbar.req_addr[14]$_DFFE_PN_
   -0.0020   slack (VIOLATED)

It is a scan hop. The launch register is bank 2's phase register, which the
tree stage moved off a far leaf onto a leaf of its own (fed from
``clknet_3_6_0_clk_regs``, 214.8 ps in the placement estimate against the
bank's median of 225.8 ps); after routing it is clocked at 194.8 ps at FF,
and the capture register sits on the far leaf ``clkbuf_leaf_188_clk_regs``
at 285.6 ps, whose input wire takes most of its 69.7 ps. Three hold buffers
stand on the hop already, and global route had left it at the 12 ps margin;
routing took 14 ps of it, as it took 13 ps from the same hop in runs/10. The
same early leaf is the earliest register of bank 2 in ``make
check-clocks`` (below), so both misses have one cause: the phase register's
own leaf, placed by the placement estimate, comes out about 15 ps early on
routed wires.

Clock skew bounds (make check-clocks)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Bound
     - runs/10
     - This pass
   * - bank spread at FF, banks 0 to 3 (20 ps)
     - 13.8, 17.6, 30.8, 17.9
     - 13.5, 16.3, 32.0, 19.9
   * - ring spread at FF (20 ps)
     - 13.9
     - 13.7
   * - error registers at SS, rows 0 to 3 (5 ps)
     - 2.8, 1.1, 2.1, 2.6
     - 2.9, 1.1, 1.5, 2.4
   * - whole clock at SS (100 ps)
     - 89.6
     - 91.3

Bank 2 at FF: its phase register at 208.0 ps, then the rest from 219.5 to
239.9 ps (median 223.3 ps), the last being ``read_cover[54]`` and
``read_cover[57]`` of its gated tree. Without the phase register the bank
would span 20.4 ps. The bound stays open after the three attempts of runs/09
and runs/10.

Sign-off
--------

``make signoff ECO=0`` in the clean clone, at commit a82c737::

   SIGNOFF OPEN drumlin_rast (not signed off): 28 passed; open: slack; not applicable: lock, frozen, antenna, levels, record

slack is open only on its pending row (the hold miss above); electrical
passes now that its stale row is gone. lock is not applicable in a clone
that has no lock folder beside it. The planted faults passed 4 of 4 (879 s);
the two release faults were not planted. ``make signoff`` itself exited 1,
on ``make check-clocks`` (bank 2).

Worst path of each mode and corner (sign-off's slack items):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - +18.6, ``gray_ready`` to ``u_gray_pack.gray_data[16]``
     - +5.3, ``g_bank[2].u_bank_rmw.phase`` to ``sweep_read_set``
   * - func TT
     - +126.1, as at SS
     - +6.8, ``u_bank_xbar.req_addr[24]`` to ``req_addr[26]/SI``
   * - func FF
     - +183.5, as at SS
     - -2.0, ``g_bank[2].u_bank_rmw.phase`` to
       ``u_bank_xbar.req_addr[14]/SI``; 1 of 30,508 endpoints misses
   * - shift SS
     - +804.4, ``u_config_ring.transfer_data[58]`` to ``cfg_thresholds[42]``
     - +5.3, as func
   * - shift TT
     - +865.2, as at SS
     - +6.8, as func
   * - shift FF
     - +899.0, as at SS
     - -2.0, as func

Other figures of the run:

- IR (SS): 108.4 mW = 39.0 mW standard cells + 69.5 mW macros, of which
  41 mW are the specification's estimates that sign-off adds to the power of
  the SRAM Liberty models. VDD 1.58% (9.94 mV, at
  ``clkbuf_3_4_0_g_bank[3].u_bank_rmw.gclk``, 230.6, 166.1), VSS 1.69%
  (10.63 mV, at the ``u_queue_low`` macro pin, 10.5, 22.9); 1.97% and 2.11%
  at 1.25 times (135.5 mW). Drop maps: runs/ir_VDD.png, runs/ir_VSS.png.
- Hold cells 3,548 (``make hold-classes``: scan hops 2,042, port paths 515,
  macro inputs 0, register to register 991; runs/10: 2,043, 324, 0, 978 of
  3,345). The port paths gained 191 cells, the edge inputs' repair. Of the
  14,610 scan hops, 6,189 stay within one clock leaf and need none.
- Clock pins: 25.3 ps worst at TT (limit 60). Signal slew: no pin over
  320 ps at any corner, worst 293 ps at FF (291 at SS).
- Router: 0 violations, 610,575 um of signal wire, 1,014,357 vias; DRC
  passed (3 of 3), LVS passed (7 of 7).
- Cells: 91,970 synthesized, 97,580 standard cells in the final database,
  SLVT 5.03% (4,904).
- Own checks: check-targets 11 of 11, scan shift (8 chains, 14,618 flops),
  reset-x, SLVT, views (LEF and three Liberty files, rebuilt 4 of 4), BIST
  (10 of 10 macros by instance, 402 s) and check-ir (2.108% at 1.25 times)
  pass; check-clocks fails on bank 2 as above.
- Stage times in the clean clone (8 threads): synthesis 4 min, floorplan 3,
  global placement 17, placement repair 2.5, scan 9.5, tree 10, global route
  with repair and chains 28, detailed route 68, ECO extraction and repair
  3 then its router 47 until it stopped, final and GDS 4.5, final report 3.5,
  views 12, sign-off 49 (``signoff run`` to its verdict, the own checks beside
  it).
