drumlin_rast interface
======================

This document gives everything that is seen at the ports of ``drumlin_rast``
and in its register ring, in enough detail to verify the block from it. The
arithmetic that turns edge records into gray levels is given exactly, so that
the reference model and the RTL agree bit for bit.

It describes release 1.1. Release 2.0 differs only in cycle timing, and
release 1.0 only in the quantizer's reading of coverage and in one status bit,
as given at the end.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Side
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 1.0 GHz in functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``edge_valid``
     - in
     - 1
     - ``clk``
     - west
     - an edge record is offered
   * - ``edge_ready``
     - out
     - 1
     - ``clk``
     - west
     - the block takes the record at this edge
   * - ``edge_data``
     - in
     - 128
     - ``clk``
     - west
     - edge record
   * - ``gray_valid``
     - out
     - 1
     - ``clk``
     - east
     - a gray word is offered
   * - ``gray_ready``
     - in
     - 1
     - ``clk``
     - east
     - the sink takes the word at this edge
   * - ``gray_data``
     - out
     - 64
     - ``clk``
     - east
     - sixteen 4-bit dose levels
   * - ``gray_last``
     - out
     - 1
     - ``clk``
     - east
     - last word of a tile
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - ring reset, active low
   * - ``ring_in``
     - in
     - 1
     - ``ring_clk``
     - south
     - serial data from the previous engine
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - south
     - serial data to the next engine
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     - south
     - shift the ring register by one bit
   * - ``ring_capture``
     - in
     - 1
     - ``ring_clk``
     - south
     - load status and configuration into the ring register
   * - ``ring_update``
     - in
     - 1
     - ``ring_clk``
     - south
     - copy the ring register to the holding registers and send them to the core
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - scan test; releases the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``ring_clk``
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - ``clk``, ``ring_clk``
     - south
     - scan chain inputs, chains 0 to 6 on ``clk`` and chain 7 on ``ring_clk``
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``ring_clk``
     - south
     - scan chain outputs

Both streams follow the same rule. A word is transferred at a rising ``clk``
edge where valid and ready are both high. Once valid is raised, the sender
keeps valid and data unchanged until the transfer. Ready may change in any
cycle, and the block accepts at most one edge record every two cycles, because
each single-port queue macro alternates a push and a pop.

Coordinates and pixels
----------------------

A tile is 64 x 64 pixels. Coordinates are unsigned with 8 fraction bits, so
one unit is 1/256 pixel and the tile spans 0 to 16384 units on each axis.
Pixel (x, y) covers the square from 256x to 256x + 256 in x and from 256y to
256y + 256 in y. Row 0 is the first row, and y grows down the tile.

Every edge has a direction. An edge whose end lies below its start (y1 > y0)
adds positive cover to the pixels on its right, and an edge that runs up
subtracts it. A figure is therefore traced with its left edges running down.
For example, the rectangle from (10, 5) to (20, 15) in pixels is the loop
(10, 5), (10, 15), (20, 15), (20, 5). Overlapping figures add.

Edge record
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``x0``
     - start x in units
   * - 31:16
     - ``y0``
     - start y
   * - 47:32
     - ``x1``
     - end x
   * - 63:48
     - ``y1``
     - end y
   * - 79:64
     - ``dose``
     - figure dose, 4096 is full dose
   * - 80
     - ``tile_end``
     - this record is the last of its tile
   * - 81
     - ``no_edge``
     - the record carries no edge, and its coordinates and dose are ignored
   * - 127:82
     -
     - reserved, ignored

A tile is the run of records up to and including the next record with
``tile_end`` set. A tile with no edges is ended by the empty-tile end record,
which has ``no_edge`` and ``tile_end`` both set. A record with ``no_edge`` set
and ``tile_end`` clear has no effect, except that it opens a tile. A tile is
open from the transfer of its first record until the transfer of its
``tile_end`` record.

A coordinate above 16384 is clamped to 16384 and sets ``COORD_CLAMPED``.

Arithmetic
----------

All values are integers, and floor rounds toward minus infinity. Results are
exact: the reference model follows these steps literally.

Edge setup
~~~~~~~~~~

1. Clamp the four coordinates.
2. The weight is ``w = min(4096, (dose * DOSE_SCALE) >> 15)``, with both
   factors unsigned 16-bit. A product that is clamped sets ``DOSE_SATURATED``.
3. An edge with ``y0 == y1`` is dropped (horizontal or zero length).
4. If ``y0 < y1`` the sign is ``s = +1``, the top point (xt, yt) is (x0, y0)
   and the bottom point (xb, yb) is (x1, y1). Otherwise ``s = -1`` and the two
   points are swapped.
