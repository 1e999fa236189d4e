drumlin_rast plan
=================

``drumlin_rast`` is one stripe engine of a multi-beam mask writer. It takes
figure edges that are already clipped to 64 x 64-pixel tiles, adds each
pixel's exact covered area and cover delta into a banked tile buffer, then
sweeps the finished tile four rows at a time. Each pixel is quantized to one
of 16 dose levels with the rounding error carried along the row, and the
levels leave as 64-bit gray words. The block is built flat, as one level, in
ASAP7 at 1.0 GHz. The ports, the record and word formats, the register ring
and the exact arithmetic are in the interface document. This plan covers how
the block is built.

The cell method is the one of the scanline rasterizers in the reference
documents (*A Vector Graphic Accelerator for Embedded Systems* and *Design of
Effective Memory Architectures for Mobile 2D/3D Graphics Processor*): every
pixel carries a cover value and an area value, and a running sum of the
covers along the row plus the pixel's own area gives its coverage.

Data flow
---------

Records enter on the west edge and gray words leave on the east edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - edge queue
     - ``edge_queue``
     - input skid register, 256-entry FIFO in the two 256x64 macros, skid on
       the read side
   * - edge setup
     - ``edge_setup``
     - clamps and orients the edge, drops edges that write no pixel, computes
       the weight and the two slopes by pipelined division, holds the tile
       start barrier and applies a pending configuration
   * - lane dispatch
     - ``lane_dispatch``
     - hands each set-up edge to a free lane and holds the tile end barrier
   * - cell lanes
     - ``cell_lane`` x ``LANES``
     - walk one edge through the tile, one cell update every other cycle
   * - bank crossbar
     - ``bank_xbar``
     - one queue per lane at each bank, one round-robin arbiter per bank, and
       the merge of same-word updates
   * - bank engines
     - ``bank_rmw`` x 4
     - four-cycle read-modify-write of one bank, hazard forwarding, the port
       muxes of the bank's two macros, and the sweep's read and clear
   * - sweep
     - ``tile_sweep``
     - reads and clears the finished set four rows at a time, one pixel a
       cycle for each row quantizer
   * - row quantizers
     - ``row_quantizer`` x 4
     - running cover sum, coverage, clamp, error carry and 16-level rounding
   * - gray packer
     - ``gray_pack``
     - packs 16 levels of a row into a word, output FIFO, ``gray_last``
   * - register ring
     - ``config_ring``
     - ring shift register, holding registers, status, and the crossings
       between ``ring_clk`` and ``clk``
   * - memory BIST
     - ``mem_bist``
     - March C- test of all ten macros and the zero pass after a reset

SRAMs, clock gates and synchronizers sit behind the wrappers
``sram_256x128``, ``sram_256x64``, ``clock_gate``, ``sync_2ff`` and
``reset_sync``. ``LANES`` is set in ``drumlin_pkg``.

Pipeline and rates
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Rate
   * - edge input
     - one record per two cycles, since each queue macro alternates a push
       and a pop
   * - edge setup
     - one edge per two cycles
   * - each lane
     - one cell update per two cycles
   * - each bank
     - one read-modify-write per two cycles, of up to four pixels of one word
   * - sweep
     - four pixels per cycle, one tile every 1,024 cycles
   * - gray output
     - one word per four cycles on average

Update throughput is ``LANES``/2 per cycle when no two lanes need one bank at
once.

Slope divider
-------------

Edge setup finds both slopes of an edge with one pipelined divider, which
takes a new division on every advance of the edge setup pipeline. The divider
works in radix 4. Its input register makes quotient bit 30, and each of the
15 stages behind it makes two more bits, so the 31-bit quotient leaves 16
advances after its operands enter, or 16 cycles when nothing stalls. The
former radix-2 divider took 32. Edge setup tells slot A from slot B by the
parity of the advance count, so the divider's latency has to stay even.

A stage compares four times the partial remainder plus the next two
numerator bits with d, 2d and 3d in parallel and keeps the largest multiple
that fits. We add 3d once in front of the input register and carry it along.
Two radix-2 steps in a row would save those flops but put two carry chains in
series, about 730 ps of logic at SS against the 700 ps we allow, while the
parallel compare needs about 410 ps. Each stage holds the 14-bit remainder
(fewer bits in the first stages), the dividend bits still to come with the
quotient bits made so far, the divisor, 3d, the side data and a valid bit.
The zero bits below the dividend get no flops.

