Release 2.0
===========

The release run of release 2.0: ``make`` of the whole design in a clean
clone with an empty build folder, ``make signoff`` and ``signoff run
--release``, all at 8 threads for the flow on this machine. The design is
that of the second pass (run record Release 2.0 second pass), flow at
82810e2.

Clone
-----

The clone was made from 64db1af into a folder of its own, with ``build/`` a
link to an empty folder, and ``make views`` ran the flow from synthesis to
the views. Twice the clone was brought forward, each time before anything
that the new commits change was read:

- to 82810e2 during its clock-tree stage: the only file changed is
  ``flow/eco.tcl`` (a wire-less net with a port is made again with its
  port), which the ECO stage reads first, two hours later;
- to 0339127 once the views were written: the Liberty models of the second
  pass in ``views/``, which the sign-off's rebuilt check compares with the
  build, and records and documents. ``make -n signoff`` then listed only the
  final report, the sign-off run and the own checks.

The flow's stages are those of 82810e2, and 0339127 changes no file that a
stage reads. The clone's final DEF, final netlist, abstract LEF and the three
Liberty models are byte for byte those of the working build from which the
second pass's record and views come.

Stage times
-----------

Wall times at 8 threads. Up to the tree repair, the working build's ECO,
final stage and sign-off ran beside the clone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis
     - 2.2
   * - floorplan
     - 1.6
   * - global placement
     - 7.7
   * - detailed placement
     - 2.0
   * - scan stitch
     - 6.1
   * - tree
     - 25.7
   * - tree repair
     - 3.6
   * - global route and repair
     - 27.2
   * - detailed route (19,803 to 1,868, 975, 7 and 0 violations)
     - 76.5
   * - ECO (two extractions, trim and descent, repair, detailed route of 130 nets)
     - 31.3
   * - final stage and GDS
     - 3.2
   * - views
     - 3.0
   * - ``make views`` in all
     - 190 (3 h 10 min)
   * - ``make -j2 signoff`` (final report, sign-off run with ``--record`` at 6 jobs, own checks beside it)
     - 35.6
   * - ``signoff run --release`` at 0339127 (8 jobs)
     - 24.5 (FAIL, below)
   * - ``signoff run --release`` at 3cbd1f5 (8 jobs)
     - 29.8 (PASS, below)
   * - ``make -j2 signoff`` at 3cbd1f5, after the release run
     - 40.8 (PASS, below)

Sign-off
--------

``make -j2 signoff`` in the clone at 0339127 (12:12 to 12:48 UTC):

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       4 of 4 items passed, 163 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS drumlin_rast: 29 passed; not applicable: lock, frozen, antenna, levels, record

The recorded figures equal the committed ``runs/signoff.csv`` of the
working build's run. The lock comparison needs the specification's lock
folder beside the project, which the clone's folder has not; the working
build's ``make signoff`` at ae007a8 passed it (3 of 3), and ``signoff lock``
in the project at 0339127 printed ``LOCK PASS``. Every own check passed in
the clone, with the working build's figures: IR 1.559% (VDD) and 1.733%
(VSS) at 1.25 times 91.19 mW, scan shift through all eight chains, the
reset X check, core resets in mid-traffic, SLVT 6.69%, check-clocks (banks
10.0, 13.1, 8.0 and 16.7 ps at FF, ring 11.0 ps), the views and memory
BIST on the final netlist (10 of 10 macros).

Release run
-----------

``signoff run signoff/drumlin_rast.toml -j 8 --release`` in the clone at
0339127 (12:56 to 13:21 UTC) failed on one release fault::

   FAIL  faults       5 of 6 items passed, 272 s
           fail scan_chain_skips_flop: the command exited with 2 and did not print 'FAIL chain 5 '
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL drumlin_rast (not signed off): 29 passed; failed: faults; not applicable: lock, frozen, antenna, levels

All 22 recorded figures matched ``runs/signoff.csv``. The fault's build
removed ``u_gray_pack.storage[1][241]`` from chain 5 of
``build/flow/scan/chains.txt``, the scan stage's order, and
``make check-scan-shift`` then failed, but on chain 0:
``FAIL scan_shift: 1 of 8 chains (0) do not shift``. Since release 2.0 the
tree stage orders the chains again along the built tree and writes
``build/flow/cts/chains.txt``, which the final database follows, so the
scan stage's chain 5 is no longer the database's chain 5. The check caught
the fault; the fault's entry in the sign-off configuration named the old
chain list. The entry now names ``build/flow/cts/chains.txt`` for the
break, the check and its inputs (3cbd1f5).

Before the second release run the entry was tried by hand on a copy of the
clone's final database: ``flow/break_database.tcl`` with the tree stage's
list left ``u_edge_setup.record[81]`` out of chain 5, and ``make
check-scan-shift`` on the copy exited with 2::

   FAIL chain 5 on clk: 1840 flops, even inversions, 258 bits compared, 120 wrong (0 unknown), first at cycle 1839; scan_out matches scan_in after 1839 flops with odd inversions
   FAIL scan_shift: 1 of 8 chains (5) do not shift (13718 flops; lengths 1840, 1840, 1841, 1840, 1841, 1840, 1841, 835)

The clone was then brought forward to 3cbd1f5, which changes only that
entry and records; ``make -n signoff`` listed no flow stage. ``signoff run
signoff/drumlin_rast.toml -j 8 --release --out build/signoff/release``
(15:19 to 15:49 UTC) passed::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  faults       6 of 6 items passed, 381 s
           pass scan_chain_skips_flop: the command exited with 2 and printed 'FAIL chain 5 '
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS drumlin_rast: 30 passed; not applicable: lock, frozen, antenna, levels

Its figures equal the recorded ones: setup +18.1 ps and hold +11.9 ps at
SS in func, hold +4.0 ps at FF, shift setup +832.7 ps, 91.19 mW, IR drop
1.386% (VSS), 0 DRC and router violations, 77,612 placed cells. As in
``make signoff``, the lock comparison is not applicable in the clone's
folder; ``signoff lock`` in the project passes.

``make -j2 signoff`` then ran once more in the clone at 3cbd1f5 (15:49 to
16:30 UTC), so that the release commit has its own ``make signoff``. No
flow stage ran again; the sign-off run printed ``SIGNOFF PASS drumlin_rast:
29 passed; not applicable: lock, frozen, antenna, levels, record``, its
recorded figures left ``runs/signoff.csv`` unchanged, and the own checks
passed 7 of 7 with the figures above (IR 1.733% on the worst rail, 8 chains
of 13,718 flops, SLVT 6.69%, check-clocks, views at SS, TT and FF, memory
BIST 10 of 10 macros) beside the target checks (11 of 11). Release 2.0 is
the tree at 3cbd1f5.

Digests
-------

``make digest RELEASE=2.0 DIGEST_FINAL=<the clone's final folder>`` wrote
``runs/release-2.0.sha256``::

   0d4b544b9ad22e15083c55b43859e009cd29f89ca41b7eed9f58e33276705a9b  final.def
   72ee052c31d2eed34f7afe5366ac3c84dd3ac74b079188ed3af2b7b12daa538f  final.v
