# drumlin_rast

drumlin_rast is the coverage rasterizer and dose quantizer of one stripe engine
of a multi-beam mask writer, in ASAP7 at 1.0 GHz. It takes figure edges
clipped to 64 x 64-pixel tiles, adds each pixel's exact covered area and cover
delta into a banked tile buffer of eight 256x128 SRAM macros, sweeps the
finished tile four rows at a time, quantizes every pixel to 16 dose levels
with the rounding error carried along the row, and streams the levels out as
64-bit gray words. A register ring on its own 100 MHz clock holds the dose
scale, the level thresholds and the status, and starts memory BIST.

![routed layout of release 1.1](runs/final.png)

The routed block of release 1.1 (three lanes, die 268.92 x 179.28 um, from
`make signoff` in runs/14-release-1.1.1.rst). The macros are blue: tile buffer bank pairs along the north
edge, the edge queue pair in the south-west corner. Bank engines (red) fill
the channels between their two macros, with the crossbar queues (orange)
below them. Edge setup is light blue, the lanes green, the sweep pink, the
row quantizers brown, the gray packer yellow, the register ring cyan and the
queue logic purple. Grey cells carry no unit in their names: synthesized
gates, whose names flattening lost, and the buffers that the flow added. The
magenta frames are the soft blockages at the channel mouths.

## Status

Release 1.1.1 holds release 1.1 in the form of an engineering change: the
tree is release 1.0, and the change is in `eco/` (see Two designs below). One
clean clone with `build/` empty, on 8 threads, rebuilt both designs and
ran both sign-off configurations (runs/14-release-1.1.1.rst). Release 1.1.1
is commit 3816612; the commits after it change only the README, the
documents, the pending list and the run records. `make final` rebuilt release 1.0
from the tree's own files, and its final DEF and netlist equal those that
release 1.0 was signed off on, byte for byte (`make base-check`). `make
signoff` then built the change on that database, and its final DEF and
netlist equal those of the release 1.1 build, byte for byte (`make
wrap-check`). The verdicts:

```
make signoff at 80915da:
  SIGNOFF PASS drumlin_rast: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PASS drumlin_rast_wrap: 31 passed; not applicable: antenna, levels, record
signoff run --release at 3816612:
  SIGNOFF PASS drumlin_rast: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS drumlin_rast_wrap: 32 passed; not applicable: antenna, levels
```