All divider registers run on one clock gate that opens on an advance or a
reset, so the flops need no hold multiplexers, and the valid bits clear under
reset. Synthesized alone at SS, the divider went from 2,257 flops and
1,433 um2 to 1,354 flops and 841 um2.

Number formats
--------------

Coordinates have 8 fraction bits (1/256 pixel), and the weight of an edge is
a 13-bit fraction of full dose, where 4096 is full dose. The cover of a piece
is the difference of ``floor(w * y / 256)`` at its two ends, so the covers of
one edge telescope. Around a closed figure the ends meet, and the cover of
every row sums to exactly zero past the figure's right edge, whatever the
dose and the rounding. The area of a piece is the covered part of its own
pixel, rounded down. Both are 16-bit two's complement, added modulo
2\ :sup:`16`.

Full scale is 4096. A pixel fully inside a full-dose figure gets exactly 4096
from the covers of the edges to its left, and a pixel whose left border is an
edge gets exactly 4096 from its own area. The quantizer reads coverage as a
signed 16-bit number, so seven overlapping full-dose figures (28,672) are
exact, and an eighth wraps. From release 1.1 a reading of -4096 or below is
quantized as full coverage and flagged (interface document, Sweep and
quantizer). The error carry is saturated to 14 bits, which holds any carry
that sensible thresholds give and bounds it for the others.

Tile buffer
-----------

A tile buffer word holds four horizontally adjacent pixels, each a 16-bit
cover (low half) and a 16-bit area (high half), so a tile is 1,024 words and
fills one set of four banks of 256 words. For pixel (x, y) the word column is
``wc = x >> 2``, the bank is ``(y + wc) mod 4`` and the address in the bank is
``{y, wc >> 2}``.

With this skew a lane that walks along a row changes bank at every word, and
the four rows of one sweep group always sit in four different banks at the
same word column. An edge of slope -1/4 keeps ``y + x/4`` constant and stays
in one bank. To carry such edges at full rate, each lane has a queue of its
own at each bank. The bank's arbiter takes from the granted queue every entry
at its head that hits the same set and word, up to four, into one
read-modify-write with four pixel adders. The merge ends before an entry
whose pixel is already in it, because one pixel has one adder; that entry
starts the next read-modify-write, and forwarding gives it the sum. A shallow
edge then costs one read-modify-write per word, and four lanes on one bank
need exactly that bank's rate.

Read-modify-write takes exactly four cycles. The read is issued in cycle 0
(an even cycle), the read data passes only the forwarding mux and is
registered in cycle 1, the sum is registered in cycle 2, and the word is
written in cycle 3 (an odd cycle). Because a bank reads only every other
cycle, only the one update ahead can still be in flight, so the hazard unit
compares one address. The compare includes the set, since the last updates
of one tile and the first of the next can meet in a bank pipeline.

Tile barriers
-------------

Tile k after a core reset uses set k mod 2. Edge setup holds the first record
of a tile until the sweep has written its last zero into that set, so no tile
ever adds into a set that the sweep owns. At that moment a pending
configuration becomes active for the tile.

The tile end travels behind the last edge of a tile. A record that setup
drops still passes its ``tile_end`` flag on as a bare token, and the
empty-tile end record is never dropped. Dispatch hands the set to the sweep
once the token has passed and no lane, crossbar queue or bank pipeline still
holds an update of that set. Edges of the next tile go to the other set and
keep flowing meanwhile.

The sweep reads each word of the finished set once, writes zero to it in the
bank's next write slot and passes the four pixels on, so the set is clear
when the next tile starts on it.

Configuration
-------------

Configuration crosses from the ring to the core as held data qualified by a
synchronized four-phase request and acknowledge. The ring's transfer register
has no reset, so a transfer that a reset cuts is taken whole or not at all.
Status and the reload request cross back the same way, and nothing else
crosses. A transfer is held in the core as pending and takes effect at the
next tile start, so a tile never mixes two dose scales or two sets of
thresholds.

Resets and modes
----------------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through a two-flop reset synchronizer in their own domain. Every other flop
has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous reset. ``edge_ready`` and ``gray_valid`` are gated by the
synchronized core reset, which asserts at once.

After a core reset the core writes zero to the tile buffer and raises the
reload request. We keep the request up as a level until a transfer has
arrived, so a ring reset that clears the ring's copy of the request does not
lose the reload: the ring sees the request again when it leaves reset.

