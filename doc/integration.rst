drumlin_rast integration notes
==============================

The chip carries one ``drumlin_rast`` for each stripe of the beam array. Each
is a hard block in ASAP7 (255.96 x 170.64 um in release 2.0, 268.92 x
179.28 um in releases 1.0 to 1.1.1), built flat with its ten SRAM
macros inside, and the top places it as a macro. These notes give what the top
needs to place, time, power and test it. The port list, the record and word
formats and the bits of the register ring are in the interface document.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position
   * - ``edge_valid``, ``edge_ready``, ``edge_data``
     - west
     - M4
     - y = 69.852 to 82.236 um, between the edge queue macros and the bank row
   * - ``gray_valid``, ``gray_ready``, ``gray_data``, ``gray_last``
     - east
     - M4
     - y = 75.900 to 82.236 um, below the bank row
   * - ``clk``
     - south
     - M5
     - middle of the edge (x = 127.98 um), one M5 track wide (24 by 192 nm), with 3 um kept free on either side
   * - ``rst_n``, ``ring_*``, ``test_mode``, ``scan_en``, ``scan_out``
     - south
     - M5
     - x = 124.188 to 131.772 um, on either side of ``clk``
   * - ``scan_in``
     - south
     - M5
     - x = 59.676 to 60.348 um, just east of the edge queue macros
   * - ``VDD``, ``VSS``
     - over the block
     - M9
     - the straps of the power mesh

Positions are pin centres in release 2.0, measured from the block's
lower-left corner on the floorplan of the layout run. In releases 1.0 to
1.1.1 ``clk`` sat at x = 134.46 um.
The exact pin positions are in the abstract. It blocks M1 to M9 over the area
that the block's shapes cover, and the top routes around the block. Bits 127
to 82 of ``edge_data`` are reserved and not read, and the top may tie them to
any value.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, fed from bumps above it.
The bump array keeps its 50 um pitch and is registered to the block so that
five columns and four rows of whole 16 um pads lie over the die. Its first
site sits at x = 25 um and y = 12.5 um from the die's lower-left corner, the
multiples of the 6.25 um mesh period that centre the array best. The 20
bumps carry VDD and VSS in a checkerboard:

.. list-table::
   :header-rows: 1

   * - y (um)
     - x = 25
     - 75
     - 125
     - 175
     - 225
   * - 162.5
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 112.5
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 62.5
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 12.5
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

The north row sits over the bank row, which draws most of the power. Release
1.0 put the first site at 25 um in both directions, which on a die of 174.7 um
or less would leave the fourth row's pads off the north edge. The top's bump
array must keep these sites and nets, because the grid has no other feed.

The rails are on M1 and M2, straps run on M5, M6 and M7, and a mesh on M8 and
M9 carries power only. Its straps are 2.0 um wide and alternate between VDD
and VSS every 3.125 um, with VDD at 3.125 um and VSS at 0 um from the die
origin, modulo 6.25 um. A whole pad covers two VDD and three VSS straps on
each layer. M9 is the top supply layer and holds the block's supply pins.
Signals stay on M1 to M7.

The specification allows a static drop of 3% per rail at 1.25 times the
peak-workload power, which is 2.4% at the measured power. Sign-off judges it
at SS, with the block fed at points every 2 um along the M9 straps under the
part of each pad that lies over the die (``flow/bumps.tcl`` writes them into
``flow/bumps.toml``). The drop in the bumps and the package comes on top and
belongs to the top's budget. The SRAM macros have no characterized power.
Sign-off adds the specification's estimates (4.5 mW for each 256x128 macro and
2.5 mW for each 256x64 macro) to the power that their Liberty models give, and
the macro power is therefore an estimate. On the hand-off database the
workload run draws 108.4 mW at SS: 39.0 mW in standard cells, 28.5 mW from the
macro models and 41 mW of macro estimates. The worst static drop is 1.55% on
VDD and 1.69% on VSS, or 1.94% and 2.11% at 1.25 times (run record of the
fourth closure pass, runs/12-fourth-closure-pass.rst, with a drop map of each
rail).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional mode (``func``)
     - Scan shift (``shift``)
   * - core
     - ``clk``
     - 1.0 GHz
     - 100 MHz
   * - ring
     - ``ring_clk``
     - 100 MHz
     - 100 MHz

The two clocks are asynchronous in both modes. Nothing crosses between them
except through the ring's handshakes, whose paths the block bounds to one core
period, and the top need not relate their phases. Both clocks are constrained
with 30 ps setup and 10 ps hold uncertainty and a 5% on-chip variation derate.
The SRAM macros take 10%, because they have only a typical view.

