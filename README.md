# drumlin_rast

drumlin_rast is the coverage rasterizer and dose quantizer of one stripe engine
of a multi-beam mask writer, in ASAP7 at 1.0 GHz. It takes figure edges
clipped to 64 x 64-pixel tiles, adds each pixel's exact covered area and cover
delta into a banked tile buffer of eight 256x128 SRAM macros, sweeps the
finished tile four rows at a time, quantizes every pixel to 16 dose levels
with the rounding error carried along the row, and streams the levels out as
64-bit gray words. A register ring on its own 100 MHz clock holds the dose
scale, the level thresholds and the status, and starts memory BIST.

![routed layout of release 2.0 with its RTL repairs](runs/final-2.0-repair.png)

The routed block of release 2.0 with its RTL repairs (die 255.96 x 170.64
um, the final database of runs/22-pin-access.rst). The macros are blue: tile buffer
bank pairs along the north edge, the edge queue pair in the south-west
corner. Bank engines (red) fill the channels between their two macros, with
the crossbar queues (orange) between the pairs and below them. Edge setup is
light blue, the lanes green, the sweep pink, the row quantizers brown, the
gray packer yellow, the register ring cyan and the queue logic purple. Grey
cells carry no unit in their names: synthesized gates, whose names
flattening lost, and the buffers that the flow added. The magenta frames are
the soft blockages at the channel mouths. The routed pictures of release 2.0
as released and of release 1.1 are runs/final-2.0.png and runs/final.png.

## Status

The tree is release 2.0, the compact derivative (the function of release
1.1 on an outline 9.4% smaller), with three RTL repairs at c777590: a tile
keeps its thresholds until its last pixel has entered the quantizers,
back-to-back tiles are swept every 1,024 cycles instead of 1,028, and the
core takes no configuration from a ring that is still in reset
(runs/20-release-2.0-repair.rst). The repaired design was then laid out
again from synthesis on with two layout fixes (018d88a,
runs/21-short-edge-gaps.rst): the `clk` pin is one M5 track wide, where it
was an even multiple of the minimum width that the kit forbids, and the
core's M5 straps moved 9 nm so that the M3 pads of the rail via stacks keep
the kit's tip-to-side gap to the next M3 track. It was then routed again
from global route with M1 as the router's via-in-pin layer (df74121,
runs/22-pin-access.rst), so that vias land inside the cells' M1 pins.
`make -j2 signoff` on that build, with the views it wrote, gave SIGNOFF
PASS (30 checks passed; frozen, antenna, levels and record not applicable).
Of the own checks 8 of 9 pass: the gap check at short edges passes on M2
and M3 and fails on M1, with 2,577 gaps (29,383 before) at via landings
within 54 nm of a cell's side, where the router's via-in-pin test does not
look (see Open items). The design is not released: no release run was made
of it.

Release 2.0 as released (RTL of 5bef7d5, layout of the second pass) is at
3cbd1f5, where `signoff run --release` in a clean clone gave SIGNOFF PASS
(runs/19-release-2.0.rst). Its RTL has the three defects above.

