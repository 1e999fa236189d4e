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

The tree is release 2.0, the compact derivative, at its RTL freeze (commit
5bef7d5 for the RTL, 4f79469 for the freeze). It holds the function of
release 1.1 with the wrap rule folded into `rtl/`, `model/`, `tests/` and
`tb/`; the case data equal those of the 1.1 copy byte for byte (`make
cases-check`). The layout, closure and sign-off of 2.0 are not done yet, so
release 2.0 is not signed off. The last signed-off design is release 1.1.1
(3816612), whose figures stay in runs/14-release-1.1.1.rst and in the table
below.

Release 2.0 at its freeze, from the runs in runs/15-release-2.0-rtl-freeze.rst:

| Item | Release 2.0 | Release 1.1 | Goal |
|---|---|---|---|
| Synthesized cells | 71,290 | 92,951 | |
| Standard-cell area, synthesized | 9,808.1 um2 | 12,120.1 um2 | |
| Standard-cell area, scan-inserted | 10,808.9 um2 | 13,186.7 um2 | |
| Flops | 13,732 | 14,635 | |
| Die at 56% | 255.96 x 170.64 um, 43,677 um2 | 268.92 x 179.28 um, 48,212 um2 | at most 45,800 um2 |
| Placed WNS at SS (ideal clocks, gates 120 ps early) | -44.2 ps | | about -50 ps (5%) |
| Worst clock-gate enable, placed | +87.1 ps | | met |
| Function checks | lock, design, bench, coverage, mutants pass | | |

Release 1.1.1, the last signed-off design (make signoff at 80915da, release
run at 3816612):

```
  SIGNOFF PASS drumlin_rast: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PASS drumlin_rast_wrap: 31 passed; not applicable: antenna, levels, record
signoff run --release at 3816612:
  SIGNOFF PASS drumlin_rast: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS drumlin_rast_wrap: 32 passed; not applicable: antenna, levels
```

Its own check of bank 2's clock spread failed (31.3 ps against 20 ps), so
1.1.1 was not signed off in the full sense of the requirements. Its figures:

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

## Release 2.0

Release 2.0 keeps the engine and shrinks the outline (doc/plan.rst, Release
2.0). Register groups of eight bits or more that share an early enable run on
their own clock gates instead of feedback multiplexers (9,493 flops
behind 101 new gates), and the slope divider works in radix 4 behind one
gate (16 advances instead of 32). An area-oriented mapping by unit was tried
and dropped, because every form of it was larger. `make unit-area` gives the
per-unit table. The shift mode now times `scan_en` as an input at 100 MHz
with the test-pin budget, and the bump array is registered to the die so
that four whole rows of pads lie over it (doc/integration.rst, Power). The
layout, clock tree, routing and sign-off of 2.0 follow.

## Releases

| Release | Commit | Contents | How to build |
|---|---|---|---|
| 1.0 | 00b1c30 | the signed-off block of the fourth closure pass (runs/12-fourth-closure-pass.rst) | `make signoff` at 00b1c30 |
| 1.1 | 7f54920 | the wrap rule and status bit `COVERAGE_WRAPPED` as an engineering change on 1.0 (runs/13-release-1.1-eco.rst) | `make signoff` at 7f54920 |
| 1.1.1 | 3816612 | release 1.1 in the engineering-change form: release 1.0 in the tree and the change in `eco/` (runs/14-release-1.1.1.rst) | `make signoff` at 3816612 |
| 2.0 | not released | release 1.1's function on an outline 9.4% smaller; RTL frozen at 5bef7d5 | `make signoff` in this tree |

A sign-off run at an old commit compares today's locked limits, not those of
its time: the lock now holds the 1.1 testbench and goals on die area and
power, so a lock or goal item of an old release can fail where it passed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 2.0, one module per file; `LANES` is in `drumlin_pkg` |
| `tb/` | self-checking testbench and the project's own SRAM models |
| `model/` | bit-exact Python reference model and its self-tests |
| `tests/` | vector generator, generated test cases and the ring transfer bench |
| `formal/` | equivalence proofs of the surviving mutants |
| `flow/` | Tcl flow library, SDC by mode, own checks |
| `views/` | abstract LEF of release 1.0 and Liberty models of release 1.1, written by `make views`; 2.0's follow its layout |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | plan, interface, integration notes and design review |
| `runs/` | run table, run records, the sign-off figures (`signoff.csv`), the release digests and the 1.1 case digests |

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, GNU patch and Python 3, and
SymbiYosys with Yices for `make
mutant-proofs`. Only SIGNOFF PASS from `signoff` counts as signed off.

## Test command

```
bash .ci/run
```