The timing models state the insertion delay from each clock pin to the
registers (the early and late clock tree paths), and the top balances its tree
against it.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the register ring. Both are
active low. Each is asserted asynchronously and released through a two-flop
synchronizer on its clock, and its domain leaves reset at the third rising
edge after the release. The other flops have a synchronous reset or none.
While ``test_mode`` is high, the reset synchronizers' outputs are forced to
the released state, and the two reset pins have no effect.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Clears
     - Leaves alone
     - After the release
   * - ``rst_n``
     - the edge queue, tiles in flight and their output, the pending and
       active configuration, the sticky status bits, ``TILE_COUNT``,
       ``BIST_DONE`` and ``BIST_FAIL``. ``edge_ready`` and ``gray_valid``
       fall at once.
     - the ring register and the holding registers
     - The core writes zero to the tile buffer (256 cycles) and asks the ring
       for a reload, which sends the holding registers. ``edge_ready`` rises
       when both are done.
   * - ``ring_rst_n``
     - the ring register and the holding registers, which take their reset
       values, the ring's copy of the status, and an update that has not yet
       been sent
     - the core, its configuration, tiles in flight and the status
     - The ring acts on shift, capture and update from the third rising
       ``ring_clk`` edge, and answers a waiting reload with the reset values.

A core reset alone therefore keeps the configuration, because the core reloads
it from the ring. A ring reset alone leaves the core on its old configuration
while the ring holds the defaults, until the next update. At power-up we
assert both. They may be released in either order, since the core waits for
the ring: the ring's reset also reaches the core through a synchronizer of its
own, and the core takes no transfer until two ``clk`` edges after the ring
has left reset. The bound on the rise of ``edge_ready`` is in the interface
document, section Resets.

Port timing
-----------

The port budgets come from the specification's limits
(``signoff/drumlin_rast.limits.toml``). The SDC of each mode carries them:
``flow/sdc/func.sdc`` and ``flow/sdc/shift.sdc`` set the periods and budgets
and read the constraints that both modes share from
``flow/sdc/drumlin_rast.sdc``. A budget is the time that the top may spend
outside the block, counted from the mean clock arrival at the block's
registers on the port paths. The minimum outside is 0 ps throughout, which
means that the block meets hold with no delay outside.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside in ``func``
     - Outside in ``shift``
   * - ``edge_*``
     - ``clk``
     - 400 ps
     - 4.0 ns
   * - ``gray_*``
     - ``clk``
     - 550 ps
     - 4.0 ns
   * - ``ring_in``, ``ring_out``, ``ring_shift``, ``ring_capture``,
       ``ring_update``
     - ``ring_clk``
     - 4.0 ns
     - 4.0 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 400 ps
     - 4.0 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 4.0 ns
     - 4.0 ns
   * - ``rst_n``, ``ring_rst_n``
     - none
     - 1.0 ns to the synchronizer, no hold check
     - 1.0 ns to the synchronizer, no hold check
   * - ``scan_en``
     - ``clk``
     - held low, untimed
     - 4.0 ns, setup and hold, into the registers of both clocks
   * - ``test_mode``
     - none
     - held low
     - held high

In the block's constraints each input is driven by a ``BUFx2_ASAP7_75t_R`` and
each output is loaded with 10 fF. Because ``test_mode`` is constant in each
mode, neither mode times a change of it, and the tester must change it with
margin, for example with the clocks stopped.

The timing models describe functional mode at SS, TT and FF. Each was written
with the block's extracted parasitics and an ideal driver at the inputs,
because the top adds its driver and the model must not count one twice.
Clocked inputs have setup and hold arcs, outputs have clock-to-output arcs,
the resets have a setup arc, and ``test_mode`` and ``scan_en`` have none. A
path through an SRAM macro uses the macro's typical view at all three corners,
and its figures are estimates. Shift mode has no model. A top that times scan
shift uses the netlist with the SPEF and the shift-mode SDC of the views.

Register ring
-------------

The ring runs on ``ring_clk`` and is driven as follows:

.. list-table::
   :header-rows: 1

   * - Operation
     - Sequence
   * - write
     - 288 cycles with ``ring_shift`` high, bit 0 of the word first on
       ``ring_in``, then one cycle with ``ring_update`` high
   * - read
     - one cycle with ``ring_capture`` high, then 288 cycles with
       ``ring_shift`` high. ``ring_out`` shows bit 0 before the first shift
       and each next bit after every shift.

A read shifts new bits in, and an update sends whatever the ring register
holds. The host therefore shifts a whole configuration word in before each
update. A written configuration takes effect at the next tile start, and a
capture returns the status as it was within the last 8 ``ring_clk`` periods
(interface document, sections Register ring and Configuration transfers). When
several engines share one ring and its controls, ``ring_out`` of one drives
``ring_in`` of the next, the host shifts 288 bits for each engine, and the
first word sent ends in the engine farthest from the host.

