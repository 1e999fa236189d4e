drumlin_rast integration notes
==============================

The chip carries one ``drumlin_rast`` for each stripe of the beam array. Each
is a hard block, built flat, that the top places as a macro. This note lists
what the top needs from it. The port list, the protocols and the register
ring are in the interface document.

Views
-----

``make views`` writes the hand-off views of the final database into
``build/flow/views/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``drumlin_rast.gds``
     - layout, streamed with the platform's layer map, cells as instances
   * - ``drumlin_rast.lef``
     - abstract, with the occupied layers blocked
   * - ``drumlin_rast_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, each written in a session that loaded only its corner
   * - ``drumlin_rast.v``
     - final netlist, scan stitched
   * - ``drumlin_rast.spef``
     - parasitics of the final database
   * - ``drumlin_rast.sdc``
     - constraints of functional mode, as read at the slow corner

The timing models are written with an ideal driver on every input. The top
gives its own drivers, so the block's arcs hold no driving cell twice. The
tile buffer and queue macros have only a typical view, so every figure that
goes through them is an estimate, and the block's own constraints take twice
the usual derate on them.

Outline and pins
----------------

The die is 268.92 x 179.28 um (1.5:1). Edge records enter on the west edge
between the queue macros and the bank row, gray data leaves on the east edge
below the bank row, and ``clk``, ``rst_n``, the ring and the test pins are on
the south edge. ``clk`` is on M5 at the middle of the south edge, with 3 um
free on either side. Other pins are on M4 (west and east) and M5 (south).

Clocks and budgets
------------------

``clk`` runs at 1.0 GHz in functional mode and ``ring_clk`` at 100 MHz,
asynchronous to it. Both run at 100 MHz in scan shift. The block was closed
with these budgets outside it, counted from the mean clock arrival at its
port registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
   * - ``edge_*``
     - ``clk``
     - 400 ps
   * - ``gray_*``
     - ``clk``
     - 550 ps
   * - ``ring_*``, ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 4.0 ns
   * - other ``scan_*``, ``test_mode``
     - ``clk``
     - 40% of the period

The top's clock tree must reach the block's ``clk`` pin with the latency that
the timing model states for its port registers. Both resets are asynchronous
and reach only the block's reset synchronizers; each needs only a bound of one
core period.

Power
-----

VDD and VSS bumps alternate on a 50 um array over the block, with the first
site 25 um from the die's lower-left corner. The block's M9 straps run under
every pad, and the grid has no other feed, so the top's bumps must sit on that
array. M8 and M9 carry power only. The block's own static drop is judged from
those feed points; in the chip the drop of the bumps and package adds to it,
so the 3% of the specification is shared between the levels.

Test
----

Scan has eight chains, each from ``scan_in[i]`` to ``scan_out[i]``. Chains 0
to 6 shift on ``clk`` and hold 1,969 or 1,970 flops each, and chain 7 shifts
on ``ring_clk`` with 834 flops (``make check-scan-shift`` on the final
database of runs/07). ``test_mode`` must be high for the whole scan
test, because it releases the reset synchronizers, and ``scan_en`` selects
shift. The chains invert, since the kit's scan flop has only an inverted
output, so the pattern tools must see the chain list of the final database
(``build/flow/scan/chains.txt``). Memory BIST is started from the register
ring and runs at the core clock in functional mode.