5. An edge with ``xt == xb == 16384`` is dropped, because all its cells lie
   outside the tile.
6. With ``dx = xb - xt`` and ``dy = yb - yt`` (dy > 0), the slopes have 16
   fraction bits::

      slope_x = sign(dx) * floor(|dx| * 65536 / dy)     (0 when dx == 0)
      slope_y = floor(dy * 65536 / |dx|)                (only when dx != 0)

A dropped record with ``tile_end`` set still ends its tile.

Cells of an edge
~~~~~~~~~~~~~~~~

For a row boundary Y with yt < Y < yb the edge crosses at::

   X(Y) = clamp(xt + floor((Y - yt) * slope_x / 65536), min(xt, xb), max(xt, xb))

with X(yt) = xt and X(yb) = xb. For a column boundary Xc (a multiple of 256)
inside the current row segment the edge crosses at::

   Yc(Xc) = clamp(yt + floor(|Xc - xt| * slope_y / 65536), ya, ye)

The edge is walked row by row, for r from ``floor(yt / 256)`` to
``floor((yb - 1) / 256)``. In row r the segment runs from (xa, ya) to
(xe, ye), where ``ya = max(yt, 256r)``, ``ye = min(yb, 256r + 256)``,
``xa = X(ya)`` and ``xe = X(ye)``. The segment is cut into pieces, one for
each cell that it crosses:

- If ``xa == xe``, there is one piece in cell ``floor(xa / 256)``.
- If ``xa < xe``, the cells are ``floor(xa / 256)`` up to
  ``floor((xe - 1) / 256)``, and the piece in cell c ends at
  (256(c + 1), Yc(256(c + 1))) unless it is the last one.
- If ``xa > xe``, the cells are ``floor((xa - 1) / 256)`` down to
  ``floor(xe / 256)``, and the piece in cell c ends at (256c, Yc(256c))
  unless it is the last one.

The first piece starts at (xa, ya), the last ends at (xe, ye), and each piece
starts where the one before it ended.

A piece in cell c of row r from (p0x, p0y) to (p1x, p1y) has local
coordinates ``xl = px - 256c`` and ``yl = py - 256r``, each from 0 to 256, and
gives::

   cover = s * (floor(w * yl1 / 256) - floor(w * yl0 / 256))
   area  = s * floor(w * (yl1 - yl0) * (512 - xl0 - xl1) / 131072)

Each piece with 0 <= c <= 63 is one update of pixel (c, r), also when both
values are zero. Other pieces are not written. The cover of a pixel is carried
to every pixel on its right, and the area is the pixel's own share. Because
``cover`` telescopes along an edge and around a closed figure, a closed figure
inside the tile adds exactly zero cover past its right edge in every row, at
any dose. A pixel fully inside a figure at full dose reads exactly 4096.

Tile buffer
~~~~~~~~~~~

Updates are added into a 16-bit cover and a 16-bit area per pixel, modulo
2\ :sup:`16`. Sums are independent of the order of updates. The layout of the
buffer is not visible at the ports, but it decides which records compete for
one bank, so it is given in the plan.

Sweep and quantizer
~~~~~~~~~~~~~~~~~~~

Each row is quantized from left to right, with a running cover sum ``S``
(16 bits) and a carried error ``e`` (14 bits, signed), both cleared at the
start of the row. For each pixel x::

   c  = (S + area[x]) mod 65536, read as a signed 16-bit number
   cc = 4096 if c <= -4096, else clamp(c, 0, 4096)
   v  = cc + e
   L  = number of i in 1..15 with v >= THRESHOLD_i    (THRESHOLD_i unsigned)
   e  = clamp(v - NOMINAL[L], -8192, 8191)
   S  = (S + cover[x]) mod 65536

and L is the level of the pixel. The nominal values are
``NOMINAL[L] = (8192 L + 15) div 30``:

.. list-table::
   :header-rows: 1

   * - L
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - ``NOMINAL[L]``
     - 0
     - 273
     - 546
     - 819
     - 1092
     - 1365
     - 1638
     - 1911
     - 2185
     - 2458
     - 2731
     - 3004
     - 3277
     - 3550
     - 3823
     - 4096

Coverage is read as a signed 16-bit number, so up to seven overlapping
full-dose figures are exact (7 x 4096 = 28672). A reading from -4095 to -1
comes from the rounding of covers and areas along a figure's edge and clamps
to 0. For example, the triangle (255, 0), (257, 8), (257, 0) in units at dose
4095 reads -1 in pixel (1, 0), whose exact coverage is +0.37. A reading of
-4096 or below is out of range. The pixel is then quantized as full coverage
(``cc = 4096``), its error carry is formed from that coverage, and
``COVERAGE_WRAPPED`` is set.

