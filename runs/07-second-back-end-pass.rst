Second back-end pass: state encodings kept, clock leaves split
==============================================================

This pass starts from the netlist synthesized with ``-nofsm``
(runs/06-gate-simulation.rst), 92,581 cells, with the ring chain's scan ports
timed on ``ring_clk`` and 3 um kept free on each side of the ``clk`` pin.

Placement
---------

The placed design missed setup by 26.9 ps with ideal clocks, where the
earlier netlist had +25.1 ps. All failing endpoints are ``error`` bits of the
row quantizers, the one-cycle carry loop of the specification (compare with
15 limits, count the levels, select the residual), 24 cells deep::

   g_row[1].u_row_quantizer.error[2]$_SDFFE_PP0P_/D  941.41  968.30  -26.88 (VIOLATED)

The loop itself is unchanged; synthesis mapped it differently once the state
machines kept their encoding. Repair after the clock tree recovered it, so the
RTL was left as it is.

Clock tree
----------

The first tree (run A) met setup (+5.0 ps) and hold (+7.7 ps at FF) with
2,546 hold buffers, but the gated BIST branch ended in leaf nets up to
95 x 27 um, because the BIST flags of each macro are placed beside that macro.
Their clock pins had up to 86 ps of slew at SS in the estimate after the tree;
the first routed database had read 70 ps at TT against the limit of 60 on the
same pins (runs/05-first-routed-signoff.rst).

``flow/cts.tcl`` now splits any register leaf whose sinks span more than 30 um
into runs of at most 30 um, with a BUFx8 at the centre of each run (run B).
Four leaves were split, two of them in BIST. The tree builder's dummy loads
stay on the parent net.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst register clock-pin slew, SS estimate (ps)
     - Setup after the tree (ps)
     - Hold at FF after the tree (ps)
     - Setup after global route (ps)
     - Hold at FF after global route (ps)
     - Hold cells after global route
     - Overflow
   * - A, stock leaves
     - 86.4
     - +5.0
     - +7.7
     - -10.4 (TNS -25.3)
     - +4.3
     - 4,101
     - 0
   * - B, leaves split
     - 66.0
     - +5.0
     - +7.8
     - +3.0
     - +4.9
     - 3,920
     - 0

Run B went on to detailed routing and run A's routing was stopped. The new
buffers sit in BIST and in two other register groups, away from the carry
loop; why setup after global route differs by 13 ps between the runs was not
analysed.

Detailed routing and the ECO
----------------------------

Detailed routing of run B converged in five iterations (25,484, 2,500, 1,345,
29 and 0 violations) in 67 minutes on 8 threads, with a peak of 34.3 GB. It
left 598,301 um of signal wire (M2 177,371, M3 238,982, M4 97,490, M5 35,944,
M6 48,020, M7 492) and 1.01 million vias.

The flow's own extraction of the routed database read setup +15.6 ps at SS
and hold -2.9 ps at FF (TNS -6.5 ps). The new ``eco`` stage then inserted 57
hold buffers (its repair reported +4.0 ps) and released 126 nets for routing,
but its detailed route visited every
region again at about 17 minutes an iteration, and it was stopped once the
second iteration had begun, to leave time for sign-off. The sign-off database was built
with ``make final ECO=0``, from the routed database without the ECO. The
final stage placed 572,372 fill cells.

Sign-off
--------

``signoff run signoff/drumlin_rast.toml -j 10 --record`` on that database
took 31 minutes::

   SIGNOFF FAIL drumlin_rast (not signed off): 23 passed; failed: rtl, ir, slack, clocks, electrical;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, size, design, structure, bench, placement, coverage, equiv,
crossings, lvs, grid, parasitics, corners, gatesim (16 of 16, both
netlists), power (108.5 mW), macros, exceptions, constrained, sdc, drc,
mutants, routing (no router marker, no open or short) and goals (update rate
99.6% of LANES/2, sweep 1,024 cycles).

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup +15.6 ps at SS (func); hold -2.9 ps at FF on 6 scan-in
       endpoints, in both modes
     - the hold repair after global route kept 5 ps of margin against
       estimated wires; the ECO that closes it was not run to its end
   * - electrical
     - 14 pins over the 320 ps slew limit at SS, worst 481 ps
     - ``test_mode`` drives an INVx1 whose output has 10 loads across the die;
       the flow's repair skips nets under case analysis
   * - clocks
     - 73.5 ps at TT on 13 BIST register clock pins (limit 60)
     - the leaf split used placement estimates; routed leaves are longer
   * - rtl
     - 179 of 13,987 registers
     - the netlist's names for registers of unpacked arrays (``num_q``,
       ``rem_q``, ``m1_row``) do not match the RTL's, so 1,369 RTL registers
       find no partner and their loads cannot be compared; equiv, the
       netlist against the synthesized one, passed
   * - ir
     - VDD 4.37% (27.5 mV), VSS 6.64% (41.8 mV), limit 2.4%
     - see below

Hand-off views
--------------

``flow/views.tcl`` ran on the final database once for each corner, each in a
session of its own, after a first try stopped because the SDC's driving cell
(an RVT buffer) was not loaded. The Liberty models differ by corner as they
must, for example clock to ``gray_valid`` 397 ps at FF and 678 ps at SS with
the smallest load. The abstract LEF and the SDC came from the SS session.

Static drop
-----------

The worst VDD pin is at the north edge over the bank row (160.6, 176.9) and
the worst VSS pin in bank 3's channel (230.6, 128.0). Every VSS pin reads at
least 13.5 mV (2.1%), so much of the drop is common to the whole grid, above
the rails. The bump sites stop at y = 125 um, since a 16 um pad at y = 175
would reach past the die, so nothing feeds the bank row from above.

The full run fed each strap under a pad at one point, on the pad's centre
line. A pad touches each strap over the 16 um it covers, so ``flow/bumps.tcl``
now puts a feed point every 2 um along that length (128 VDD and 112 VSS
points). ``signoff run --only power,ir`` on the same database with those
sources, from a scratch copy of the configuration:

.. list-table::
   :header-rows: 1

   * - Feed points
     - VDD
     - VSS
     - At 1.25 times (``make check-ir``)
   * - one a strap under each pad (full run)
     - 4.37% (27.5 mV)
     - 6.64% (41.8 mV)
     - 5.46%, 8.30%
   * - every 2 um along each strap under a pad
     - 2.35% (14.8 mV), pass
     - 3.63% (22.8 mV), fail
     - 2.94%, 4.53%

Power was 108.5 mW in both, of which 69.5 mW is macro power, an estimate
because the macros have no characterized power. VSS stays open. The next grid
is expected to need more M8 and M9 metal, or feeds from the pads that overhang
the north edge; neither was tried.