| Item | Release 2.0 repaired, df74121 (final) | Release 2.0, second pass (released) | Release 1.0 | Goal |
|---|---|---|---|---|
| Die area | 255.96 x 170.64 um, 43,677 um2 | same | 268.92 x 179.28 um, 48,212 um2 | at most 45,800 um2 (43,677.1 as the frozen outline) |
| Standard-cell area | 10,591.8 um2, placement buffers aside (check-targets, repair pass); 11,804.9 um2 at sign-off | 10,582.8 um2 the same way; 11,800.9 um2 at sign-off | 14,057.8 um2 (sign-off) | |
| Cells | 71,386 synthesized, 77,782 standard cells routed (check-slvt) | 71,290 and 77,612 | 91,970 synthesized, 97,645 routed | |
| Hold cells | 2,063 (final stage); classes not counted on this database | 2,290 (292, 338, 9, 1,651) | 3,500 (2,043 on scan hops) | |
| Workload power (sign-off, SS) | 91.29 mW: clock 7.39, sequential 7.24, combinational 7.23, macros 69.43 | 91.19 mW | 108.44 mW (39.0 in standard cells) | at most 106.5 mW |
| Static IR drop at 1.25 times | VDD 1.29%, VSS 1.73% | VDD 1.56%, VSS 1.73% | VDD 1.94%, VSS 2.11% | 3% |
| Setup, func, SS | +10.6 ps | +18.1 ps | +19.4 ps | met |
| Hold, func | +22.5 ps at SS, +2.3 ps at FF | +11.9 ps at SS, +4.0 ps at FF | +6.3 ps at FF | met |
| Setup and hold, shift | +821.5 ps, +2.3 ps at FF | +832.7 ps, +4.0 ps | met | met |
| Bank spreads at FF (`make check-clocks`, extracted) | 14.9, 7.6, 12.7 and 16.5 ps | 10.0, 13.1, 8.0 and 16.7 ps | 13.9, 16.3, 31.4 and 19.6 ps | 20 ps |
| Ring spread at FF | 12.3 ps | 11.0 ps | 14.3 ps | 20 ps |
| Whole-clock spread, insertion at SS | 69.6 ps, up to 462.5 ps | 61.0 ps, up to 434.0 ps | 90.9 ps | 100 ps, 500 ps |
| Error registers at SS | at most 3.1 ps | at most 2.9 ps | 2.9 ps | 5 ps |
| Scan | 13,721 flops in 8 chains (1,840 to 1,841 and 835), 16 out (three reset synchronizers and five handshake synchronizers) | 13,718 flops, 14 out | all | every flop but the synchronizers |
| Sweep period of back-to-back tiles (`bench_sweep_period`, locked bench, directed run) | 1,024 cycles | 1,028 cycles | not measured | at most 1,024 cycles |
| Router violations, overflow | 0, 0 (DRC and LVS pass at sign-off) | 0, 0 | 0, 0 | 0 |
| Gaps at short edges, kit's M1 to M3 rules (`make check-wire-gaps`, whole die) | M2 and M3: 0; M1: 2,577 (29,383 before the via-in-pin setting) | not measured | not measured | 0 |
| Detailed route | 87 minutes | 87 minutes | | |