Because the sum is kept modulo 2\ :sup:`16`, the reading of a pixel inside
n overlapping full-dose figures is 4096 n mod 65536, read as a signed number:

.. list-table::
   :header-rows: 1

   * - Figures over the pixel
     - Reading
     - Level
     - ``COVERAGE_WRAPPED``
   * - 1 to 7
     - 4096 to 28672
     - 15
     - clear
   * - 8 to 15
     - -32768 to -4096
     - 15, out of range
     - set
   * - 16
     - 0
     - 0
     - clear
   * - 17 to 23
     - 4096 to 28672
     - 15, by the clamp
     - clear
   * - 24
     - -32768
     - 15, out of range
     - set

Sixteen overlapping figures therefore print level 0 and go unseen. A figure
traced with its left edges running up, outside any figure traced down, is
illegal input, because its pixels read below zero. At full dose it reads
out of range and is flagged. A single up-traced full-dose square reads -4096,
prints level 15 and sets ``COVERAGE_WRAPPED``. At dose 4095 the same square
reads -4095, which clamps to 0 with no flag.

Gray words
~~~~~~~~~~

A tile gives 256 words. The sweep works on four rows at a time, so the words
come in this order: for each row group g from 0 to 15 (rows 4g to 4g + 3), for
each word column k from 0 to 3 (pixels 16k to 16k + 15), the word of row 4g,
then 4g + 1, 4g + 2 and 4g + 3. Bits 4q + 3 to 4q of a word hold the level of
pixel 16k + q. ``gray_last`` is high on the 256th word of a tile and low on
the others. Tiles leave in the order in which they arrived.

Register ring
-------------

The ring register is 288 bits long and sits in the ``ring_clk`` domain.

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Access
     - Reset value
   * - 15:0
     - ``DOSE_SCALE``
     - read and write
     - 0x8000 (1.0)
   * - 16i + 15:16i, i = 1 to 15
     - ``THRESHOLD_i``
     - read and write
     - ``(4096 (2i - 1) + 15) div 30``
   * - 256
     - ``BIST_START``
     - write, reads 0
     - 0
   * - 257
     - ``BIST_DONE``
     - read
     - 0
   * - 258
     - ``BIST_REFUSED``
     - read, sticky
     - 0
   * - 259
     - ``COORD_CLAMPED``
     - read, sticky
     - 0
   * - 260
     - ``DOSE_SATURATED``
     - read, sticky
     - 0
   * - 261
     - ``COVERAGE_WRAPPED``
     - read, sticky
     - 0
   * - 271:262
     - ``BIST_FAIL[9:0]``
     - read
     - 0
   * - 287:272
     - ``TILE_COUNT``
     - read
     - 0

The default thresholds are 137, 410, 683, 956, 1229, 1502, 1775, 2048, 2321,
2594, 2867, 3140, 3413, 3686 and 3959, midway between nominal levels.

At each rising ``ring_clk`` edge the ring acts on its three control inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - Action
   * - ``ring_update``
     - The holding registers (bits 256 to 0) take the ring register as it was
       before this edge, and a configuration transfer to the core starts.
   * - ``ring_capture``
     - Bits 255 to 0 take the holding registers as they were before this
       edge, bit 256 takes 0, and bits 287 to 257 take the status.
   * - ``ring_shift``
     - The register shifts toward bit 0, and ``ring_in`` enters at bit 287.

Capture takes precedence over shift at the same edge. An update at the same
edge as a capture or shift sends the value from before that edge.
``ring_out`` is bit 0, straight from its register, so the host sends the bit
for bit 0 first. After 288 shifts the first bit sent is in bit 0.

``COVERAGE_WRAPPED`` is set when a pixel reads -4096 or below in the sweep
(see Sweep and quantizer). ``BIST_FAIL`` bit m belongs to macro m. Macros 0
to 7 are the tile buffer, with m = 4 x set + bank, macro 8 holds bits 63 to
0 of queued records, and macro 9 holds bits 127 to 64. The sticky bits and
``TILE_COUNT`` are cleared only by a core reset. ``TILE_COUNT`` counts the
tiles whose ``gray_last`` word has been transferred, modulo 2\ :sup:`16`.
It counts a tile from the ``clk`` cycle after its ``gray_last`` transfer, and
every flag that the tile sets is set by then. ``BIST_DONE`` is set at the end
of BIST and cleared by a BIST start or a core reset. ``BIST_FAIL`` is cleared
by a BIST start or a core reset. A refused start changes neither.

