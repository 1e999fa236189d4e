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
in one bank. To carry such edges, each lane has a queue of its own at each
bank. The bank's arbiter takes from the granted queue every entry at its head
that hits the same set and word, up to four, into one read-modify-write with
four pixel adders. The merge ends before an entry whose pixel is already in
it, because one pixel has one adder. That entry starts the next
read-modify-write, and forwarding gives it the sum.

Such edges therefore run below full rate. The table gives the rate of tiles
of word-aligned bands of slope -1/4, which put every edge on one bank, and of
the same bands moved so that they spread over the four banks:

.. list-table::
   :header-rows: 1

   * - Lanes
     - Bands on one bank
     - Bands spread over four banks
     - One bank as a share of ``LANES``/2
   * - 3
     - 1.347 updates per cycle
     - 1.496 updates per cycle
     - 0.90
   * - 4
     - 1.946 updates per cycle
     - 1.996 updates per cycle
     - 0.97

On the peak workload (angled line-and-space patterns) the rate stays at 0.99
of ``LANES``/2 or more, which meets the requirement.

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
of a tile until the sweep has written its last zero into that set and the
set's last pixel has entered the row quantizers, so no tile ever adds into a
set that the sweep owns. At that moment a pending configuration becomes
active for the tile and replaces the set's thresholds, which the previous
tile's last pixels no longer need.

The tile end travels behind the last edge of a tile. A record that setup
drops still passes its ``tile_end`` flag on as a bare token, and the
empty-tile end record is never dropped. Dispatch hands the set to the sweep
once the token has passed and no lane, crossbar queue or bank pipeline still
holds an update of that set. Edges of the next tile go to the other set and
keep flowing meanwhile.

The sweep reads each word of the finished set once, writes zero to it in the
bank's next write slot and passes the four pixels on, so the set is clear
when the next tile starts on it. Each word column is read four cycles before
its pixels go out, while the previous column is handed out. The last column
of a tile has no column after it, so when the other set is finished by then,
the sweep reads that set's first column in the free read slot and its first
pixel follows the last pixel of the tile. Back-to-back tiles therefore leave
every 1,024 cycles. Each pixel carries its set with it, and the row
quantizers take the thresholds of that set as the pixel enters.

Configuration
-------------

Configuration crosses from the ring to the core as held data qualified by a
synchronized four-phase request and acknowledge. The ring's transfer register
has no reset, so a transfer that a reset cuts is taken whole or not at all.
Status and the reload request cross back the same way. The ring's
synchronized reset also clears a reset synchronizer on ``clk``, and while it
is asserted the core answers neither handshake. A request flop that powers up
high in a ring held in reset, before any ``ring_clk`` edge, is therefore
never taken. Nothing else crosses. A transfer is held in the core as pending and takes effect at the
next tile start, so a tile never mixes two dose scales or two sets of
thresholds.

Resets and modes
----------------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through a two-flop reset synchronizer in their own domain. A third one on
``clk`` brings the ring's reset into the core, released two ``clk`` edges
after the ring has left reset. Every other flop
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

Release 2.0 has 114 clock gates where release 1.0 had 13, and the tree
builder handles them poorly. It takes every gate's clock pin for a sink with
no delay below it, and its latency balancing put up to nine delay buffers
ahead of the crossbar's entry gates, whose registers then came 190 ps after
the ungated ones at SS. The bank bound was missed in release 1.0 (31.4 ps in
bank 2) because one register of the bank hung on a leaf of its own fed from
a long upper net. The tree stage therefore builds the tree as follows, and
balances it on the timer's arrivals with placement estimates.

- Each bank engine's seven gates and its one ungated register (the phase
  register) are moved, before the tree is built, onto one BUFx12 at their
  centre in the bank's channel, so every register of the bank hangs from one
  subtree rooted there. The tree builder's two levels below that buffer are
  removed, and the buffer is fed from the net above the tree builder's leaf,
  one stage earlier.
- The tree builder's delay buffers are removed. A gate whose output slew is
  over 50 ps at SS becomes an ICGx4.