The modes are ``func`` and ``shift``. Memory BIST runs in ``func`` at the core
clock. In ``shift`` both clocks run at 100 MHz, ``scan_en`` and ``test_mode``
are high, and ``test_mode`` releases the reset synchronizers.

Memory BIST
-----------

BIST is started by ``BIST_START`` in a configuration transfer. It drops
``edge_ready`` at once. If a tile is open, it is refused and flagged.
Otherwise it waits until every stage has drained, tests all ten macros in
parallel with March C- and two data backgrounds, ends by writing zero, and
reports done and a fail bit per macro.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - core
     - ``clk``
     - 1.0 GHz
     - 100 MHz
   * - ring
     - ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz

Clock gates, through the ``clock_gate`` wrapper on the ICG cell with its test
enable on ``scan_en``, sit on each lane, each bank engine, the sweep, the row
quantizers and BIST.

Skew within a region is bounded by what the region's paths can lose to it.
In the routed run of commit 8e7e30b, with extracted wires, the
register-to-register paths of a bank engine had at least 128 ps of setup
slack at SS and the read paths from its macros at least 597 ps, and the ring
runs at 100 MHz, so setup asks for no bound in either. Hold does. With their
hold cells taken out and launch and capture clocked alike, the function paths
inside a bank kept at least 23.3 ps of hold slack at FF, and those inside the
ring 26.7 ps, apart from the second stages of its synchronizers, which need a
hold cell at any skew. The register spread of each bank and of the ring is
bounded at 20 ps at FF, so that no such path fails hold even if it sees the
whole spread against it. The row quantizers' error loop is tighter. Clocked
alike, its worst path (row 1) kept 5.6 ps of setup slack at SS, so the 14
error registers of each quantizer must lie within 5 ps at SS, which in
practice means one clock leaf. ``make check-clocks`` holds the tree to these
bounds on the extracted wires of the final database.

Scan hops are left out of these bounds. A hop within one clock leaf needed no
hold cell in that run, and a hop between two clock gates needed 1.85 on
average, because the 5% derate falls on the clock paths that launch and
capture do not share. Of its 3,920 hold cells, 3,426 sat on scan hops, so the
chains now keep the flops of each clock gate together.

The tree builder does not meet these bounds alone. In the closure pass each
bank's phase register, the one register of a bank engine that no clock gate
drives, hung on a leaf of the ungated tree up to 32 um away or on an upper
net of it, and came out up to 70 ps after the rest of its bank at FF; the
ungated tree reaches the bank row 20 to 40 ps after the banks' own gated
leaves. The error registers of one row quantizer lay on four to six leaves.
The tree stage therefore edits the built tree before its repair:

- Each row quantizer's 14 error registers get one leaf buffer of their own at
  their centre, fed from the net above the leaf that held most of them.
- A register on an upper tree net, or more than 20 um from its leaf driver,
  joins the nearest leaf of its tree when that leaf's driver is within
  20 um and the leaf arrives within 10 ps of the median arrival of the
  register's region (its instance at the top, such as one bank engine) at
  FF. Otherwise it gets a leaf buffer of its own beside it, fed from the net
  above the nearest leaf or from one of the two nets above that, whichever
  brings it nearest the median on placement estimates.

The macros' clock taps are chosen before these edits, on the tree as built.
A bank macro's clock tap is the net into its engine's clock gate when that
gate is within 80 um of the macro's clock pin; with 60 um, one build took a
leaf tap 58 um away and clocked that macro 21 ps after its bank.

Hold and slew after routing
---------------------------

Global route repairs hold with a 12 ps margin at FF, so that routing does
not take the last of it. In the closure pass that repair stopped on six scan
inputs of the crossbar and BIST, 2 to 12 ps short, whose launch and capture
registers sit on leaves up to 88 ps apart, and four of them missed hold at FF
after routing. In the next build it stopped on a divider register's D input,
4.6 ps short, behind a leaf whose input wire took 48 ps. Global route now
gives each endpoint that stays under the margin a chain of BUFx2 cells in
front of it, one for each 10 ps it lacks, in rounds until it holds, where the
endpoint's setup slack at SS covers 30 ps for each buffer and 20 ps more. A
scan hop has most of a cycle of setup slack.