Status reaches the ring through a handshake that repeats all the time, so a
capture returns the status as it was at some time within the 8 ``ring_clk``
periods before the capture edge. While ``rst_n`` holds the core in reset,
each status bit that a capture returns is either as it was before the reset or
0, and from 8 ``ring_clk`` periods after the core leaves reset the rule above
holds again. After a ring reset the status bits read 0 until the first status
transfer from the core, which comes within 8 ``ring_clk`` periods after both
domains are out of reset.

Configuration transfers
-----------------------

An update sends the holding registers to the core as held data with a request
and acknowledge handshake. The core takes a transfer within 4 ``ring_clk``
periods of the update edge, unless the previous transfer is still in its
handshake, in which case the new one follows it within 7 ``ring_clk``
periods of its own update edge. A transfer that is cut by a reset of either
domain is applied whole or not at all. ``BIST_START`` acts once: the ring
clears it in the holding registers as soon as it launches the transfer that
carries it, so a later reload does not start BIST again.

The core holds a transfer as pending, and a later transfer replaces a pending
one. Nothing changes for a tile that has started. A tile starts when its
first record leaves the edge queue and the tile's set is free. Tile k after a
core reset uses set k mod 2, and a set is free once the sweep of the previous
tile on it has written its last zero and its last pixel has taken that
tile's thresholds. At the start of a tile the pending
configuration, if there is one, becomes active: ``DOSE_SCALE`` weights every
edge of that tile, and the thresholds are kept with the tile's set for its
sweep. Each tile therefore uses one configuration as a whole, and the first
tile that uses a transfer is the first tile to start after the transfer has
reached the core.

Seen from the ports, a tile starts within 16 cycles of the transfer of its
first record when the queue is empty and every earlier tile has produced its
first gray word, because its set is then free. For such a tile, a first
record transferred 64 cycles or more before the ``ring_update`` edge means
the old configuration, and a first record transferred more than 4
``ring_clk`` periods plus 16 cycles after the edge means the new one. Tiles
in between may use either, and once a tile uses the new configuration, every
later tile does too. A tile whose records wait in the queue starts later, so
it can use a transfer that arrived after its records.

Memory BIST
-----------

A transfer with ``BIST_START`` set starts BIST as soon as the core takes it,
not at a tile start. ``edge_ready`` is low from the next cycle. If a tile is
open at that edge, counting a record transferred at the same edge, BIST is
refused: ``BIST_REFUSED`` is set and ``edge_ready`` returns. Otherwise the
core waits until every stage from the edge queue to the gray output is empty,
which needs ``gray_ready``. It then tests all ten macros at once with a March
C- sequence and two data backgrounds (all zeros and alternating ones and
zeros), writes zero to the eight tile buffer macros, sets ``BIST_DONE`` and
the fail bits, and raises ``edge_ready`` again. Records transferred before the
start all reach the output. A start taken while BIST runs is ignored, and its
configuration becomes pending.

Resets
------

The core and the ring each have their own reset, and a reset clears only its
own domain.

While ``rst_n`` is low, ``edge_ready`` and ``gray_valid`` are low. Both are
gated by the synchronized reset, which asserts as soon as ``rst_n`` falls, so
no transfer completes at any clock edge of a reset. A core reset clears all
core state: records, tiles in flight and their output, the pending and active
configuration and the status. After ``rst_n`` rises, the core writes zero to
the tile buffer (256 cycles) and requests a reload from the ring. The request
stays up until a transfer has arrived, and the ring answers it with an
ordinary transfer of its holding registers. ``edge_ready`` rises once the
zero pass has ended and that transfer has arrived, within 300 ``clk`` cycles
plus 8 ``ring_clk`` periods of the release when the ring is idle. A
``ring_update`` during a core reset is taken after the release and counts as
the reload.

A ring reset returns the ring register and the holding registers to their
reset values and leaves the core, its configuration and any tile in flight
alone. The ring takes shift, capture and update from the third rising
``ring_clk`` edge after ``ring_rst_n`` rises; the first two edges are
ignored. If the core is waiting for a reload, the ring answers it after its
reset, with the reset values of the holding registers. The core takes no
transfer while the ring is in reset, whatever state the ring's flops power up
in, so after power-up ``edge_ready`` stays low until the ring has left reset
and answered the reload.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Capture and shift at one ``ring_clk`` edge
     - capture
   * - Update with capture or shift at one edge
     - the update sends the value before the edge, and capture or shift acts
   * - Two updates before a tile starts
     - the later one is used
   * - Update while the previous transfer is in its handshake
     - sent after it, in order
   * - BIST start and a record transfer at the same ``clk`` edge
     - the record counts as accepted before the start
   * - Core reset during a transfer
     - The core takes the transfer after the release if the ring still
       offers it, and otherwise the reload brings the same holding
       registers. The ring offers a transfer until 4 ``ring_clk`` periods
       after the core has taken it. After a core reset that begins in that
       time the core may take it again, and a BIST start that it carries
       then runs again.
   * - Updates of one pixel from several edges
     - summed modulo 2\ :sup:`16`, in any order, with the same result

