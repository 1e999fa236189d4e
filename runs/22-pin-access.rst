Pin access inside the pins
==========================

The layout of runs/21-short-edge-gaps.rst routed again from its global-route
database with M1 as the router's via-in-pin layer, in the detailed route
and in the ``eco`` stage's route. Every run is at 8 threads on this machine.
The RTL differs from c777590 only in one comment in rtl/config_ring.sv;
synthesis of it gave a netlist, constraints and reports identical to those
of the earlier build (compared file by file in a separate build folder), so
floorplan to global route were kept.

Fault
-----

``make check-wire-gaps`` on the layout at 018d88a found 29,383 gaps on M1
under the kit's rules at short edges (M1.S.2 11,131, M1.S.4 8,851, M1.S.5
3,606, M1.S.6 5,795), each at the 18 by 22 nm M1 landing of a VIA12 on a
cell pin. A one-off KLayout script on that GDS (not in the tree) counted
the landings that are not wholly inside the cells' own M1: 99,491 of
235,224, with 72,354 pieces standing out above or below a pin (a via set on
an M2 track across an 18 nm high pin bar, often with its centre on the
bar's edge) and 27,187 beside one (a via off a vertical pin's centre line).
The router takes the technology LEF's M1 rules, which keep 18 nm, and does
not check the rules for tips.

Change
------

``detailed_route`` in flow/route.tcl and flow/eco.tcl gets
``-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1``. A trial
``pin_access`` with these settings on the global-route database (2.1
minutes) left no pin without an access point (``stdCellPinNoAp = 0``), with
9,125 valid via access points on the unique cell classes against 11,802
without the setting.

Layout
------

The detailed route went from 12,914 violations after its first iteration
(19,009 in runs/21) to 1,395, 604, 22 and 0, and took 87.3 minutes
including pin access (82.7 in runs/21). The routed database read +10.7 ps
of setup at SS and +2.4 ps of hold at FF on its own extraction. The ECO's
descent took bank 3 from 19.0 to 15.8 ps at FF (9 cells resized) and routed
14 nets again with 0 violations; its extraction read +10.6 ps and +2.3 ps.
The ECO's hold repair changed nothing: ``repair_timing -hold -hold_margin
4`` reported the endpoint at +2.4 ps and then a final worst of +5.4 ps, and
the stage's own fallback found no endpoint under 4 ps, so the hold cells
stay at the 2,063 of global route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - detailed route (from 11:12 UTC)
     - 90.7 with loading, 87.3 in the router
   * - ECO with both extractions
     - 27.6
   * - final stage, GDS and views
     - 4.6
   * - ``make -j2 signoff`` (13:24 to 14:01 UTC)
     - 37.0

Sign-off
--------

``make -j2 signoff`` on the working build, with the views of this layout
copied into ``views/``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1039 s
   PASS  routing      6 of 6 items passed, 1254 s
   PASS  drc          3 of 3 items passed, 1645 s
   PASS  lvs          7 of 7 items passed, 324 s
   figures: ... cell_area_um2=11805 wire_length_um=5.4724e+05 power_mw=91.286 period_ns=1 setup_slack_ns=0.010631 hold_slack_ns=0.002312 ...
   SIGNOFF PASS drumlin_rast: 30 passed; not applicable: frozen, antenna, levels, record
   setup/func/SS 0.010631 ns, u_tile_sweep.px_row_start to g_row[0].u_row_quantizer.limit[93]
   hold/func/FF 0.002312 ns, u_bank_xbar.req_addr[22] to g_bank[2].u_bank_rmw.mem_addr[6]

The target checks passed 11 of 11. The own checks that run beside
sign-off passed 7 of 8, the wire gap check failing, and make then stopped
before ``make check-ir``, which was run by itself on the same report:

.. code-block:: text

   PASS ir_margin: worst rail 1.732% at 1.25 x peak-workload power (at most 3% per rail), build/signoff/drumlin_rast/report.json
   FAIL wire_gaps M1.S.2: 202 gaps under 25 nm, least 18.000 nm (tip to side, one edge at most 36 nm and the other over)
   FAIL wire_gaps M1.S.6: 2375 gaps under 20 nm, least 19.313 nm (corner to corner)
   wire_gaps M1: 0 of 2577 gaps remain with the vias' shapes left out

