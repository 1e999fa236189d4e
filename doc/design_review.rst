drumlin_rast design review
==========================

The plan was read against the requirements by readers who took no part in
writing it, each working concrete cases through it step by step. Every fault
that could be shown with a failing case is listed here, with the fix that the
plan and the specification now carry and the test or run that covers it. The
bench runs are named by their plusargs (``test=directed`` and so on).
Findings R15 to R19 concern the release 1.1 change to the coverage clamp and
the ECO that carries it into the signed-off layout.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Tile A sweeps set 0 while sparse tile B has filled set 1 and waits.
       Tile C can only go to set 0 and adds into tile A's words before the
       sweep reads them, so both tiles come out wrong.
     - serious
     - Edge setup holds the first record of a tile until the sweep has
       written the last zero of that tile's set and its last pixel has
       entered the row quantizers.
     - ``test=directed`` (dense tile, then sparse and empty tiles, with
       ``gray_ready`` held low for 2,000 cycles), and an assertion in
       ``bank_rmw`` that no read-modify-write addresses a set the sweep owns
   * - R2
     - A ``ring_update`` lands between the left and right edges of a
       rectangle, so the two edges get different dose scales and the rest of
       every row reads the wrong level.
     - serious
     - A transfer is held as pending and becomes active only at a tile
       start, for the dose scale and the thresholds alike.
     - ``test=config`` (updates at many offsets, each tile matches the model
       under one configuration, switch is monotonic)
   * - R3
     - A tile ends on a horizontal edge, which setup drops together with its
       ``tile_end`` flag, so two tiles merge. An empty tile coded as a
       zero-length edge is lost the same way.
     - serious
     - Setup passes a bare end token for every dropped record that ends a
       tile, and the empty-tile end record is defined and never dropped.
     - ``test=directed`` (tiles ending on a horizontal edge, on a
       zero-length record and with no edges; 256 words each, ``gray_last``,
       ``TILE_COUNT``)
   * - R4
     - A figure clipped at x = 64 closes with a vertical edge on x = 64,
       whose cover falls in cell 64 and aliases into another row.
     - serious
     - Setup drops vertical edges on x = 64, lanes write no cell outside 0
       to 63, and the running sum is cleared at each row start.
     - ``test=directed`` (rectangle across the right border, edge ending on
       (64, 64), full-tile figure reading level 15)
   * - R5
     - Tile N's last update to set 0, bank 2, word 242 is in flight when tile
       N+1's first update to set 1, bank 2, word 242 reads. An address-only
       compare forwards tile N's sum into tile N+1.
     - moderate
     - Updates carry their set, and the hazard compares set and address.
     - ``test=directed`` (back-to-back tiles hitting the same bank word)
   * - R6
     - The ring is programmed and idle, and ``rst_n`` alone pulses. Only
       ``ring_update`` starts a transfer, so ``edge_ready`` never rises.
     - serious
     - The core raises a reload request after its reset, and the ring
       answers with an ordinary transfer.
     - ``test=resets`` (core reset alone after two programmings, and with a
       ``ring_update`` during the reset)
   * - R7
     - A BIST start reaches the core at the same edge as an accepted record,
       which BIST then overwrites; during BIST the queue keeps accepting
       records that are lost.
     - serious
     - The start drops ``edge_ready`` at once, is refused and flagged while a
       tile is open, otherwise waits for every stage to drain, and
       ``edge_ready`` stays low until the final zero pass.
     - ``test=bist`` (starts at about ten offsets around accepted records)
   * - R8
     - ``rst_n`` falls just after a clock edge with ``edge_valid`` and
       ``edge_ready`` high. A synchronously reset ``edge_ready`` stays high to
       the next edge, which completes a transfer that the queue discards.
     - moderate
     - ``edge_ready`` and ``gray_valid`` are gated by the synchronized reset,
       which asserts at once.
     - ``test=resets`` (``rst_n`` at several offsets within a cycle, with an
       assertion that no edge sees a transfer during reset)
   * - R9
     - The ring master shifts from the first ``ring_clk`` edge after
       ``ring_rst_n`` rises, while the reset synchronizer still holds the
       ring, and every engine's register ends two bits out of place.
     - moderate
     - The interface document names the first usable edge (the third), and
       the bench's ring driver keeps to it.
     - ``test=resets`` (shifts from edges 1, 2 and 3 after the release)
   * - R10
     - With bank ``(y + x/4) mod 4``, parallel edges of slope -1/4 four rows
       apart all map to one bank, and four lanes get 0.5 updates per cycle.
     - serious
     - One queue per lane at each bank, and a merge of up to four head
       entries of one word into one read-modify-write.
     - ``test=rate`` (slopes -1/4 and +1/4, aligned and offset by half a
       pixel, each at least 90% of ``LANES``/2)
   * - R11
     - With three lanes an absolute floor of 1.5 updates per cycle is the
       whole peak, and any tile end or hand-over misses it.
     - serious
     - The goal is 90% of ``LANES``/2 for either lane count.
     - ``test=workload`` (``FIGURE lanes`` and ``FIGURE updates_per_cycle``
       against the goal in the sign-off limits)
   * - R12
     - A flop at the macro pins gives about 55 ps of hold at FF against the
       macro's derated 50 ps plus 10 ps of uncertainty, on each of the 1,252
       macro input pins.
     - moderate
     - One hold cell per macro input is budgeted in the bank and queue
       channels.
     - clock tree and hold repair at FF, with the hold cell count per
       channel region (run record *First pass after placement*: 28 to 35
       in each bank channel, 70 in the queue channel)
   * - R13
     - Edge A ends inside pixel (5, 5) and edge B of the same figure starts
       there in the same lane, so that lane's queue holds two updates of one
       pixel, +100 and -40. A merge of every same-word head entry gives the
       pixel two addends and one adder, and the row's cover is wrong from
       there on.
     - serious
     - The merge ends before an entry whose pixel is already in it. That
       entry starts the next read-modify-write, and forwarding gives it the
       first sum.
     - ``test=directed`` (same-pixel pair in one lane)
   * - R14
     - After a core reset the ring takes the reload request and acknowledges
       it, then ``ring_rst_n`` clears the ring before it sends the transfer.
       Nothing repeats the request, and ``edge_ready`` stays low.
     - serious
     - The core keeps the reload request up as a level until a transfer has
       arrived, so the ring sees it again after its reset.
     - ``test=resets`` (ring reset during the reload after a core reset)
   * - R15
     - A bound for a wrapped reading taken from the rounding of areas alone
       is too tight. Covers round too, so ordinary figure edges read a few
       units below it and are flagged. The triangle (255, 0), (257, 8),
       (257, 0) at dose 4095 already reads -1 in pixel (1, 0).
     - serious
     - Readings down to -4095 are taken as rounding (R = 4095), which
       covers the rounding of covers and areas. A reading of -4096 or below
       is out of range, prints full and sets ``COVERAGE_WRAPPED``. An up-traced figure outside any
       down-traced one is illegal input and is flagged.
     - ``test=directed`` (the triangle and a row of small figures at dose
       4095 print as in release 1.0 with the flag clear; 7, 8, 15, 16, 17
       and 24 overlapping full-dose squares against the model; up-traced
       squares reading -4095, -4096 and -32768)
   * - R16
     - A patch that copies whole fan-in cones rebuilds the quantizer's
       first stage and removes start cells of the 1.0 layout.
     - serious
     - The patch is made at the clamp select and the status path only.
       Every start cell that it replaces is listed under ``except`` with its
       reason.
     - sign-off's frozen check, passing with its figures in the run record
       of the release 1.1 ECO, and equiv against the resynthesized RTL
   * - R17
     - The eco stage's repair can move or resize start cells.
     - serious
     - Repair uses new cells only. Start cells are locked and don't-touch,
       and the stage fails when a start cell changes master or place.
     - the eco stage converging on a trial repair of two buffers in the
       rebuilt 1.0 database, then on the patch (run record of the release
       1.1 ECO)
   * - R18
     - The two new ``clk`` flops unbalance the scan chains, and the 1.0
       chain list stops the final stage.
     - serious
     - The two flops join two different chains, and the patch writes the
       chain list that the final stage, the shift simulation and the chain
       fault read.
     - ``make check-targets`` and the shift simulation of all eight chains
       on the patched database (run record of the release 1.1 ECO)
   * - R19
     - A new status flop on a gated clock leaf misses the flag and fails
       equiv.
     - serious
     - The patch names the leaves: the ungated ``clk`` leaf of
       ``saturated_flag`` and of the top status bit, and the ``ring_clk``
       leaf of the top shadow bit.
     - ``test=directed`` (the last pixel of the last tile wraps, the core
       idles for 2,000 cycles, and a ring capture reads bit 261 set)
