Clock pin width and gaps at short edges
=======================================

The repaired release 2.0 laid out again from synthesis on, with two layout
fixes and a new own check. Every run is at 8 threads on this machine. The
RTL is unchanged (c777590) and the flow is that of 018d88a.

Faults
------

- The ``clk`` pin was 48 nm wide on M5. The kit allows an M5 shape only an
  odd number of minimum widths (24 nm) across (M5.W.3). Sign-off's deck
  samples windows of the die, and its default draw had missed the pin at
  (127.980, 0.192). The pin is now 24 nm wide, on the M5 track at the die's
  middle.
- The kit's design rule manual gives M2 and M3 the M1 spacing rules, which
  depend on the lengths of the two facing edges (table below). The sign-off
  deck does not report all of these gaps, so ``flow/wire_gaps.py`` measures
  every facing pair on M1 to M3 over the whole GDS (``make
  check-wire-gaps``, about 5 minutes).

.. list-table::
   :header-rows: 1

   * - Rule
     - Facing edges
     - Least gap
   * - S.1
     - both over 36 nm
     - 18 nm
   * - S.2
     - one at most 36 nm, the other over
     - 25 nm
   * - S.3
     - both 24 to 36 nm
     - 27 nm
   * - S.4
     - both under 24 nm
     - 31 nm
   * - S.5
     - one 24 to 36 nm, the other under 24 nm
     - 31 nm
   * - S.6
     - corner to corner
     - 20 nm

On the stock gcd block, routed by the flow scripts in a folder of its own,
the check found 8 M3.S.2 gaps of 21 nm, each beside the M3 pad of a via
stack from an M2 rail to an M5 strap. The pad is 90 nm wide with 28 nm
sides, which the rules count as tips, and the router keeps only its
18 nm spacing to a wire on the next track. Routed pieces on M2 and M3 are
at least 37 nm long (the LEF's minimum size), so plain wires and vias gave
no marker there.

In this floorplan the same stacks sat 21 nm from the nearest usable M3
track on the VSS straps (8,907 stacks) and 33 nm on the VDD straps (8,868).
Moving the core M5 straps 9 nm right (offset 0.309 um) gives both nets 30
and 42 nm, measured on a trial floorplan. The bump feed points did not
change.

Layout
------

Placement and the tree came out as in the repair pass: the tree repair
ended at +4.5 ps of setup at SS and +8.8 ps of hold at FF with 1,477 hold
cells. Global route ended at -2.4 ps of setup with 2,063 hold cells, and
the detailed route went from 19,009 to 1,759, 664, 5, 1, 1 and 0
violations. The ECO's descent took bank 3 from 18.8 to 16.3 ps at FF
(9 cells resized) and routed 68 nets again with 0 violations, at +15.8 ps
of setup and +4.0 ps of hold on its own extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis (71,386 cells, 13,737 flops)
     - 2.4
   * - floorplan
     - 1.5
   * - global placement
     - 7.5
   * - detailed placement
     - 1.7
   * - scan stitch
     - 5.3
   * - tree
     - 28.3
   * - tree repair
     - 4.7
   * - global route and repair
     - 26.3
   * - detailed route
     - 82.7
   * - ECO
     - 30.5
   * - final stage, GDS and views
     - 7.0

Sign-off
--------

``make -j2 signoff`` on the working build at 018d88a, with the views of
this layout copied into ``views/`` (09:33 to 10:12 UTC), and a separate
``signoff run --only drc --seed 6``, whose draw covers the place of the
old ``clk`` fault:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1245 s
   PASS  drc          3 of 3 items passed, 1553 s
   figures: ... die_area_um2=43677 core_area_um2=41853 cell_area_um2=11807 wire_length_um=5.4561e+05 power_mw=91.288 period_ns=1 setup_slack_ns=0.015806 hold_slack_ns=0.004039 ...
   SIGNOFF PASS drumlin_rast: 30 passed; not applicable: frozen, antenna, levels, record
   PASS ir_margin: worst rail 1.732% at 1.25 x peak-workload power (at most 3% per rail), build/signoff/drumlin_rast/report.json
   drc (--seed 6): PASS  drc  3 of 3 items passed; the deck ran on 94 of the die's 468 windows

The target checks passed 11 of 11 and the own checks 7 of 8, after which
make stopped, so ``make check-ir`` was run by itself on the same report
(the ``ir_margin`` line above). The wire gap check passes on M2 and M3 and
fails on M1:

.. code-block:: text

   FAIL wire_gaps M1.S.2: 11131 gaps under 25 nm, least 18.000 nm (tip to side, one edge at most 36 nm and the other over)
   FAIL wire_gaps M1.S.4: 8851 gaps under 31 nm, least 19.000 nm (tip to tip, both edges under 24 nm)
   FAIL wire_gaps M1.S.5: 3606 gaps under 31 nm, least 18.000 nm (tip to tip, one edge 24 to 36 nm and the other under 24 nm)
   FAIL wire_gaps M1.S.6: 5795 gaps under 20 nm, least 19.313 nm (corner to corner)
   PASS wire_gaps M3.S.2: 0 gaps under 25 nm (tip to side, one edge at most 36 nm and the other over)

M1 carries no routed wire. Every M1 gap involves the M1 landing of a VIA12
on a cell's pin. With the vias' shapes left out none of the 29,383 remain,
as the line that the check now adds says (``make check-wire-gaps`` on the
same GDS, run again after the sign-off run):

.. code-block:: text

   wire_gaps M1: 0 of 29383 gaps remain with the vias' shapes left out

 The kit's LVT and SLVT cell layouts, measured one cell at a time
with the check's function in a one-off run, have none either. The landing
is 18 by 22 nm, and in the markers looked at it stands out of the pin's
end or side, where the router left it closer to the cell's other M1 than
these rules allow.

.. list-table::
   :header-rows: 1

   * - Figure
     - This pass
     - Repair pass
   * - Setup, func, SS
     - +15.8 ps
     - +20.7 ps
   * - Hold, func, SS and FF
     - +27.3 ps, +4.0 ps
     - +25.5 ps, +3.3 ps
   * - Setup, shift, SS
     - +826.2 ps
     - +822.4 ps
   * - Power, workload, SS
     - 91.29 mW
     - 91.29 mW
   * - Static IR at 1.25 times, VDD and VSS
     - 1.29%, 1.73%
     - 1.29%, 1.73%
   * - Bank spreads at FF
     - 15.3, 7.9, 12.6, 19.1 ps
     - 16.0, 8.0, 12.1, 18.0 ps
   * - Ring spread at FF
     - 13.7 ps
     - 13.5 ps
   * - Whole clock at SS, insertion
     - 69.9 ps, up to 460.7 ps
     - 77.1 ps, up to 462.8 ps
   * - Standard cells routed, hold cells
     - 77,782, 2,063
     - 77,823, 2,100
   * - Gaps at short edges, M2 and M3
     - 0
     - not measured
   * - Gaps at short edges, M1
     - 29,383
     - not measured

Not run or not checked
----------------------

- The M1 gaps at the via landings are not repaired. Doing so needs pin
  access that keeps each landing inside its pin or clear of its
  neighbours, and a new detailed route.
- The tip rules of M4 to M7 on adjacent tracks (S.3 to S.5 of the kit's
  manual) are not measured by the own check.
- Sign-off's deck was run on two draws of windows (the default and seed 6),
  not on the whole die.
- No release run was made, and ``make hold-classes`` was not run on this
  database.
