Mutants and the bench
=====================

The first mutant check on the three-lane RTL (``signoff run
signoff/drumlin_rast.toml --only mutants,coverage``) passed its bars, with
three survivors::

   survivor 0 (all): rtl/cell_lane.sv:121: g_lane[0].u_cell_lane.walk_a stuck at 1 ...
       in the logic of g_lane[0].u_cell_lane.acc_y_next_q
   survivor 13 (all): rtl/edge_queue.sv:163: 'count == 9'd0' stuck at 1 in
       '~in_valid & (count == 9'd0)', in the logic of u_edge_queue.empty
   survivor 106 (control): rtl/cell_lane.sv:235: g_lane[0].u_cell_lane.walk_a stuck at 1 ...
       in the logic of g_lane[0].u_cell_lane.piece_yl0

Coverage passed in the same run (3 of 3 items).

Survivor 13 makes the queue look empty in the cycle after a record is written
into the macro and before it is read out. If BIST is waiting for the drain
then, it starts with the record still queued, and that tile is lost. An
empty-tile end record does not show it, because a lost empty tile and a tile
swept during BIST both read level 0. The ``test=bist`` run now offers a tile of
one edge 0 to 5 cycles before ``edge_ready`` drops after a BIST start; the
mutant then fails the run with 96 to 144 of 256 words wrong.

Survivors 0 and 106 write a lane register in every cycle instead of once per
piece. Both registers are read only at the other phase of the piece, and
their inputs cannot change between the write and the read, so neither changes
an output. This was shown for one lane with all inputs free by k-induction in
SymbiYosys (27 s for survivor 0, 1 s for survivor 106), with a control copy
that does change the output failing at step 3 and step 17. The proof files
were scratch work and are not in the repository, so the argument above is the
record.

.. list-table::
   :header-rows: 1

   * - Bar
     - Before
     - After
   * - mutants over all modules
     - 27 of 30
     - 29 of 30
   * - mutants in control logic
     - 19 of 20
     - 19 of 20
   * - bench runs, all together in Verilator
     - about 3 s
     - about 8 s

The two R1 assertions were also seen to fail on a bad design. In a scratch
copy of the RTL whose edge setup ignores ``set_free``, so that a tile can start
on a set the sweep still owns, ``test=directed`` stopped at::

   [2315000] %Error: tile_sweep.sv:224: Assertion failed in drumlin_tb.dut.u_tile_sweep: 'assert' failed.

and with that assertion also removed, at::

   [4942000] %Error: bank_rmw.sv:205: Assertion failed in drumlin_tb.dut.g_bank[3].u_bank_rmw: 'assert' failed.

A unit bench of the crossbar and bank engines with three lanes reported about
one update per cycle, while the project bench at three lanes measures 1.44 to
1.48 updates per cycle on every pattern of ``test=rate``. The unit bench's
update counts were double what it pushed, so its harness, not the design, is
the likely cause; it was not investigated further.