From release 1.1 the status word holds ``COVERAGE_WRAPPED`` at ring bit 261,
which read 0 in release 1.0. It is sticky like ``DOSE_SATURATED`` and cleared
only by the core reset. It is set when a valid pixel's coverage reads -4096 or
below, which that pixel prints as full coverage. The sum is kept modulo 2^16,
so the bit detects 8 to 15 overlapping full-dose figures and 24 or more up to
31. Sixteen overlapping figures wrap to zero and print level 0 unseen, and 17
to 23 read positive and print full through the clamp without the bit. An
up-traced figure outside every down-traced one is illegal input, reads out of
range and sets the bit. The host should read the bit with the tile count
after a stripe and treat a set bit as a data fault in that stripe.

Memory BIST
-----------

BIST runs in functional mode at the core clock, with ``test_mode`` and
``scan_en`` low. It is started and read through the register ring only:

1. The core is out of reset, ``edge_ready`` is high and ``BIST_REFUSED`` is
   clear, which takes a core reset after a refusal.
2. The record stream stops at a tile boundary, because BIST is refused while
   a tile is open, and ``gray_ready`` stays high so that the core can drain.
3. The host shifts in the configuration that is to stay in force, with
   ``BIST_START`` (bit 256) set, and pulses ``ring_update``. The transfer
   also carries the configuration, which becomes pending as after any
   update. The ring clears ``BIST_START`` in the holding registers once it
   has sent the transfer, and a later reload does not start BIST again.
4. ``edge_ready`` falls in the cycle after the core takes the transfer. Once
   the core has drained, BIST takes 5,376 ``clk`` cycles (March C- with ten
   operations on 256 addresses for each of two backgrounds, then a zero pass
   of 256 cycles), about 540 ``ring_clk`` periods. ``edge_ready`` then rises
   again.
5. The host captures and reads the status, and reads again until
   ``BIST_DONE`` or ``BIST_REFUSED`` is set. The first capture comes at least
   12 ``ring_clk`` periods after the update (4 for the core to take the
   transfer and 8 for the status to reach the ring), because an earlier one
   can return the status from before the start. Each set bit of
   ``BIST_FAIL`` names a failing macro:

.. list-table::
   :header-rows: 1

   * - ``BIST_FAIL`` bit
     - Macro
     - Instance
   * - 4s + b, for set s and bank b
     - tile buffer, ``fakeram_256x128``
     - ``g_bank[b].g_set[s].u_sram.u_macro``
   * - 8
     - edge queue, record bits 63 to 0, ``fakeram_256x64``
     - ``u_queue_low.u_macro``
   * - 9
     - edge queue, record bits 127 to 64, ``fakeram_256x64``
     - ``u_queue_high.u_macro``

``make check-bist`` drives this sequence through the ports of the final
netlist and reports each macro by its instance, as described in the run record
of the BIST netlist check (runs/08-bist-netlist.rst).

Scan
----

All flops are scan flops, except the three reset synchronizers and both
stages of the five clock-domain synchronizers. They are stitched into eight chains,
from ``scan_in[i]`` to ``scan_out[i]``, and no chain mixes clocks:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 0 to 6
     - ``clk``
     - the core's flops, cut into seven parts of equal length
   * - 7
     - ``ring_clk``
     - the ring's flops

In the second back-end pass that gave 1,969 flops on chains 0 to 5, 1,970 on
chain 6 and 834 on chain 7. Within a chain the flops of each clock gate stay
together, the gates follow each other from west to east, and the chain starts
at the end nearer its ``scan_in`` pin.

The kit's scan flop has only an inverted output. Each flop on a chain inverts,
and a chain of odd length delivers its ``scan_in`` bit inverted. The pattern
tools therefore need the chain list. The flow writes it at the scan stage into
``build/flow/scan/chains.txt``, one flop per line with its chain, position,
clock and instance name as in the netlist, and the final stage checks the list
against the final database. In release 1.1 the patch adds three flops and
writes the list that matches its final database into
``build/wrap/build/flow/patch/chains.txt``: chains 0 to 6 then hold 1,969 or
1,970 flops and chain 7 holds 835.

For the whole scan test ``test_mode`` is high, which releases both reset
synchronizers. ``scan_en`` is high to shift and low to capture, and it also
opens the clock gates. Both clocks shift at 100 MHz. ``make check-scan-shift``
simulates the shift of patterns through all eight chains of the final
database, following the chain list.

Views
-----