- A slow register leaf is split into runs of at most 20 um, whose buffers
  take the leaf driver's place rather than hanging below it.
- In each bank and in the ring, every gate's registers and the ungated
  registers form a group, and each group gets a chain of buffers ahead of
  it that brings its median arrival at FF nearest the region's latest group.
  The bank's leaf drivers then become BUFx12, and a leaf more than 4 ps
  before the bank's target (the upper quartile of its leaf medians, or 7 ps
  before the latest) gets a chain of buffers up to it.
- On the core clock, every gate, every bank subtree and the ungated
  registers' tree are brought the same way to the latest median among them,
  at SS, where the whole-clock and insertion bounds are.
- Each macro's clock buffer is fed from its bank's subtree root (the queue
  macros from the nearest gate's input), and padded to 30 ps ahead of its
  region's median at FF.
- Each row quantizer's 14 error registers get one leaf buffer of their own,
  and a register more than 40 um from its leaf driver gets a leaf of its own
  beside the nearest leaf, padded to that leaf's median (at FF in a bank, at
  SS elsewhere). At 20 um half the crossbar's registers counted as far, each
  entry gate's registers lying along 50 um of their lanes and bank.

On the placed tree of the layout run this gave bank spreads of 15.0, 13.0,
16.1 and 24.2 ps at FF, the ring 16.4 ps, error registers within 2.4 ps, a
whole-clock spread of 64.1 ps at SS and insertion up to 503.8 ps at SS
(runs, Release 2.0 layout). Bank 3 sits farthest from the root and is
latest. Moving late leaves one stage up, tried next, loaded the nets above
them and made the whole-clock spread 122 ps, so it was dropped.

A pad moves a leaf by about 13 ps at FF, so a padded leaf can still lie up
to 6 ps off its target, and the routed wires then move leaves further. The
leaf drivers of each bank and of the ring are therefore sized again
(``flow/clock_trim.tcl``): each leaf is timed at nine buffer sizes from
BUFx4 to BUFx16f, and each takes the size that brings it into the window
that leaves the region's smallest spread, with no new cell or net. This runs
in the tree stage after the leaf pads (to 8 ps at FF), at global route after
the clock-pin repair (where a region is over 10 ps) and in the ECO on the
extracted wires (over 17 ps). Clock nets are routed on M4 to M7, as the tree
stage models them: in the first pass, which allowed M2, global route put 73% of the
clock nets' guide length on M2 and M3, with twice M5's resistance, and the bank spreads
grew from the placed tree to the routed one (runs, Release 2.0 layout).

