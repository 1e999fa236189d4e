Trial synthesis and the lane count
==================================

The first full synthesis sets ``LANES``, which moves the cell count most.
Both settings were synthesized from the same RTL with the flow's settings of
the time (Yosys with read_slang, ``SYNTH_ARGS = -noabc``, an empty adder map,
ABC's speed script, LVT first and SLVT allowed, SS Liberty), by ``make synth``.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Area (um2)
     - Flops
     - SLVT share
   * - 4
     - 101,620
     - 13,307.1
     - 16,126
     - 10.0%
   * - 3
     - 92,413
     - 12,075.8
     - 14,633
     - 10.1%

These are the ``synth`` lines of ``synth_report.log``::

   synth cells 101620  area 13307.1 um2  flops 16126          (LANES = 4)
   synth cells 92413  area 12075.8 um2  flops 14633           (LANES = 3)

Neither setting comes near the planned 50,000 cells. The flops alone are
about 15,000, and ASAP7 has no enable flop, so each flop with an enable also
takes a mux (a generic Yosys ``synth`` of the four-lane RTL gave 12,606 enable
flops of 15,712). The largest groups of flops are the
31-stage slope divider in edge setup (3,354), the per-lane bank queues of the
crossbar (3,077 at four lanes) and the lanes themselves (3,028 at four lanes).

We set ``LANES = 3``, the nearer of the two, and correct the planned size to
about 92,000 synthesized cells rather than padding or cutting the design.
Update throughput is then 1.5 per cycle, and the locked goal asks for 90% of
``LANES``/2.

Still unchecked here: a different ABC script or a leaner divider would move
both counts, and neither was tried.
