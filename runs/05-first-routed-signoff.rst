First routed database and its sign-off groups
=============================================

The three-lane design was routed once, built from commit c536aba's RTL, and
judged by ``signoff run signoff/drumlin_rast.toml --only timing,layout``. The
first detailed-routing run was stopped by the machine's memory limit at about
31 GB while other runs shared it; the second used a scratch copy of
``flow/route.tcl`` with ``-droute_end_iter 3``, while the committed script
asks for up to 64 iterations.

.. list-table::
   :header-rows: 1

   * - Detailed routing iteration
     - 0
     - 1
     - 2
     - 3
   * - violations
     - 26,169
     - 2,838
     - 1,632
     - 50

The 50 left are 24 end-of-line keep-outs on M2, 12 spacing, 9 rechecks and 3
shorts, part of them at the ``clk`` pin, which sits too close to the
``ring_clk`` and ``scan_out[4]`` pins on M5. The routed design has 1.02 million
vias and 602,226 um of signal wire, none on M1, M8 or M9.

Sign-off's verdicts (timing and layout groups; the routing check did not
finish, drc, lvs and the logic checks were not run, and gate simulation was
run on its own afterwards and failed, as below):

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - placement, grid, macros, electrical, parasitics, corners, sdc, constrained, exceptions
     - pass
     -
   * - slack, func
     - fail
     - setup met at SS (+95 ps), TT and FF; hold -0.28 ps at FF on 2 scan-in endpoints
   * - slack, shift
     - fail
     - setup -3.5 ns from ``scan_in[7]`` and -3.2 ns to ``scan_out[7]``
   * - clocks
     - fail
     - clock-pin slew 70 ps at TT on 8 of 14,633 pins (limit 60), in ``mem_bist``
   * - power, ir
     - error
     - the workload gave all-zero gray words on the final netlist

The flow's own extracted report on the same database gave setup +20.3 ps at
SS and hold -0.3 ps at FF. Its drop analysis, with the tool's default sources
rather than the bump feed points and without the workload's activity, read
8.0% on VDD and 7.4% on VSS; that is not the sign-off figure.

Causes and next fixes:

- ``scan_in[7]`` and ``scan_out[7]`` carry the ``ring_clk`` chain, but the SDC
  gives every scan port its budget against ``clk``, so the 1 ns bound between
  the clocks applies on top of the 40% budget. These two ports need their
  budget against ``ring_clk``.
- The two hold misses are scan hops from bank 0 into bank 1; the chains are
  stitched in bands that cross the macro channels. Stitching by region, or a
  hold ECO before the final stage, removes them.
- The ``mem_bist`` leaf with 70 ps of slew needs one more clock buffer.
- The all-zero output on the final netlist is not explained yet. The gray
  words arrive on time, so edges are taken and tiles are swept, but every
  level is 0. The macros' clock pins are reconnected to their own buffers
  after the clock tree, and the synchronizer flops are changed back to plain
  flops during stitching. Sign-off's gate simulation (``--only gatesim``)
  then showed the same all-zero words on the synthesized netlist, in every
  run and from every start, so the fault arises at synthesis or in how the
  synthesized cells simulate, not in the back end::

     fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
       ERROR detail: tile 0 word 0 (row 0, columns 0..15): expected bb04f31bb04f31bb, seen 0000000000000000

  The RTL passes every run, so the next step is to compare the RTL and the
  synthesized netlist at the first tile (dose weight, tile buffer contents,
  sweep read data) and find the first register that differs.