Both configurations pass sign-off. Of the project's own checks, one fails on
both designs: bank 2's clock spread (`make check-clocks`, below and in
`signoff/pending`), which the change keeps with the 1.0 tree. While it is
open, the block is not signed off in the full sense of the requirements,
which ask for the own checks to pass as well. The table gives the released
design, release 1.1, from the change's sign-off in that run, and its figures equal those of runs/13-release-1.1-eco.rst; where
release 1.0 differs, its figure is given too.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock | 1.0 GHz at SS with OCV, 30 ps setup uncertainty | +12.6 ps at SS in func mode (TT +130.7, FF +186.4; release 1.0 +19.4, +130.3, +186.9); shift mode +804.1 ps at SS | sign-off (slack) | met |
| Hold | 10 ps uncertainty, at FF too | +6.35 ps at FF in both modes (SS +13.3, TT +11.5; release 1.0 +6.3, +13.8, +11.1) | sign-off (slack) | met |
| Edge input delay | 400 ps | constrained in both directions; setup and hold met in both modes | sign-off (sdc, slack) | met |
| Gray output delay | 550 ps | constrained in both directions; no gray port path fails in either mode | sign-off (sdc, slack) | met |
| Ring delays | 4.0 ns | constrained in both directions; no ring port path fails in either mode | sign-off (sdc, slack) | met |
| Frozen layout | ports, pins, pin order, outline, placement and clock tree of release 1.0 kept | frozen 7 of 7; 167 cells added (goal at most 175), 0 removed, 0 resized, 0 moved (goals at most 0), 330 nets rerouted | sign-off (frozen, goals) | met |
| Function of the change | netlist equals the new RTL | equiv 6 of 6 against the resynthesized RTL, rtl 6 of 6 against the RTL; `test=directed` passes, and failed on the 1.0 RTL (runs/13); `make wrap-mutants` catches 22 of 22 mutants of the new lines | sign-off (equiv, rtl, bench), `make wrap-mutants` | met |
| Utilization | 56% | 55.7% at the floorplan (cells and macros over the core), 54.53% in the final database less placement buffers; die 268.92 x 179.28 um, 48,212 um2 | `make check-targets` | met; outline fixed |
| SLVT share | at most 28% of cells | 5.01% of 97,812 standard cells | `make check-slvt` | met |
| Static IR drop | 3% per rail at 1.25 x peak power | VDD 1.55%, VSS 1.69% at 108.5 mW (limit 2.4%), so 1.94% and 2.11% at 1.25 times; 69.5 mW of it is macro power, of which 41 mW are the specification's estimates and the rest comes from the SRAM models; 39.0 mW in standard cells | sign-off (ir), `make check-ir` | met |
| Clock-pin slew | 60 ps at TT | 25.0 ps worst at TT; port register skew within its limit at every corner (38.9 ps at SS against 50) | sign-off (clocks) | met |
| Signal slew | Liberty's 320 ps | no pin over at any corner; worst 305 ps at FF (299 at SS) | sign-off (electrical) | met |
| Scan shift | closed at 100 MHz | shift setup met (+804.1 ps at SS), hold met (+6.35 ps at FF); the shift simulation passes through all eight chains (14,621 flops; 1,969 or 1,970 on each `clk` chain, 835 on the ring chain) | sign-off, `make check-scan-shift` | met |
| Update throughput | 90% of LANES/2 | 1.494 updates per cycle with 3 lanes (99.6%) | sign-off (goals) | met |
| Sweep | 1,024 cycles a tile | 1,024 cycles | sign-off (goals) | met |
| Memory BIST | passes on every macro in a netlist simulation | all ten macros pass March C-, started and read through the register ring, on the final netlist in Icarus (202 s); a macro model with a stuck bit is flagged alone (sign-off fault `bist_stuck_bit`) | `make check-bist`, sign-off (gatesim, faults) | met |
| Clock skew (own bounds, doc/plan.rst) | banks and ring 20 ps at FF, error registers 5 ps at SS, whole clock 100 ps | banks 14.0, 16.3, 31.3 and 19.7 ps at FF (release 1.0: 13.9, 16.3, 31.4, 19.6), ring 14.3 ps; error registers 1.0 to 2.9 ps at SS; whole clock 90.9 ps at SS | `make check-clocks` | open (bank 2) |
| Cells | about 50,000 planned | 92,951 synthesized from the new RTL (91,970 from the 1.0 RTL); 97,812 standard cells routed (97,645 of release 1.0 and 167 of the patch) | `make wrap-synth`, `make synth`, `make check-slvt` | planned size corrected, see runs/01-trial-synthesis.rst |

## Two designs, two configurations

The tree holds release 1.0: `rtl/`, `tb/`, `model/`, `tests/` and the flow
build it, and `signoff/drumlin_rast.toml` signs it off. `make final` builds
its final database and GDS in `build/flow/`, `make views` its hand-off views,
and `make base-check` compares its final DEF and netlist with those that
release 1.0 was signed off on (`runs/release-1.0.sha256`).

Release 1.1 is an engineering change on that database and lives in `eco/`:
its RTL, testbench, model and case-generator edits as four patch files, its
patch plan, its design file, its Liberty models and its make rules
(`eco/wrap.mk`). `make wrap-copy` applies the patches to a copy of the tree
in `build/wrap` and generates the cases again there. `make wrap-final`
synthesizes the new RTL from the copy, patches the tree's 1.0 final database
(`make wrap-patch`, after `make base-check`), repairs with new cells only
(`make wrap-eco`) and fills and streams it in `build/wrap/build/flow/`, and
`make wrap-views` writes its views. `signoff/drumlin_rast_wrap.toml` signs it
off with the same limits, a `[frozen]` table whose start is the tree's 1.0
final database, and goals of no start cell moved or removed and at most 175
cells added, the bound in the patch plan's report. `make wrap-check` compares
its final DEF and netlist with those of the release 1.1 build
(`runs/release-1.1.sha256`).