M1.S.1, S.3, S.4 and S.5 and every rule on M2 and M3 passed with 0.

Gaps that remain
----------------

The same one-off script on the new GDS found 45,176 of 235,047 landings
standing out of the cells' M1, every one above or below a pin and none
beside one. A second one-off script measured each such landing's centre
against its cell's outline (the cells' boundary layer): all 45,176 lie
within 54 nm, three M1 widths, of the cell's left or right edge. The
published source of OpenROAD's pin access (``FlexPA::viaMaxExt``; the
installed build's source was not read) measures a via's vertical extent
beyond the pin only for access points farther than three M1 widths from
the cell's side, which matches. The 2,577 gaps stay open. Keeping those
landings inside their pins needs access points chosen outside that test:
the database's access points can be read per pin, but the Tcl and Python
bindings of this build return a pin's other candidate points only as an
unwrapped vector, so a filter has to create new access points or work on
the cell abstracts. Neither was tried here.

.. list-table::
   :header-rows: 1

   * - Figure
     - This pass
     - runs/21
   * - Setup, func, SS
     - +10.6 ps
     - +15.8 ps
   * - Hold, func, SS and FF
     - +22.5 ps, +2.3 ps
     - +27.3 ps, +4.0 ps
   * - Setup, shift, SS
     - +821.5 ps
     - +826.2 ps
   * - Power, workload, SS
     - 91.29 mW
     - 91.29 mW
   * - Static IR at 1.25 times, VDD and VSS
     - 1.29%, 1.73%
     - 1.29%, 1.73%
   * - Bank spreads at FF
     - 14.9, 7.6, 12.7, 16.5 ps
     - 15.3, 7.9, 12.6, 19.1 ps
   * - Ring spread at FF
     - 12.3 ps
     - 13.7 ps
   * - Whole clock at SS, insertion
     - 69.6 ps, up to 462.5 ps
     - 69.9 ps, up to 460.7 ps
   * - Wire length
     - 547,244 um
     - 545,614 um
   * - Standard cells routed, hold cells
     - 77,782, 2,063
     - 77,782, 2,063
   * - VIA12 landings out of the cells' M1
     - 45,176 of 235,047
     - 99,491 of 235,224
   * - Gaps at short edges, M1
     - 2,577 (S.2 202, S.6 2,375)
     - 29,383
   * - Gaps at short edges, M2 and M3
     - 0
     - 0

Trial after sign-off: access points moved after global route
-------------------------------------------------------------

A one-off trial, whose scripts are not in the tree, tested one way to
choose access points outside the router's test. ``pin_access`` with M1 as
the via-in-pin layer was run on the global-route database and saved; an
OpenROAD Python script then checked every preferred access point's VIA12
M1 landing against its pin's M1 rectangles in the cell abstract. 501 of the
2,053 distinct preferred points (used by 86,569 pins) stood out of the
abstract's pin, and each was moved onto a pin rectangle that holds the
whole landing, on the same M2 track grid, with the M2 landing inside the
cell and 18 nm clear of the other pins' M2 landings in every cell that used
it. ``detailed_route -no_pin_access`` then routed from those points.

- A control run of ``detailed_route -no_pin_access`` on the saved,
  unmoved points repeated the stage's first iteration exactly (12,914
  violations, 549,480 um of wire) and went on; it was stopped in its second
  iteration.
- With the moved points, the first iteration ended with 17,010 violations
  and the router stopped with DRT-0206 (checkConnectivity): 204 nets had a
  pin that no route reached, and every one of them has a moved point
  (moves of 9 to 72 nm).

Moving points after global route therefore needs each new point checked
as the router checks its own, or the points fixed before global route; this
was not done here.

Not run or not checked
----------------------

- The 2,577 M1 gaps at landings near cell sides are not repaired, so
  ``make signoff`` still stops at the own checks.
- The tip rules of M4 to M7 on adjacent tracks (S.3 to S.5 of the kit's
  manual) are not measured by the own check.
- Sign-off's deck ran on its default draw of windows only, not on the
  whole die and not with another seed.
- No release run was made, and ``make hold-classes`` was not run on this
  database.
- The hold margin at FF is 2.3 ps, under the 4 ps that the ECO aims for,
  and why its repair saw 5.4 ps was not traced.