Sizes alone move a leaf by about 10 ps, and in the second pass bank 3's
latest leaves (a leaf buffer of 20 registers and two own leaves, all behind
one pad) stayed 19.2 ps from its earliest on the extracted wires, 21.7 ps
on the bound's measure. The ECO therefore ends the trim with a descent
(``flow/clock_descent.tcl``): each step takes the region's earliest and
latest registers, times every buffer size from BUFx2 to BUFx16f on their
leaf drivers and on the buffers that feed those leaves (where such a buffer
feeds only the region's leaves), and keeps the one change that narrows the
region most, until it is within 16 ps at FF on the earliest arrivals. The
SDC's derates of 0.95 and 1.05 apply to every cell and wire of the tree, so
the bound's mean of early and late is the early arrival over 0.95, and 16
ps early is 16.8 ps on it. In the second pass it resized one feed in bank
2 and three in bank 3 (runs, Release 2.0 second pass ECO).

The scan chains are ordered again once the tree is built. Each clock's flops
are walked along the tree from its port, leaf by leaf and nearest branch
first, and the walk is cut into the chains at equal lengths. On the placed
tree, 11,694 of 13,454 scan hops join two flops on one leaf net, where the
order by gate and location had 6,445.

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

Pin access
----------

The detailed route and the ``eco`` stage's route take M1 as the via-in-pin
layer, so that a via onto a standard-cell pin lands inside the pin's M1
shape. The VIA12 M1 landing is 18 by 22 nm. Where it stands out of a pin's
end or side, its edges are shorter than 24 nm, and the kit's design rule
manual (M1-M3 design rules) counts such edges as tips: a tip needs 25 nm to
a side and 31 nm to another tip, and a corner 20 nm to a corner, while the
technology LEF's M1 rules that the router checks keep 18 nm. Every pin
keeps access points under this setting. The router's via-in-pin test leaves
out a landing's vertical extent at access points within three M1 widths
(54 nm) of the cell's left or right edge, so landings there can still
stand out of a pin's end: in the current layout 45,176 of 235,047 do, and
they leave 2,577 gaps on M1 under ``make check-wire-gaps``
(runs/22-pin-access.rst). Keeping them inside their pins needs access points
chosen outside the router's own test.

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
mesh on M8 and M9 carries power only. Signals route on M2 to M7, the clock
on M4 to M7, and M1 carries only the cells' own shapes and the landings of
the vias onto their pins. The M5
straps cross the macros to reach their M4 supply stripes. Each via stack
from an M2 rail to an M5 strap leaves an M3 pad 90 nm wide whose sides are
only 28 nm long. The kit's design rule manual (M1-M3 design rules) counts
such a side as a tip, so an M3 wire beside it needs 25 nm, while the router
keeps 18 nm. The first strap's centre line lies 0.309 um into the core,
which puts the pads of both nets 30 nm from the nearest usable M3 track on
one side and 42 nm on the other. VDD and VSS bumps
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

Release 1.0 RTL freeze
----------------------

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
The three reset synchronizers and both stages of every clock-domain
synchronizer stay out of the chains, so no chain ends on a synchronizer's
first stage and no shift path crosses a domain.

A synchronizer's first stage is a flop whose D comes, through buffers and
inverters only, from a flop of the other domain, and whose output feeds, the
same way, the D of one flop of its own domain and nothing else; that flop is
the second stage. In release 2.0 the core's copy of the configuration
(``cfg_thresholds``, ``cfg_dose_scale``) loads the held ring words straight
into D behind a clock gate, and the first pass, which asked only for the D
source, kept those 256 flops out of the chains. With the output rule they are
scanned, and only the ten flops of the five handshake synchronizers stay out.

In shift mode ``scan_en`` is an input at the shift clock with the test-pin
budget (4 ns of the 10 ns period outside). It reaches the ring's scan
enables as well as the core's. The crossing bound from ``clk`` to
``ring_clk`` (1 ns) therefore starts at the core's registers, not at the
clock: in shift the tester drives both clock pins at one period and phase,
and ``scan_en`` into the ring is timed as an ordinary path, setup and hold.
The flow times the func mode, where ``scan_en`` is held at 0, so the global
route stage and the ECO give the scan enables their own hold repair with the
case analysis lifted (``flow/scan_enable_hold.tcl``).

Release 1.1
-----------

Release 1.1 added the wrap rule and ``COVERAGE_WRAPPED`` (R15 to R19 of the
design review). It was built as an engineering change on the 1.0 layout, with
the RTL and test edits as patches applied to a copy of the tree, and release
1.1.1 holds it in that form (runs/13 and runs/14 record how). The tree now
holds the 1.1 function directly in ``rtl/``, ``model/``, ``tests/`` and
``tb/``. The case data equal those of the 1.1 copy byte for byte, which
``make cases-check`` shows against the digests in
``runs/release-1.1-cases.sha256``.

Release 2.0
-----------

Release 2.0 is the 1.1 engine on a smaller outline. The block is placed 16
times on the ASIC, so its area is die cost. The function, ports, pins,
clocks, modes, macros and rates are those of 1.1. The targets add a die of at
most 45,800 um2 (5% below 1.0's 48,212 um2) at the same 56% utilization, and
peak-workload power of at most 106.5 mW.

The outline follows from the scan-inserted netlist. In 1.1 that netlist holds
13,187 um2 of standard cells, which with the macros' 12,640 um2 at 56% gives
a die of 268.92 x 179.28 um. A die of 45,800 um2 at 1.5:1 leaves room for
about 11,960 um2 of cells, so the netlist had to lose about 1,230 um2.

Register enables
~~~~~~~~~~~~~~~~

ASAP7 has no enable flop and no MUX2, so an enabled register pays for a
feedback multiplexer in front of every flop, and synthesis often makes it
larger than one AO22. A register group of eight bits or more that shares an
enable now runs on its own ``clock_gate`` instead. The gate's enable is the
group's whole load condition with its synchronous reset, and the register
takes ``rst ? 0 : d`` under the gated clock, because a reset that met a
closed gate would be lost. A group whose reset cannot join the enable keeps
its multiplexer (bit 256 of the ring's holding register, cleared on a
transfer launch, is one).

A gate sits above its flops in the tree, so its enable must arrive earlier
than a flop's D by the gate's insertion delay and the latch setup. Enables
that come late keep their multiplexers: the lane and bank arbiter grants,
the quantizer error loop, ``gray_ready`` (550 ps outside) and the crossbar's
``upd_ready`` into the lanes. Every gate takes ``scan_en`` on its test
enable, so all clocks run in shift.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops behind new gates
     - New gates
   * - bank_xbar (48 queue entries, keys, request select)
     - 2,253
     - 53
   * - bank_rmw (4 engines: read, add, sum, sweep data, macro address)
     - 2,712
     - 24
   * - tile_sweep (threshold sets, pixel data, sweep address)
     - 651
     - 5
   * - config_ring (shift, holding, transfer, status, tile count, settings)
     - 1,135
     - 7
   * - edge_setup (record, settings, pipeline stages)
     - 1,126
     - 6
   * - edge_queue (input, pointers, output buffer)
     - 262
     - 5
   * - slope_divider (every stage, see Slope divider)
     - 1,354
     - 1

The lanes already run on one gated clock per lane, and gates nested under it
were not tried for 2.0. The memory BIST keeps its single gate.

Slope divider and synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The divider now works in radix 4 behind one gate (see Slope divider). We
also tried an area-oriented ABC mapping where the units have slack, with the
error loop, bank engines, lanes and divider left on the speed script. Every
form was larger than one speed mapping of the whole netlist (12,326 to
12,548 um2 against 12,120 um2 on the 1.1 RTL), because the split mapping
loses the sharing across units and the area scripts buffer more. The flow
keeps one speed mapping.

Hold cells are added after the tree and do not move the outline, and no
spare cells are added.

Results by unit
~~~~~~~~~~~~~~~

``make unit-area`` synthesizes the RTL a second time with every module kept
and tabulates each unit's cells, flops, clock gates and area. Keeping the
hierarchy stops optimization across units, so its totals lie about 5% above
the flow's flat netlist, whose totals are given below the table.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells 1.1
     - Cells 2.0
     - Flops 1.1
     - Flops 2.0
     - Gates 2.0
     - Area 1.1 (um2)
     - Area 2.0 (um2)
     - Change (um2)
   * - cell_lane
     - 16,539
     - 16,533
     - 2,271
     - 2,271
     - 0
     - 2,161.8
     - 2,166.4
     - +4.6
   * - bank_rmw
     - 15,876
     - 11,572
     - 2,768
     - 2,768
     - 28
     - 2,097.0
     - 1,649.9
     - -447.1
   * - bank_xbar
     - 16,634
     - 11,611
     - 2,342
     - 2,342
     - 53
     - 2,041.8
     - 1,603.2
     - -438.6
   * - row_quantizer
     - 13,952
     - 13,976
     - 1,096
     - 1,096
     - 4
     - 1,776.1
     - 1,771.7
     - -4.4
   * - slope_divider
     - 10,989
     - 5,639
     - 2,257
     - 1,354
     - 1
     - 1,462.5
     - 802.1
     - -660.4
   * - edge_setup
     - 7,979
     - 6,124
     - 1,122
     - 1,122
     - 6
     - 1,022.0
     - 848.0
     - -174.0
   * - config_ring
     - 5,255
     - 3,168
     - 1,158
     - 1,158
     - 7
     - 694.8
     - 483.0
     - -211.8
   * - tile_sweep
     - 3,884
     - 2,916
     - 650
     - 650
     - 6
     - 497.7
     - 398.0
     - -99.7
   * - gray_pack
     - 3,385
     - 3,386
     - 633
     - 633
     - 0
     - 428.0
     - 430.0
     - +2.0
   * - sram_256x128
     - 2,456
     - 2,456
     - 0
     - 0
     - 0
     - 236.5
     - 236.5
     - +0.0
   * - edge_queue
     - 1,468
     - 917
     - 277
     - 277
     - 5
     - 175.5
     - 130.0
     - -45.5
   * - mem_bist
     - 1,284
     - 1,284
     - 76
     - 76
     - 1
     - 141.1
     - 141.1
     - +0.0
   * - sram_256x64
     - 330
     - 330
     - 0
     - 0
     - 0
     - 31.3
     - 31.3
     - +0.0
   * - lane_dispatch
     - 83
     - 83
     - 9
     - 9
     - 0
     - 9.4
     - 9.4
     - +0.0
   * - top
     - 27
     - 27
     - 0
     - 0
     - 3
     - 2.7
     - 2.7
     - +0.0
   * - reset_sync
     - 12
     - 12
     - 4
     - 4
     - 0
     - 2.1
     - 2.1
     - +0.0
   * - total
     - 100,153
     - 80,034
     - 14,663
     - 13,760
     - 114
     - 12,780.2
     - 10,705.2
     - -2,075.0

``top`` holds the block's own glue. The flat netlist of the flow is smaller:
12,120.1 um2 (92,951 cells) for 1.1 and 9,808.1 um2 (71,290 cells) for 2.0,
a cut of 2,312 um2 (19%).

The table was made while ``make unit-area`` still recoded state machines,
which left the lane dispatch unable to leave reset in a gate simulation.
It now keeps the RTL encoding as the flow does, and gives 99,691 cells and
12,734.3 um2 for 1.1 and 80,264 cells and 10,718.7 um2 for 2.0. ``make
unit-power`` adds each unit's power under the workload at SS. On the
synthesized netlists the standard cells draw 24.0 mW in 1.1 and 14.3 mW in
2.0, and the macros 69.3 mW in both (run record "Power by unit at
synthesis").

RTL freeze
~~~~~~~~~~

The levers were complete at commit 5bef7d5, which is the 2.0 RTL freeze.
Synthesis gives 71,290 cells, 13,732 flops and 9,808.1 um2 of standard cells,
against 92,951 cells, 14,635 flops and 12,120.1 um2 from the 1.1 RTL. After
scan replacement the netlist holds 10,808.9 um2 (1.1: 13,186.7 um2). With
the macros' 12,640.3 um2 at 56% the core needs 41,873 um2. At 1.5:1 with its
height in whole 2.16 um macro-grid steps, the floorplan takes the core
nearest 56%:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - core
     - 251.64 x 166.32 um (41,853 um2)
   * - die
     - 255.96 x 170.64 um, 1.5:1
   * - die area
     - 43,677 um2, 4.6% below the 45,800 um2 goal and 9.4% below 1.0
   * - utilization, cells and macros over the core
     - 56.0%

The outline is below 45,800 um2, so it replaces that goal as the block's die
goal in the sign-off configuration.

The placed and stitched trial of the frozen netlist (``make gate-enables``,
SS, func mode, OCV derates and 30 ps uncertainty, ideal clocks with every
gate's clock pin 120 ps early as an estimate of its insertion delay) has a
WNS of -44.2 ps, 4.4% of the period, and a TNS of -1,624 ps. The worst path
ends in ``g_row[2]`` of the error loop, as in 1.0 before its tree and
repair. The worst gate enable has +87.1 ps (a row quantizer's gate, which
1.1 already had), and the worst of the new gates +238 ps (the crossbar's
``flight_set`` gate).