The estimates err most on the registers that the tree stage puts on leaf
buffers of their own. In the third closure pass a fast-corner session on the
global-route database (global-route estimates) and one on the final database
(extracted wires) compared the hold slack of every endpoint under 40 ps:
the paths launched from the two own leaves fed from the long upper tree net
``clknet_3_6_0_clk_regs`` (bank 2's phase register and
``u_bank_xbar.req_addr[24]``) came out 28 to 38 ps worse once extracted, and
that took ``u_bank_xbar.req_addr[14]/SI`` from 34.6 to -2.0 ps, while the
other 26,117 endpoints lost 21 ps at most (1 in 100 lost more than 5 ps).
Global route therefore holds endpoints launched from a register on an own
leaf to a 40 ps margin, with the same chains of BUFx2. The ``eco`` stage then measures
the routed database on its extracted wires and passes it unchanged when it
meets setup, hold, slew and capacitance at both corners, so that the whole
block is not routed again for nothing.

When the ``eco`` stage does repair, its detailed route keeps every wire but
still passes over the whole die, about 20 minutes an iteration. On the
routed database of the third closure pass it found 92 spacing violations on
M1 and M2 after two new hold buffers, every one between a rail and a tree
root net that carries the tree's double-spacing rule, all over the die and
none near the repair; two iterations left 90. The stage therefore takes the
non-default rules off before it routes (the wires stay as they are, and the
sign-off deck checks the real spacing). When the router stops with DRT-1231
on a pin beside the repair, the stage routes that pin's net again too and
starts the router again, three times at most. It gets eight iterations and
fails when any violation is left.