`make signoff` builds both designs to GDS and views, runs both
configurations with `--record`, and runs the project's own checks on each
database. The detailed router peaks near 39 GB of the machine's 47, in the
tree's route stage and in the change's patch stage, so the make rules keep
the sign-off runs and the heavier own checks away from both.

## Releases

| Release | Commit | Contents | How to build |
|---|---|---|---|
| 1.0 | 00b1c30 | the signed-off block of the fourth closure pass (runs/12-fourth-closure-pass.rst) | `make final views` in this tree, or `make signoff` at 00b1c30 |
| 1.1 | 7f54920 | the wrap rule and status bit `COVERAGE_WRAPPED` as an engineering change on 1.0 (runs/13-release-1.1-eco.rst) | `make wrap-final wrap-views` in this tree, or `make signoff` at 7f54920 |
| 1.1.1 | 3816612 | release 1.1 in the engineering-change form: release 1.0 in the tree and the change in `eco/` (runs/14-release-1.1.1.rst) | `make signoff` |

Release 1.1 differs from release 1.0 in function only by the wrap rule and
the status bit at ring bit 261 (doc/interface.rst, Sweep and quantizer and
Release 1.0). Its layout is the 1.0 layout with 167 cells added in free sites
and 330 nets rerouted, and its abstract is the 1.0 one byte for byte.
Release 1.1.1 changes no design: it moves files and make rules.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.0, one module per file; `LANES` is in `drumlin_pkg` |
| `tb/` | self-checking testbench and the project's own SRAM models |
| `model/` | bit-exact Python reference model and its self-tests |
| `tests/` | vector generator and generated test cases |
| `formal/` | equivalence proofs of the surviving mutants |
| `flow/` | Tcl flow library, SDC by mode, the patch and eco stages, own checks |
| `eco/` | the release 1.1 change: patches, patch plan, design file, Liberty models, make rules and mutant runs |
| `views/` | abstract LEF and Liberty models of release 1.0, written by `make views` |
| `signoff/` | both sign-off configurations, the specification's limits and the open items |
| `doc/` | plan, interface, integration notes and design review |
| `runs/` | run table, run records, the sign-off figures of both configurations (`signoff.csv`) and the release digests |

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, GNU patch and Python 3, Z3
for the release 1.1 patch plan, and SymbiYosys with Yices for `make
mutant-proofs`. Only SIGNOFF PASS from `signoff` counts as signed off.

## Test command

```
bash .ci/run
```

This runs `make ci`. Beside the tree's flow (8 threads), which goes through
synthesis, floorplan and global placement (`make global_place`) and then
runs its own failure checks (`make check-tests`), one lane runs the model's
self-tests, `signoff run signoff/drumlin_rast.toml --only
lock,design,bench,mutants,coverage`, the patched copy's model self-tests and
`signoff run signoff/drumlin_rast_wrap.toml --only lock,design,bench` (6 jobs
each). The flow stops on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply. When both are done,
`signoff run --early` and the floorplan and scan target checks with their
failure tests (`make check-targets` and `make check-targets-tests`) run side
by side on the globally placed database, `build/flow/place/global.odb`. Each
step writes its log to `build/ci/`, and the log of a failed step is printed
before the summary line.

On a clean clone of commit ac534c5 with an empty `HOME`, `.ci/run` passed 7
of 7 steps in 907 s (15.1 minutes; ci-function 260 s, ci-change-model 3 s,
ci-change-function 28 s, ci-flow 840 s, ci-targets 42 s, ci-early 67 s),
beside the tree's `make final` in another clone on the same machine. On a
clean clone of 3816612 it passed 7 of 7 in 1,580 s, beside the two release
runs, which held 12 of the 15 cores. The last landed CI run, of the release
1.1 commits, took 997 s. Synthesis, the
floorplan and timing-driven global placement are most of it.