This runs `make ci`. Beside the flow (8 threads), which goes through
synthesis, floorplan and global placement (`make global_place`) on the 2.0
outline and then runs its own failure checks (`make check-tests`), one lane
runs the model's self-tests, `make cases-check` with its failure test, and
`signoff run signoff/drumlin_rast.toml --only
lock,design,bench,mutants,coverage` (6 jobs). The flow stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply. When both are done, `signoff run --early` and the
floorplan and scan target checks with their failure tests (`make
check-targets` and `make check-targets-tests`) run side by side on the
globally placed database, `build/flow/place/global.odb`. Each step writes its
log to `build/ci/`, and the log of a failed step is printed before the
summary line.

On a clean clone of commit 4f79469 with an empty `HOME`, `.ci/run` passed 5
of 5 steps in 631 s (10.5 minutes; ci-model 5 s, ci-function 280 s, ci-flow
574 s, ci-targets 32 s, ci-early 57 s). The commits after it change only
documents, run records and the pending list.

## Other targets

`make synth`, `floorplan`, `global_place`, `place`, `scan`, `cts`, `route`,
`eco` and `final` build each stage of the flow under `build/flow/`. `make
unit-area` synthesizes the RTL again with every module kept and writes the
per-unit table of cells, flops, clock gates and area. `make unit-power` runs
the bench's workload on that netlist and gives each unit's power at SS,
split into clock, register, logic and macro power, and `make
unit-power-compare` does the same for the RTL of release 1.1 and prints the
two side by side. `make unit-power-routed` groups sign-off's instance power
of a routed design by unit, and `make unit-power-test` checks both modes on
broken inputs. `make gate-enables`
reports placed timing at SS on the stitched database with every clock gate's
clock pin moved early by `GATE_INSERTION_PS` (120 ps, an estimate until the
tree is built). `make cases-check` compares the case data and the
generator's output with the 1.1 digests.

The project's own checks of targets that `signoff` does not measure take
the design's files as arguments, and `make signoff` runs them on the final
database: `make check-targets` (outline, macros, keep-outs, pin sides, scan
flops and chains, layers), `make check-scan-shift`, `make check-reset-x`
(four-state simulation in Icarus of the synthesized netlist), `make
check-reset-traffic` (the locked bench's core resets in mid-traffic with a
monitor of the edge queue, the bank queues and the tile count), `make
check-slvt`, `make check-clocks` (skew bounds derived in doc/plan.rst), `make
check-views`, `make check-bist` (memory BIST on every macro in the final
netlist, through the register ring) and `make check-ir`. Each has a `-test`
target that shows it failing on a broken input. `make hold-classes
HOLD_DB=...` breaks the hold cells of a database down by path class, and
`make mutant-proofs` proves the two surviving lane mutants equivalent (about
3 minutes, SymbiYosys with Yices). `make ring-transfer-test` runs a directed
bench of ring updates that come while a transfer to the core is in its
handshake, once as two updates in a row and once as two updates during a
core reset, and `make ring-transfer-test-mutant` shows it failing on the
surviving config_ring mutant (about 12 s each, Verilator).

## Open items

- Release 2.0 has no layout, clock tree, routing or sign-off yet; its power
  goal (106.5 mW) and the 20 ps bank bound are therefore unmeasured.
- The views in `views/` are those of release 1.1 and will fail sign-off's
  rebuilt check on 2.0 until 2.0's views are written.
- `make check-clocks` on release 1.1.1: bank 2 spread 31.3 ps at FF against
  the derived 20 ps (runs/14); 2.0 builds a new tree.
- Mutants: sign-off's draw on the 2.0 RTL passes its bars with three
  survivors. Two are the lane walk mutants that `make mutant-proofs` proves
  equivalent (rtl/cell_lane.sv lines 121 and 235). The third, at
  rtl/config_ring.sv line 140, holds the value that `transfer_want` keeps
  when there is no update at 0, so an update request lasts one ring cycle
  and is lost when a transfer is still in its handshake. It is not
  equivalent, and `make ring-transfer-test` catches it, but that bench is
  not one of sign-off's, so the mutant still survives sign-off's draw.
- The core reset check (`make check-reset-traffic`) finds no access in the
  first cycle after a core reset ends: the locked bench makes none there, and
  the design holds `edge_ready` low through its clear pass.
- The lanes' registers keep their multiplexers; gates nested under the
  lanes' gated clock were not tried. The memory BIST's new gates are not in.
- The synthesized design is about 71,000 cells against the planned 50,000;
  the plan's size estimate was corrected rather than the design cut.
- Yosys's state machine recoding is turned off (`-nofsm`), because its
  one-hot code had no way out of the all-zero state (runs/06-gate-simulation.rst).
