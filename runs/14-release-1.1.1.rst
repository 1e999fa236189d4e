Release 1.1.1: the wrap change in the engineering-change form
==============================================================

Release 1.1 was signed off with the change edited into the tree, so that
``rtl/``, ``tb/``, ``model/`` and ``tests/`` held release 1.1, the block's
configuration had become the change's, and the 1.0 start was built from a git
worktree of commit 00b1c30. An exported tree or a shallow clone could not
build it. Release 1.1.1 puts the tree back to release 1.0 and the change into
``eco/``, as the requirements give an engineering change, and shows by a clean
rebuild that both designs are the ones released. No design changes.

What moved
----------

- ``rtl/``, ``tb/``, ``model/``, ``tests/``, ``views/`` and ``flow/eco.tcl``
  are again as they were at 00b1c30. The flow scripts that build the 1.0
  database differ from 00b1c30 only in ``flow/final.tcl``, which takes its
  chain list from make, and ``flow/picture.py``, which can draw a window.
- The change's edits are four patch files in ``eco/`` (RTL, testbench, model
  and its tests, case generator). ``make wrap-copy`` copies the four folders
  to ``build/wrap``, applies the patches and generates the cases again. The
  copy equals the four folders of 7f54920, except one testbench edit: the
  bench now finds its cases beside its own file (```__FILE__``), because
  sign-off runs every bench from the project's root and the tree's
  ``tests/cases`` are the 1.0 cases.
- The patch plan, its netlist simulator, the first-stage report, the mutant
  runs, the change's design file, its Liberty models and its make rules
  (``eco/wrap.mk``) are in ``eco/``. The patch stage (``flow/patch.tcl``),
  the eco stage for frozen databases (``flow/frozen_eco.tcl``, which was
  ``flow/eco.tcl`` in release 1.1) and its router stay in ``flow/``.
- ``signoff/drumlin_rast.toml`` signs off the tree's 1.0 build again, without
  ``[frozen]``. ``signoff/drumlin_rast_wrap.toml`` signs off the change: the
  same limits, the ``[frozen]`` table of release 1.1 with the tree's 1.0 final
  database as its start, goals of ``cells_moved`` and ``cells_removed`` at
  most 0 and ``cells_added`` at most 175, its views under its own
  ``[[rebuilt]]`` (the LEF against ``views/``), and the faults that need its
  build.
- No make target or flow script calls git. ``make base`` is gone, and ``make
  base-check`` compares the tree's own ``build/flow/final`` with
  ``runs/release-1.0.sha256``.
- The own checks take their database, netlists, chain list, views and report
  as arguments, with no default, and ``make signoff`` runs them on both
  databases.

One fault of the patch plan showed while its output was compared with the
release 1.1 build. It took its candidate nets from a Python set, whose order
changes from run to run, and the first run here picked a different, also
proven, pair of nets for bit 15 of row 2 (``_051973_`` and ``net4071`` in
place of ``_051972_`` and ``_051973_``). It now takes them in name order. Runs
with three hash seeds then wrote the plan of release 1.1 line for line, apart
from the script's name in the first line.

The clean rebuild
-----------------

Every figure below comes from one clone of main in ``/var/cache`` on 8
threads, with ``build/`` empty at the start. The clone was made at ab70f99,
the first commit of the new form, and ran ``make final`` there. While the
tree's route ran, it was brought to 2903f63, which adds the change's
configuration and make rules, and ran ``make wrap-synth``, and then to
b565ab3 for ``make signoff``. None of these commits changes a file that a 1.0
stage reads, so make found the tree's stages up to date. The first ``make
signoff`` failed one fault (below); the clone was brought to 80915da, which
mends it, and ``make signoff`` ran again, with every stage up to date, for
the sign-off runs and the own checks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Design
     - Wall time
   * - synthesis, floorplan, global placement
     - tree (1.0)
     - 2.5, 1.5, 10.8 min
   * - detailed placement, scan, clock tree
     - tree
     - 1.7, 5.3, 5.7 min
   * - global route and repair, detailed route
     - tree
     - 18.8, 46.4 min
   * - eco (nothing to repair), final, GDS, final report
     - tree
     - 2.9, 4.3, 0.4, 5.0 min
   * - ``make final`` in all
     - tree
     - 1 h 45 min (6,296 s)
   * - copy and patches, synthesis of the new RTL
     - change (1.1)
     - 2 s, 2.3 min
   * - patch plan, patch and its route
     - change
     - 15 s, 24.6 min
   * - eco (nothing to repair), final, GDS, final report, views
     - change
     - 3.0, 4.2, 0.4, 4.4 min, and the views 4.6 min beside the final report
   * - views of the tree's design
     - tree
     - 4.5 min, beside the patch
   * - sign-off runs and own checks
     - both
     - the tree's run 35 min with its own checks beside it, then the
       change's run 33 min with its own; ``make signoff`` 68 min in all

The tree's detailed router took the path of the fourth closure pass (25,839,
3,096, 1,621, 36, 3, 3 and 0 violations), and its eco stage passed the
routed database unchanged (``setup 19.4 ps, hold 6.3 ps, 0 slew and 0
capacitance misses``). The change's patch added the 163 planned cells and 4
hold buffers on the two new scan hops, and its router went from 491 to 82, 69
and 0 violations, with at most 37.9 GB in use as the router reports it; its eco stage found nothing to repair (``setup
12.6 ps, hold 6.4 ps``).

Digests
-------

The tree's final DEF and netlist against the digests of release 1.0, and the
change's against those of the release 1.1 build (``runs/release-1.1.sha256``,
written by ``make digest RELEASE=1.1`` from the build of 7f54920)::

   make base-check               make wrap-check
   final.def: OK                 final.def: OK
   final.v: OK                   final.v: OK

Both designs are therefore the released ones, byte for byte. The synthesized
netlists differ from those of the earlier builds only in the source paths of
Yosys's ``src`` attributes, because the change's RTL now lies in
``build/wrap``.

Sign-off
--------

The second ``make signoff`` (80915da) gave::

   SIGNOFF PASS drumlin_rast: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS drumlin_rast_wrap: 31 passed; not applicable: antenna, levels, record

Both runs wrote their figures into ``runs/signoff.csv`` (20 each), which
3816612 commits. The tree's figures are those of release 1.0 (setup +19.4 ps
at SS, hold +6.33 ps at FF, 97,645 cells, 91,970 synthesized), and the
change's those of release 1.1 (setup +12.6 ps at SS, hold +6.35 ps at FF,
97,812 cells, 92,951 synthesized). The change's ``[frozen]`` check passed 7
of 7 against the tree's 1.0 final database, and its goals::

   cells_moved     0 (at most 0)
   cells_removed   0 (at most 0)
   cells_added     167 (at most 175)

Its ``equiv`` and ``rtl`` passed 6 of 6 against the new synthesis and the
patched copy's RTL, and its bench, gate simulation, coverage and mutants ran
on the copy (``build/wrap/rtl``); sign-off's mutant draw landed on none of
the change's lines, which ``make wrap-mutants`` covers (22 of 22 caught, in
the working checkout at ac534c5).

The own checks passed on both databases except the bank 2 clock spread,
which is listed: ``make check-targets`` 11 of 11 on each (chains of 1,969 to
1,970 flops on ``clk`` and 834 on ``ring_clk`` in the tree, 835 in the
change), and ``make check-own`` 5 of 6 on each::

   drumlin_rast       g_bank[2] registers 31.4 ps apart (at most 20 at FF), latest read_cover[54]
   drumlin_rast_wrap  g_bank[2] registers 31.3 ps apart (at most 20 at FF), latest read_cover[57]

``make check-ir`` did not run in that ``make signoff``: it was a step of each
design's last target, and under ``make -k`` the failing clock check kept that
target from running. 42a33bf makes it a target of its own after the sign-off
run. It ran by hand on both reports of that run, at 3816612::

   PASS ir_margin: worst rail 2.108% at 1.25 x peak-workload power (at most 3% per rail), build/signoff/drumlin_rast/report.json
   PASS ir_margin: worst rail 2.108% at 1.25 x peak-workload power (at most 3% per rail), build/signoff/drumlin_rast_wrap/report.json

The release runs at 3816612, on the same build and side by side (6 jobs
each), planted the release faults too and compared every recorded figure
with ``runs/signoff.csv``::

   SIGNOFF PASS drumlin_rast: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS drumlin_rast_wrap: 32 passed; not applicable: antenna, levels

The tree's run caught 6 of 6 faults and the change's 5 of 5, and both matched
22 of 22 recorded figures. They took 2,153 s and 2,192 s.

Export
------

``git archive`` of 2903f63 into a folder without ``.git``: ``make synth``
passed there in 142 s (91,970 cells, 14,632 flops, the 1.0 figures), and
``make -n signoff`` exited 0, printing both flows, both sign-off runs and the
own checks of both designs without running any of them.

CI
--

``.ci/run`` on a clean clone of ac534c5 with an empty ``HOME`` passed 7 of 7
steps in 907 s, beside the tree's ``make final`` in the release clone. On a
clean clone of 3816612 it passed 7 of 7 again in 1,580 s, beside the two
release runs (ci-function 712 s, ci-flow 1,511 s), which held 12 of the 15
cores:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - ci-model, ci-function
     - 0, 260
   * - ci-change-model, ci-change-function
     - 3, 28
   * - ci-flow
     - 840
   * - ci-targets, ci-early
     - 42, 67

What failed on the way
----------------------

- The first ``make signoff`` failed the tree's faults check: ``error
  bist_stuck_bit: the fault's build failed ... TypeError: expected str,
  bytes or os.PathLike object, not NoneType``. The own checks had lost their
  default files in this work, and ``flow/bist_netlist.py`` then built its
  work folder from a missing ``--work`` even when it only plants the stuck
  bit. 80915da builds the folder only when it simulates. That run was
  stopped during the change's sign-off, which would have met the same fault,
  and ``make signoff`` ran again.
- The first run of the moved patch plan chose another pair of nets, as
  described above.
- The change's bench read the tree's 1.0 cases, because sign-off runs a bench
  from the project's root; its testbench patch now reads the cases beside
  the bench file.

Not run
-------

The router trial (``make wrap-trial``), the first-stage report and ``make
wrap-picture`` were not run again, since the change's final database equals
that of runs/13. ``make check-own-tests`` was not run on either design; the
sign-off faults plant the same breaks through the new arguments.