The port delays refer to the register nearest the mean clock arrival of the
tree (the sign-off command's ``at_mean_arrival``), which the SDC picks from
the wires that are loaded when it is read. Sign-off reads it after the
extracted wires. The flow's sessions read it before any wires, and in the
second closure pass picked a register whose routed arrival at FF lay about
24 ps after the mean: a fast-corner session on that final database read
+19.4 ps of hold on ``edge_data[68]`` with the SDC read first and -4.6 ps
with it read after the SPEF (sign-off: -4.4 ps), so the hold repair at
global route never saw the edge inputs. Every session that repairs or reports
on wires (the tree's repair, global route, the ``eco`` stage, extraction,
the final report, the hold classes and the views) now reads the SDC after
its parasitics.

The one net over the 320 ps slew limit after routing in the closure pass
(332 ps at FF) was a repair buffer driving 87 loads packed in a 16 um square.
Its M2 and M3 wires gave 100 ps of wire delay where the placement estimate
gave 124 ps of slew at its loads. Every other net stayed under 300 ps, and
nets of up to 77 loads under 270 ps. The electrical repairs at placement,
scan and global route therefore cap fanout at 64, the flow's own limit and
not the specification's.

Floorplan
---------

The outline follows from the synthesized netlist after scan replacement. With
three lanes that is 13,160 um2 of standard cells (``make floorplan`` at commit
d6998dd), and the ten macros add 12,640 um2 (8 x 16.72 x 84.0 plus
2 x 16.72 x 42.0). At 56% utilization, counted as cells plus macros over the
core, the core needs about 46,073 um2.
The core height is a whole number of 2.16 um steps (eight rows, which also
keeps the macros on the M4 track pitch), the die keeps a 2.16 um margin on
every side, and the die is exactly 1.5 times wider than tall. Of the heights
near the goal, 174.96 um gives a core of 264.60 x 174.96 um, a die of
268.92 x 179.28 um and 55.7% utilization.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Derivation
   * - bank pair
     - 55.44
     - two 16.72 um macros and a 22 um channel
   * - gap between pairs
     - 14.28
     - (264.60 - 4 x 55.44) / 3
   * - bank row height
     - 84.0
     - one macro, flush with the north core edge to within one row
   * - south band
     - 90.96
     - core height less the bank row, for setup, lanes, crossbar, sweep,
       quantizers, packer and ring
   * - queue pair
     - 55.44 x 42.0
     - the same pair form as a bank, in the south-west corner

The tile buffer is a row of four bank pairs along the north edge. In each pair
the set-0 macro is mirrored (pins east) and the set-1 macro keeps its pins
west, so both face the 22 um channel that holds that bank's engine, and the
read data path of both macros stays short. Each channel is wide enough for
the bank engine of about 3,000 cells and one hold cell on each of the 276
macro inputs of the pair.

The two queue macros sit in the south-west corner as a smaller pair of the
same kind, facing a channel that holds the queue logic. The ``edge_*`` pins are
on the west edge between the queue pair and the bank row, so their wires reach
the queue channel without crossing a macro.
Edge setup, dispatch and the lanes fill the south band from west to centre,
and the crossbar queues sit under the four channels. The sweep, the row
quantizers and the gray packer sit in the south-east, with the ``gray_*``
pins on the east edge below the bank row. Ring, test, clock and reset pins are
on the south edge east of the queue pair, ``clk`` near the middle.

Each channel mouth has a soft placement blockage 8 um deep, so that global
placement leaves room for the routes into the macro pins. The macros sit flush
with the core edges, so no short row beside a macro loses its taps. Taps are
placed every 25 um, within the kit's 30 um rule, with an end cap at each row
end.

Power grid
----------

The standard-cell rails are on M1 and M2, straps run on M5, M6 and M7, and a
mesh on M8 and M9 carries power only. Signals route on M1 to M7. The M5
straps cross the macros to reach their M4 supply stripes. VDD and VSS bumps
alternate in a checkerboard on a 50 um array whose sites are 25 um from the
die's lower-left corner. Every site whose centre lies over the die is a bump
of the block, 20 in all. The north row sits over the bank row, which draws
most of the power, and its pads overhang the die edge by 3.7 um. A bump is
modelled by points every 2 um along the M9 straps under the part of its
16 um pad that lies over the die, and the grid has no other source.
``flow/bumps.tcl`` writes the feed points into ``flow/bumps.toml``, which
the sign-off configuration includes.

The M8 and M9 straps are sized from the drop map. With 1.6 um straps every
10 um per net, about two thirds of the drop on VSS was in the M8 and M9
metal itself, which has the same sheet resistance as M7. The straps are now
2.0 um wide (the M8 maximum) and alternate every 3.125 um, so each net has
32% of both layers, and every whole pad covers two straps of its net on each
layer. The gap of 1.125 um is above the 1.0 um spacing that straps this wide
need. Judged on a copy of the last routed database with its measured power,
the worst drop went from 2.35% (VDD) and 3.63% (VSS) to 1.55% and 1.69%.
The figures of the sign-off run are in the run records.

RTL freeze
----------

The RTL is frozen at commit 471aaf3, the last commit that changed ``rtl/``
before the first full pass. From there on an RTL change needs a reason from
a report, a review or a failing test.

One change followed. The sign-off's RTL comparison of the first full pass
found 179 registers of the slope divider and of edge setup with no partner
or the wrong one. Synthesis names the flops of an unpacked register array
by their position in the flattened array, while the RTL reads them word by
word, and the long delay lines of the divider have no other feature to
match them by. The divider's stage arrays and edge setup's ``m1_row`` are
now packed arrays, with the same words and bits, so that each netlist flop
keeps its stage and bit in its name. The function is unchanged, and the
testbench passes on the changed RTL.

The outline is fixed with it, from the derivation above:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - core
     - 264.60 x 174.96 um (46,294 um2)
   * - die
     - 268.92 x 179.28 um, 1.5:1
   * - die area
     - 48,212 um2
   * - utilization, cells and macros over the core
     - 55.7%

The RTL changed after the freeze for release 1.1, because a wrapped sum
printed silently. On release 1.0 a pixel under eight overlapping full-dose
figures reads -32768, clamps to 0 and prints level 0, and no status bit
shows it. The bench run ``test=directed`` failed on the 1.0 RTL with the new
cases. Its check of the tile of eight overlapping squares against the model
failed with ``tile 49 (tag 9): 6 of 256 words differ from the model``, and
the status check after it failed with
``out-of-range tile, tag 9: COVERAGE_WRAPPED 0, expected 1``. Release 1.1 quantizes a reading of -4096 or below as full
coverage and sets the sticky bit ``COVERAGE_WRAPPED`` (ring bit 261), as the
interface document gives under Sweep and quantizer. The change touches the
row quantizer's clamp select, a wrap strobe from each row quantizer and one
more bit of the status word in the register ring. Findings R15 to R19 of the
design review cover it.

Scan
----

Every flop is replaced by its scan twin before placement, so placed timing
includes the scan mux. After placement the flops are stitched into eight
chains: seven on ``clk`` and one on ``ring_clk``, none mixing clock domains.
The two reset synchronizers and both stages of every clock-domain
synchronizer stay out of the chains, so no chain ends on a synchronizer's
first stage and no shift path crosses a domain.

Release 1.1 engineering change
------------------------------

Release 1.1 reaches the block as an engineering change on the release 1.0
layout. Ports, pins and their order, the outline, the placement of every
1.0 cell and the clock tree stay as they are, and new cells go into free
sites. The tree keeps the frozen 1.0 RTL, testbench and scripts, so ``make
final`` rebuilds the 1.0 final database from the checkout's own files at 8
threads, and ``make base-check`` shows it to be the signed-off 1.0 design by
the digests of its DEF and netlist. The start of the change is therefore a
database that the 1.0 flow made and not a copy, and the change's frozen
comparison starts from it. The change's RTL and test edits are patches in
``eco/`` that make applies to a copy of the tree under ``build/wrap``, and
the change has a sign-off configuration of its own
(``signoff/drumlin_rast_wrap.toml``) while the block's configuration goes on
signing off the 1.0 build.

No tool computes a functional patch, and copying the fan-in cones of the
changed registers from the new synthesis would rebuild the quantizer's first
stage: a reading of -32768 changes every ``limit`` and ``pixel_coverage`` bit
of its row, so those cones hold the coverage adder, the clamp, the 15
threshold subtractors and the sweep's threshold select. The patch is made at
the clamp select instead. ``eco/patch_plan.py`` simulates the 1.0 netlist on
2,048 random register states, with each quantizer's coverage steered to the
readings that matter (-32768, -4096, -4095, 4096 and the like), and finds
each quantizer's nets by their values:

- bit 12 of the clamped coverage, which the patch ORs with the out-of-range
  term, because an out-of-range pixel reads 4,096 and the clamp gives 0 there
  in 1.0, so only that bit changes;
- coverage bits 12 to 15 and the OR of bits 11 to 0, from which the new logic
  forms the out-of-range term. A bit that no net carries is the XOR of two
  adder nets or a short ripple from the highest carry that a net gives;
- where a cell combines the sign with the compare against 4,096 itself (one
  quantizer's netlist does this in two subtractors), that cell's two pins read
  the patched terms too.

The status path adds the sticky flag, status bit 30 and shadow bit 30, and
makes ring bit 261 take the shadow bit at a capture (it loaded 0 there
before). The plan then simulates the patched netlist and the new synthesis
from 2,048 other random states and compares the next state of every register
that both name alike. It fails on any difference. A few registers read a
register that synthesis names by number, with different numbers in the two
netlists, and are listed as not comparable. The sign-off's equivalence check
proves the whole netlist.

The three new flops go on named leaves of the 1.0 tree, which the plan
checks to be ungated: the flag on the ``clk`` leaf of ``saturated_flag``,
status bit 30 on the leaf of status bit 29, and shadow bit 30 on the
``ring_clk`` leaf of shadow bit 29. A gated leaf would let the status
register miss a flag that is set just before the sweep sleeps. The two
``clk`` flops join two different chains of the shortest length, each ahead of
a flop near its place, so that the chains of a domain still differ by one
flop at most. The plan writes the new chain list, which the final stage, the
shift simulation and the chain fault read.

The new logic reads every 1.0 net through a BUFx2 placed beside that net's
driver, except at the patch points themselves. The adder nets of the first
stage carry 20 loads and more, and long wires from them to the new logic
took row 1's first-stage setup at SS from +21.8 to -11.7 ps in the first
routed patch, while one buffer beside the driver adds little more than a
pin.

Synthesis optimizes a net only where the 1.0 logic reads it, so a net that
matches a term on every simulated state can still differ where only the new
logic looks. One net matched the OR of coverage bits 11 to 0 in every
sample, yet was wrong at a reading of -3456, where the 1.0 clamp never reads
it. The plan therefore has Z3 prove each borrowed net (and each XOR of two
nets, carry and status signal) exact for every register state, and builds a
term from proven nets when no net gives it. Candidate nets are taken in
name order, so that the plan is the same on every run. The plan's report
ends with a bound on the cells that the change may add: the planned cells
and two hold buffers on each scan hop that a new flop makes, 175 in all.

``flow/patch.tcl`` takes the fillers out, locks every start cell, makes the
change, legalizes the new cells into free sites and fails when a start cell
has changed master or place. It repairs hold on the new paths with chains of
BUFx2, from the 1.0 extraction for the old nets and no parasitics for the new
ones, which errs early. It routes the changed nets incrementally with the
``eco`` stage's router, which converged in two iterations both on a
two-buffer trial repair of the 1.0 database and on the patch. The ``eco`` stage then extracts the patched database
and repairs only with new cells, every start cell locked and don't-touch, and
it fails when a start cell has changed master or place. The final stage fills
again.
