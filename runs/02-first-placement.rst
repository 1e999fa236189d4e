First placement
===============

The first placed database came from the four-lane RTL, before the lane count
was set and from an earlier RTL snapshot than the trial synthesis. The flow
ran ``make synth floorplan place`` with timing-driven global
placement at a density of 0.60, ``repair_design``, detailed placement and
mirroring, and reported timing at SS with ideal clocks, the 5% derates (10%
on the macros) and 30 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Four lanes
     - Three lanes
   * - synthesized cells
     - 104,963
     - 92,413
   * - core (um)
     - 271.674 x 181.440
     - 262.818 x 177.120
   * - utilization at the floorplan
     - 55.9%
     - 55.4%
   * - setup WNS at SS
     - -17.8 ps
     - +4.8 ps
   * - setup TNS at SS
     - -44.8 ps
     - 0
   * - hold WNS (ideal clocks)
     - +22.7 ps
     - +23.2 ps

Every failing endpoint of the four-lane run was an ``error`` register of a row
quantizer, at the end of the one-cycle carry loop (add, 15 compares, 16-way
select and saturation)::

   g_row[1].u_row_quantizer.error[0] -> g_row[1].u_row_quantizer.error[3]   slack -17.77 ps

The start flop also drove 8.3 fF, which cost about 100 ps of clock-to-Q. The
three-lane run, with its smaller core, met setup with the same loop as the
worst path::

   g_row[3].u_row_quantizer.error[1]$_SDFFE_PP0P_/D   required 946.08  arrival 941.26  slack 4.83 (MET)

Both runs placed within the outline derived from 56% utilization, but the
outline was 1.48:1, because the core height was rounded up to the macro grid
and the width was not recomputed. The floorplan now chooses the core height
on that grid and derives the width so that the die is exactly 1.5:1.

A third run, at three lanes with the 1.5:1 die (264.60 x 174.96 um core,
55.7% utilization, commit afe5a0a), gave +25.1 ps of setup slack and no
failing endpoint.

Not checked in these runs: clock tree, routing and the fast corner; timing
here has no wire parasitics beyond the placement estimate.
