First pass after placement
==========================

The three-lane placement was taken through scan stitching, the clock tree,
hold repair and global routing by ``make scan cts route``, with the slow
corner (SS) for setup and the fast corner (FF) for hold loaded in one session.
Detailed routing was started with three iterations only, to see the size of
the remaining work.

Scan stitching gave eight chains: seven on ``clk`` of 1,969 or 1,970 flops
and one on ``ring_clk`` of 834 flops, 14,619 scan flops in all. The reset
synchronizers and both stages of the five clock-domain synchronizers stay out
of the chains. The own chain check (``make check-chains``) passed on the
stitched database. The scan shift simulation (``make check-scan-shift``)
passed through every chain of the earlier four-lane stitched and clock-tree
databases (chains of 2,182 and 2,183 flops) and through every chain of the
three-lane stitched database::

   PASS scan_shift: 8 chains shift 14619 flops at 100 MHz (lengths 1969, 1969, 1969, 1970, 1969, 1969, 1970, 834), build/flow/scan/scan.odb

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Hold cells
     - Overflow
     - Cells
   * - clock tree, after repair
     - +6.0
     - +2.6
     - 3,328
     -
     - 97,630
   * - global route, after repair
     - +5.0
     - +3.9
     - 3,555
     - 0
     -

The global route used 18% of the M2 to M7 resources, with the most on M2
(38%) and M3 (33%), and no overflow on any layer::

   Total          5677078       1022558           18.01%             0 /  0 /  0

Hold repair needed few cells at the macros. Per channel region, after the
clock tree: 28 to 35 in each bank channel, 81 to 111 in the gaps between bank
pairs and 70 in the queue channel. The other 2,844 are elsewhere, most of them
on scan shift paths, since the flow leaves ``scan_en`` free so that shift
paths get hold repair. Design review R12 expected about one hold cell on each
of the 1,252 macro inputs; the clock tree, which hangs the macro clock pins on
the register tree beside their bank engine, made most of them unnecessary.

The first detailed routing iteration ended with 16,848 violations, which the
later iterations are meant to remove. These figures come from the flow's own
reports with estimated or global-route parasitics, not from sign-off.

The SLVT share after the clock tree was 5.04% of the standard cells (4,916 of
97,630), by ``make check-slvt OWN_DB=build/flow/cts/cts.odb``, against 10.8% in
the synthesized netlist.