The repaired design's figures are of its final database, from `make -j2
signoff` on the working build of df74121 (sign-off's report and the own
checks, with `make check-ir` run by itself after the failing own check
stopped make). The standard-cell area without placement buffers is from the
repair pass at 28ae3e5, whose placement this one repeats. Those of the second
pass are from `make signoff` at ae007a8 (runs/18-release-2.0-second-pass.rst).

## Release 2.0

Release 2.0 keeps the engine and shrinks the outline (doc/plan.rst, Release
2.0). Register groups of eight bits or more that share an early enable run on
their own clock gates instead of feedback multiplexers (9,493 flops behind
101 new gates), and the slope divider works in radix 4 behind one gate (16
advances instead of 32). At the ports only the cycle timing changes: gray
output can come 16 cycles sooner and the edge queue fills 8 records sooner
(doc/interface.rst, Release 2.0; `make port-timing`). The shift mode times
`scan_en` as an input at 100 MHz with the test-pin budget, and the bump
array is registered to the die so that four whole rows of pads lie over it
(doc/integration.rst, Power).

With 114 clock gates the tree stage balances the tree on the timer's
arrivals: each bank engine hangs from one subtree rooted in its channel, the
tree builder's delay buffers are replaced by buffer chains ahead of each
gate, and the scan chains are ordered along the built tree's leaves
(doc/plan.rst, Clocks). Per-unit area and power before and after are in
runs/17-unit-power.rst (`make unit-area`, `make unit-power-compare`).

## Releases

| Release | Commit | Contents | How to build |
|---|---|---|---|
| 1.0 | 00b1c30 | the signed-off block of the fourth closure pass (runs/12-fourth-closure-pass.rst) | `make signoff` at 00b1c30 |
| 1.1 | 7f54920 | the wrap rule and status bit `COVERAGE_WRAPPED` as an engineering change on 1.0 (runs/13-release-1.1-eco.rst) | `make signoff` at 7f54920 |
| 1.1.1 | 3816612 | release 1.1 in the engineering-change form: release 1.0 in the tree and the change in `eco/` (runs/14-release-1.1.1.rst) | `make signoff` at 3816612 |
| 2.0 | 3cbd1f5 | release 1.1's function on an outline 9.4% smaller; RTL frozen at 5bef7d5, layout of the second pass (runs/18-release-2.0-second-pass.rst, runs/19-release-2.0.rst) | `make signoff` at 3cbd1f5, then `signoff run signoff/drumlin_rast.toml --release` |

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
| `views/` | abstract LEF and Liberty models of the repaired release 2.0 from its final database (runs/22-pin-access.rst), written by `make views` |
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
runs the model's self-tests, `make cases-check` with its failure test, the
failure test of the wire gap check (`make check-wire-gaps-test`), and
`signoff run signoff/drumlin_rast.toml --only
lock,design,bench,mutants,coverage` (6 jobs). The flow stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply. When both are done, `signoff run --early` and the
floorplan and scan target checks with their failure tests (`make
check-targets` and `make check-targets-tests`) run side by side on the
globally placed database, `build/flow/place/global.odb`. Each step writes its
log to `build/ci/`, and the log of a failed step is printed before the
summary line.

On a clean clone of commit 1f30a43 with an empty `HOME`, `.ci/run` passed 5
of 5 steps in 931 s (15.5 minutes; ci-model 7 s, ci-function 352 s, ci-flow
844 s, ci-targets 43 s, ci-early 88 s), run at a lower priority beside a
detailed route at 8 threads. Alone, the run of commit 4f79469 took 631 s,
the landing run of commit e27f5e0 727 s and that of commit 3cbd1f5 828 s.
A clean clone of 292eb43 with an empty `HOME` passed 5 of 5 steps in 862 s
(ci-function 393 s, ci-flow 768 s), and one of ae922c2 passed 5 of 5
(ci-model 5 s, ci-function 423 s, ci-flow 743 s, ci-targets 36 s, ci-early
81 s). One of ba2bde1 passed 5 of 5 in 852 s (ci-model 7 s, ci-function
457 s, ci-flow 775 s, ci-targets 39 s, ci-early 77 s), beside a detailed
route at 8 threads run at a lower priority.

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
generator's output with the 1.1 digests. `make port-timing` runs the locked
bench on the RTL of releases 1.1 and 2.0 with a port monitor and compares
every transfer (about 45 s), and `make port-timing-test` shows it failing on
a changed word.

The project's own checks of targets that `signoff` does not measure take
the design's files as arguments, and `make signoff` runs them on the final
database: `make check-targets` (outline, macros, keep-outs, pin sides, scan
flops and chains, layers), `make check-scan-shift`, `make check-reset-x`
(four-state simulation in Icarus of the synthesized netlist), `make
check-reset-traffic` (the locked bench's core resets in mid-traffic with a
monitor of the edge queue, the bank queues and the tile count), `make
check-slvt`, `make check-clocks` (skew bounds derived in doc/plan.rst), `make
check-views`, `make check-bist` (memory BIST on every macro in the final
netlist, through the register ring), `make check-ir` and `make
check-wire-gaps` (the kit's spacing rules at short edges on M1 to M3 over
the whole GDS, which the sign-off deck does not report in full). Each has a `-test`
target that shows it failing on a broken input. `make hold-classes
HOLD_DB=...` breaks the hold cells of a database down by path class, and
`make mutant-proofs` proves the two surviving lane mutants equivalent (about
3 minutes, SymbiYosys with Yices). `make ring-transfer-test` runs a directed
bench of ring updates that come while a transfer to the core is in its
handshake, once as two updates in a row and once as two updates during a
core reset, and `make ring-transfer-test-mutant` shows it failing on the
surviving config_ring mutant (about 12 s each, Verilator). `make
release-repair-test` runs the repair bench (tests/release_repair_tb.sv) on
3 and 4 lanes: a tile waiting at the barrier while new thresholds arrive,
ten back-to-back empty tiles, and a ring transfer held up by a core reset
while the ring is reset, with `ring_clk` stopped and running. `make
release-repair-test-old` runs it on the RTL of 5bef7d5, where every test
must fail (about 8 minutes each, mostly the two builds).

## Open items

- The final GDS breaks the kit's M1 spacing rules at short edges 2,577
  times (`make check-wire-gaps`: M1.S.2 202, least 18.0 nm against 25 nm;
  M1.S.6 2,375, least 19.3 nm against 20 nm), so `make signoff` stops at
  the own checks. Each involves the 18 by 22 nm M1 landing of a VIA12 that
  stands out of a pin's end; the cells and rails alone have none. The
  router's via-in-pin test, which took the count from 29,383, leaves out a
  landing's vertical extent at access points within three M1 widths of the
  cell's left or right edge, and all 45,176 landings that still stand out
  lie there. A repair needs access points chosen outside that test, and a
  new detailed route; a one-off trial that moved them into their pins after
  global route left 204 nets unconnected (runs/22-pin-access.rst). Sign-off's deck does not judge these M1 rules.
- The kit's tip rules on adjacent tracks for M4 to M7 (S.3 to S.5) are not
  measured by an own check, and sign-off's deck counts them with the rules
  that stock blocks break.
- The repaired design is not released: no `signoff run --release` was made
  of it, and release 2.0 at 3cbd1f5 keeps the three defects.
- Hold at FF is met by 2.3 ps, on a crossbar-to-bank path
  (`u_bank_xbar.req_addr[22]` to `g_bank[2].u_bank_rmw.mem_addr[6]`). The
  ECO aims for a 4 ps margin on its own extraction, but its hold repair
  changed nothing here (it read the endpoint at 2.4 ps and then reported a
  final worst of 5.4 ps), and the cause was not traced.
- The bank clock spreads are met only by the ECO's descent trim on the
  extracted wires. In the last layout bank 3 was 19.0 ps at FF before the
  descent and 15.8 ps after it (earliest arrivals), and `make check-clocks`
  on the final database measured 16.5 ps against the 20 ps bound. In the
  repair pass the first ECO's database measured 20.6 ps. A tree stage that balances to the bound unaided was not
  tried.
- Mutants: with the ring transfer and repair benches as extra benches,
  sign-off's draw in `make signoff` catches 29 of 30 and 20 of 20 in
  control logic. The survivor is the lane walk mutant at rtl/cell_lane.sv
  line 121, and the control draw set aside the one at line 235 by the
  tool's rule; `make mutant-proofs` proves both equivalent. The config_ring
  mutant at line 143 is caught by the ring transfer bench only; by the
  locked bench alone, which is what binds at a release, the draw is 93.3%
  and 100% (bars 85% and 70%).
- The core reset check (`make check-reset-traffic`) finds no access in the
  first cycle after a core reset ends: the locked bench makes none there, and
  the design holds `edge_ready` low through its clear pass.
- The lanes' registers keep their multiplexers; gates nested under the
  lanes' gated clock were not tried. The memory BIST's new gates are not in.
- The synthesized design is about 71,000 cells against the planned 50,000;
  the plan's size estimate was corrected rather than the design cut.
- Yosys's state machine recoding is turned off (`-nofsm`), because its
  one-hot code had no way out of the all-zero state (runs/06-gate-simulation.rst).