Release 2.0
-----------

Release 2.0 has the ports, registers, rules and data of release 1.1, and the
locked testbench passes on it in every run. Its edge setup pipeline is 16
cycles shorter, because the slope divider takes 16 advances instead of 32
(plan, Slope divider), and back-to-back tiles are swept every 1,024 cycles
instead of 1,028 (plan, Tile barriers). In our runs those are the only
differences seen at the ports. We measured them with ``make port-timing``,
which runs the locked testbench on the RTL of both releases (6c02077 and
c777590) in Verilator,
records every transfer and every change of ``edge_ready`` and ``gray_valid``,
and compares the two records run by run. In the workload, rate, directed,
config and bist runs every edge record, gray word and ring word is the same
and in the same order.

The gray output of a tile can come 16 cycles sooner. With nothing else in the
pipeline and ``gray_ready`` high, the first word is transferred 57 or 58
cycles after the transfer of an end record that writes no pixel, and 73 or 74
cycles after an end record that carries a one-cell edge. An end record writes
no pixel when it is the empty-tile end record, when it is sent after the
tile's edges are done, or when setup drops its edge (a horizontal one, for
example). In the workload and rate runs every gray word is transferred exactly
16 cycles earlier. Where a tile's output waits for the sweep of the previous
tile, as in the directed run, its words leave sooner, up to 2,018 cycles in
that run and never later. The 256 words of a tile take the same cycles from
first to last, except in one tile of the directed run, where they take 6
cycles fewer.

``edge_ready`` goes low sooner under back-pressure. While edge setup waits at
a tile barrier, the records that it has taken from the edge queue stay in its
pipeline, and each of them takes two places in the divider. The shorter divider
holds 8 records fewer, so the queue fills 8 records earlier and ``edge_ready``
first stays low 16 cycles earlier (8 records fewer in the workload, rate,
directed and bist runs alike). While the queue stays full, each record is
taken about 8 record times later than in release 1.1, which is 114 to 116
cycles in the workload run. The update rate hardly changes. For the same
reason a BIST start behind traffic waits 16 cycles less for the pipeline to
empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
     - Run
   * - Gray words of a run
     -
     - each 16 cycles earlier (2,560 and 7,680 words)
     - workload, rate
   * - Period of back-to-back tiles (``FIGURE sweep_period``)
     - 1,028 cycles
     - 1,024 cycles
     - directed
   * - First gray word to last of a tile
     -
     - unchanged in every tile but one, which is 6 cycles shorter
     - workload, rate, directed, config, bist
   * - Records taken before ``edge_ready`` first stays low
     - 354, at cycle 1,037
     - 346, at cycle 1,021
     - workload
   * - Record transfers while the edge queue is full
     -
     - up to 120 cycles later (mostly 114 or 116)
     - workload
   * - Updates per cycle, steady window
     - 1.494
     - 1.493
     - workload
   * - ``edge_ready`` low for a BIST start behind traffic
     - 6,322 to 6,574 cycles
     - 6,306 to 6,558 cycles
     - bist
   * - ``edge_ready`` low for BIST on an idle core
     - 5,377 cycles, from 14 cycles after the update edge
     - the same
     - bist
   * - ``edge_ready`` rise after ``rst_n`` release
     - 258 cycles, later where a ring reset or BIST holds it
     - the same after all 39 of them
     - directed, resets, bist
   * - First tile to use each configuration
     - its offset from the update edge
     - the same tile and offset
     - config

The ring port is unchanged. Its words read by capture are the same, and
their cycles move only where the testbench starts an access after an output
event. The random and resets runs pass in both releases, but give no figures
here. Their random draws are shared by processes that wait on the ports, and
their core resets wait for output progress, so the stimulus itself differs
from the first transfer that moves.

Release 1.0
-----------

Release 1.0 clamps every negative coverage reading to 0, so a pixel that
reads -4096 or below prints level 0 and carries the error of coverage 0.
It has no ``COVERAGE_WRAPPED``, and ring bit 261 is reserved and reads 0.
Every other port, register, bit and rule in this document is the same in both
releases.