``make views`` writes the hand-off views of the tree's final database
(``build/flow/final/final.odb``, release 1.0) into ``build/flow/views/``, and
``make wrap-views`` those of the change's (release 1.1) into
``build/wrap/build/flow/views/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``drumlin_rast.gds``
     - layout with the standard cells merged. The SRAM macros are empty
       cells named after their masters, because the kit has no layout for
       them.
   * - ``drumlin_rast.lef``
     - abstract with the signal pins, the M9 supply straps as ``VDD`` and
       ``VSS`` pins, and obstructions on M1 to M9
   * - ``drumlin_rast_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models of functional mode, one for each corner, with ``VDD``
       and ``VSS`` as supply pins
   * - ``drumlin_rast.v``
     - final netlist, scan stitched, without fill, decap and tap cells, which
       have no timing model
   * - ``drumlin_rast.spef``
     - parasitics of the final database, one SPEF for all corners, because
       the kit has one set of extraction rules
   * - ``drumlin_rast_func.sdc``, ``drumlin_rast_shift.sdc``
     - constraints of each mode, as read at SS

The target extracts the SPEF first, then runs ``flow/views.tcl`` in a separate
session for each view (SS in both modes, TT and FF in functional mode),
because a model written with several corners loaded takes the slow delays into
the fast view. ``make signoff`` builds the views as well.

The abstract and the three timing models of release 1.0 are committed in
``views/``, and the timing models of release 1.1 in ``eco/views/``, each with a
first line that names the script that wrote it. Release 1.1 keeps the 1.0
abstract, and its sign-off requires its rebuilt LEF to equal ``views/``.
Sign-off requires the committed copies to equal a fresh build, with Liberty
figures within 1%.
``make check-views`` checks them against the port table of the interface
document: names, directions and edges of the pins, supply pins on M9 only,
obstructions on all layers up to M9, a clean read of each model, and the arcs
that each kind of port needs. ``OWN_VIEWS`` names the folder of the models
and ``VIEWS_LEF`` the abstract where it lies elsewhere, and
``make check-views-test`` shows it failing on a model without the
``gray_valid`` arc and on a model cut short.

Release 1.1 engineering change
------------------------------

Release 1.1 is an engineering change on the release 1.0 layout. The pins,
their order, the outline, the placement of every 1.0 cell and the clock tree
are those of release 1.0, so a top-level floorplan, pin plan and clock budget
made for 1.0 still hold. The change adds 167 cells in free sites and reroutes the
330 nets that they touch. No cell of release 1.0 is removed, resized or
moved. The abstract LEF rebuilt from the patched database is byte for byte
the release 1.0 one, and the three Liberty models are rebuilt (worst setup
at SS +12.6 ps inside the block, against +19.4 ps in release 1.0). The
integration changes are the new status bit above and the new chain list.

The tree holds release 1.0, and the change lives in ``eco/``. Its RTL,
testbench, model and case-generator edits are four patch files
(``eco/rtl.patch``, ``eco/testbench.patch``, ``eco/model.patch`` and
``eco/cases.patch``), next to the patch plan, the change's design file, its
committed Liberty models (``eco/views/``) and its make rules
(``eco/wrap.mk``). ``make wrap-copy`` copies ``rtl/``, ``tb/``, ``model/``
and ``tests/`` to ``build/wrap``, applies the patches there with ``patch
-p1`` and generates the cases again. The new RTL is synthesized from that
copy, and the patch, eco and final stages run in ``build/wrap/build/flow`` on
the tree's own 1.0 final database, which ``make base-check`` first compares
with the digests of the signed-off 1.0 DEF and netlist
(``runs/release-1.0.sha256``). ``make wrap-final`` and ``make wrap-views``
give the change's GDS and views, and ``make wrap-check`` compares its final
DEF and netlist with those of the release 1.1 build
(``runs/release-1.1.sha256``).

The two designs have their own sign-off configurations.
``signoff/drumlin_rast.toml`` signs off the tree's 1.0 build, and
``signoff/drumlin_rast_wrap.toml`` the change, with the same limits, a
``[frozen]`` table whose start is the tree's 1.0 final database, and goals of
no start cell moved or removed and at most 175 cells added, the bound in the
patch plan's report. ``make signoff`` builds both and runs both.

Open items
----------

The sign-off command passes on the hand-off database of release 1.1. One
item stays open, and it does not change the views. The project's own bound
on the clock spread inside a bank engine (20 ps at FF) is missed in bank 2 by
its phase register, 31.3 ps in all; it lies inside the block, where sign-off
times every path with it. The ``eco`` stage's router converged on a
two-buffer trial repair of the 1.0 database, and the same router on the
release 1.1 patch, in two iterations each.
The status table of the README and the pending list (``signoff/pending``)
give the open item with its figure and cause.