## Other targets

`make synth`, `floorplan`, `global_place`, `place`, `scan`, `cts`, `route`,
`eco` and `final` build each stage of the tree's flow under `build/flow/`;
the `eco` stage there is the closure repair of release 1.0, which passes the
routed database unchanged when it meets timing. `make wrap-synth`,
`wrap-plan`, `wrap-patch`, `wrap-eco` and `wrap-final` build the change's
stages. `make wrap-trial` runs the change's eco stage on a two-buffer repair
of the 1.0 database, `make wrap-first-stage STAGE_DB=... STAGE_SPEF=...`
reports the row quantizers' first-stage setup, `make wrap-picture` draws the
patched region, and `make wrap-mutants` runs 22 mutants of the change's RTL
lines against the copy's bench and fails unless every one is caught (about 5
minutes). `make base-check-test` shows the digest check failing on a copy
with one cell moved.

The project's own checks of targets that `signoff` does not measure take
the design's files as arguments, and `make signoff` runs them on both
databases: `make check-targets` (outline, macros, keep-outs, pin sides, scan
flops and chains, layers), `make check-scan-shift`, `make check-reset-x`
(four-state simulation in Icarus of the synthesized netlist), `make
check-slvt`, `make check-clocks` (skew bounds derived in doc/plan.rst), `make
check-views`, `make check-bist` (memory BIST on every macro in the final
netlist, through the register ring) and `make check-ir`. Each has a `-test`
target that shows it failing on a broken input, and most are also planted as
faults in both sign-off configurations. `make hold-classes HOLD_DB=...`
breaks the hold cells of a database down by path class, and `make
mutant-proofs` proves the two surviving mutants of the tree's mutant check
equivalent (about 3 minutes, SymbiYosys with Yices).

## Open items

- `make check-clocks`: bank 2 spreads 31.4 ps at FF in the tree's design and
  31.3 ps in the change's, on the same 1.0 tree, against the derived 20 ps
  (doc/plan.rst, Clocks). Its earliest register is its phase register, on a
  leaf of its own fed from the long upper tree net `clknet_3_6_0_clk_regs`,
  whose estimates put it 11 to 22 ps later than the extracted wires do
  (runs/11); its latest is `read_cover[54]` (tree) or `read_cover[57]`
  (change) of its gated tree. Three attempts: the derived bound with the
  chains kept gate by gate (runs/09), registers moved off upper nets and far
  leaves (runs/10, banks 1 and 3 now pass), and late leaves moved up the tree
  (tried and dropped, runs/10). The other bounds pass. Sign-off's own clock
  checks pass. The change keeps the 1.0 tree, so the item cannot close in an
  engineering change.
- `scan_en` and `test_mode` are held constant in both modes, so no mode times
  the switch between shift and capture.
- Two mutants survive the tree's mutant check (0 and 105), both in a lane's
  walk logic: a register under `if (walk_a)` written in every cycle
  (rtl/cell_lane.sv lines 121 and 235, `acc_y_next_q` and `piece_yl0`).
  `make mutant-proofs` proves both equivalent to the RTL by k-induction, with
  every input free after the reset cycle, and fails unless a control mutant
  that does change an output fails (runs/12). The induction rests on register
  equalities and two tree lemmas written for the present RTL, each proven as
  an assertion; an RTL change can need them rewritten. The change's
  configuration runs sign-off's mutants on the patched copy, and `make
  wrap-mutants` covers the change's own lines, on which sign-off's draw lands
  on no mutant.
- The change's configuration carries another name than the locked limits
  file, so sign-off's lock check has no item that it includes that file; it
  does include it, unchanged, as its first line shows.
- The synthesized design is about 92,000 cells against the planned 50,000;
  the plan's size estimate was corrected rather than the design cut.
- Yosys's state machine recoding is turned off (`-nofsm`), because its
  one-hot code had no way out of the all-zero state (runs/06-gate-simulation.rst).
