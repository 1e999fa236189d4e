# drumlin_rast

drumlin_rast is the coverage rasterizer and dose quantizer of one stripe engine
of a multi-beam mask writer, in ASAP7 at 1.0 GHz. It takes figure edges
clipped to 64 x 64-pixel tiles, adds each pixel's exact covered area and cover
delta into a banked tile buffer of eight 256x128 SRAM macros, sweeps the
finished tile four rows at a time, quantizes every pixel to 16 dose levels
with the rounding error carried along the row, and streams the levels out as
64-bit gray words. A register ring on its own 100 MHz clock holds the dose
scale, the level thresholds and the status, and starts memory BIST.

![routed layout](runs/final.png)

The routed block (three lanes, die 268.92 x 179.28 um, from `make signoff`
in the fourth closure pass, runs/12-fourth-closure-pass.rst). The macros are
blue: tile buffer bank pairs along the north edge, the edge queue pair in the
south-west corner. Bank engines (red) fill the channels between their two
macros, with the crossbar queues (orange) below them. Edge setup is light
blue, the lanes green, the sweep pink, the row quantizers brown, the gray
packer yellow, the register ring cyan and the queue logic purple. Grey cells
carry no unit in their names: synthesized gates, whose names flattening lost,
and the buffers that the flow added. The magenta frames are the soft
blockages at the channel mouths.

## Status

The RTL is frozen at commit 471aaf3, with one change since, named in
doc/plan.rst (RTL freeze). The fourth closure pass rebuilt the block from a
clean clone with `build/` empty, every stage with the flow files of commit
32f6db8, and ran the full sign-off at commit e43bd4a, which adds only the
views of that build and the open items
(runs/12-fourth-closure-pass.rst). The verdict is **SIGNOFF PASS (30 passed;
not applicable: frozen, antenna, levels, record): the block is signed off.**
Hold now meets at FF with 6.3 ps to spare. Global route holds the paths
launched from the tree's own leaves to a 40 ps margin, because their
estimates erred by up to 38 ps. The `eco` stage found nothing to repair.
Two items stay open. The project's own bound on bank 2's clock spread
(`make check-clocks`) is still missed, and the `eco` stage's router has not
been shown to converge on a repair. Both are in `signoff/pending` or below
with their figures and causes. Release 1.0 (commit 00b1c30) passed `signoff
run --release` on the same build. Figures below come from that run unless a
row names another.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock | 1.0 GHz at SS with OCV, 30 ps setup uncertainty | setup +19.4 ps at SS in func mode (TT +130.3, FF +186.9); shift mode +804.1 ps at SS | sign-off (slack) | met |
| Hold | 10 ps uncertainty, at FF too | +6.3 ps at FF in both modes (SS +13.8, TT +11.1); 3,613 hold cells (scan hops 2,078, port paths 515, macro inputs 0, register to register 1,020) | sign-off (slack), `make hold-classes` | met |
| Edge input delay | 400 ps | constrained in both directions; setup and hold met in both modes | sign-off (sdc, slack) | met |
| Gray output delay | 550 ps | constrained in both directions; no gray port path fails in either mode | sign-off (sdc, slack) | met |
| Ring delays | 4.0 ns | constrained in both directions; no ring port path fails in either mode | sign-off (sdc, slack) | met |
| Utilization | 56% | 55.7% at the floorplan (cells and macros over the core), 54.50% in the final database less placement buffers; die 268.92 x 179.28 um, 48,212 um2 | `make check-targets` | met; outline fixed |
| SLVT share | at most 28% of cells | 5.02% of 97,645 standard cells | `make check-slvt` | met |
| Static IR drop | 3% per rail at 1.25 x peak power | VDD 1.55%, VSS 1.69% at 108.4 mW (limit 2.4%), so 1.94% and 2.11% at 1.25 times; 69.5 mW of it is macro power, of which 41 mW are the specification's estimates and the rest comes from the SRAM models; 39.0 mW in standard cells | sign-off (ir), `make check-ir` | met |
| Clock-pin slew | 60 ps at TT | 25.0 ps worst at TT; port register skew within its limit at every corner (38.9 ps at SS against 50) | sign-off (clocks) | met |
| Signal slew | Liberty's 320 ps | no pin over at any corner; worst 305 ps at FF (299 at SS) | sign-off (electrical) | met |
| Scan shift | closed at 100 MHz | shift setup met (+804.1 ps at SS), hold met (+6.3 ps at FF); the shift simulation passes through all eight chains (14,618 flops) | sign-off, `make check-scan-shift` | met |
| Update throughput | 90% of LANES/2 | 1.494 updates per cycle with 3 lanes (99.6%) | sign-off (goals) | met |
| Sweep | 1,024 cycles a tile | 1,024 cycles | sign-off (goals) | met |
| Memory BIST | passes on every macro in a netlist simulation | all ten macros pass March C-, started and read through the register ring, on the final netlist in Icarus (341 s); a macro model with a stuck bit is flagged alone (sign-off fault `bist_stuck_bit`) | `make check-bist`, sign-off (gatesim, faults) | met |
| Clock skew (own bounds, doc/plan.rst) | banks and ring 20 ps at FF, error registers 5 ps at SS, whole clock 100 ps | banks 13.9, 16.3, 31.4 and 19.6 ps at FF, ring 14.3 ps; error registers 1.0 to 2.9 ps at SS; whole clock 90.9 ps at SS | `make check-clocks` | open (bank 2) |
| Cells | about 50,000 planned | 91,970 synthesized, 97,645 standard cells routed | `make synth`, `make check-slvt` | planned size corrected, see runs/01-trial-synthesis.rst |

## Release 1.0

Release 1.0 is commit 00b1c30. It holds the signed-off block of the fourth
closure pass: the RTL, the flow that rebuilds it (`make signoff`), the
sign-off configuration, the committed views (abstract LEF and Liberty at SS,
TT and FF, from `make views`), the integration notes (doc/integration.rst)
and the run records. On the clean clone's build, `signoff run
signoff/drumlin_rast.toml --release` at 00b1c30 gave:

```
SIGNOFF PASS drumlin_rast: 31 passed; not applicable: frozen, antenna, levels
```

It planted all six faults (the two release faults too) and each was caught,
and the recorded figures matched runs/signoff.csv (runs/12). The commit
after the record run changes only the chain fault's build script, which the
first release run showed to fail on bracketed flop names. Release 1.0 is
signed off by the sign-off command. The project's own bound on bank 2's
clock spread and the `eco` router's convergence stay open, as listed below.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `LANES` is in `drumlin_pkg` |
| `tb/` | self-checking testbench and the project's own SRAM models |
| `model/` | bit-exact Python reference model and its self-tests |
| `tests/` | vector generator and generated test cases |
| `flow/` | Tcl flow library, SDC by mode, own checks |
| `views/` | abstract LEF and Liberty models written by `make views` |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | plan, interface, integration notes and design review |
| `runs/` | run table, run records and the sign-off figures (`signoff.csv`) |

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and Python 3, and
SymbiYosys with Yices for `make mutant-proofs`. Only SIGNOFF PASS
from `signoff` counts as signed off.

## Test command

```
bash .ci/run
```

This runs `make ci`. The model's self-tests and `signoff run
signoff/drumlin_rast.toml --only lock,design,bench,mutants,coverage` (6 jobs)
run beside the flow (8 threads), which goes through synthesis, floorplan and
global placement (`make global_place`) and then runs its own failure checks
(`make check-tests`). The flow stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply.
When both are done, `signoff run --early` and the floorplan and scan target
checks with their failure tests (`make check-targets` and `make
check-targets-tests`) run side by side on the globally placed database,
`build/flow/place/global.odb`. Each step writes its log to `build/ci/`, and
the log of a failed step is printed before the summary line.

CI passed in 1,409 s (23.5 minutes) at the last landing before this pass,
and in 1,499 s (25.0 minutes) on a clean clone of commit 40139dd. In the
clean clone of this pass, synthesis took 4 minutes, the floorplan 2 and
timing-driven global placement 17, which CI runs in the same way. It misses
the 20-minute aim; the commits of this pass change stages after global
placement, the proofs, documents, views and the open items, which CI runs
only through `--only` and the early check.

## Other targets

`make synth`, `floorplan`, `global_place`, `place`, `scan`, `cts`, `route`,
`eco` and `final` build each stage under `build/flow/`. The `eco` stage
measures the routed database on its extracted wires and passes it unchanged
when it meets setup, hold, slew and capacitance at both corners; otherwise
it repairs and routes again. `make final ECO=0` skips it. `make views` writes the
hand-off views from the final database (GDS, abstract LEF, Liberty at SS, TT
and FF, netlist, SPEF and the SDC of each mode); the LEF and Liberty files are
committed under `views/`, and sign-off checks that they equal a fresh build.
`make signoff` rebuilds to GDS and the views, runs `signoff run
signoff/drumlin_rast.toml --record` and, beside it, the project's own checks
of targets that `signoff` does not measure: `make check-targets` (outline,
macros, keep-outs, pin sides, scan flops, layers), `make check-scan-shift`,
`make check-reset-x` (four-state simulation in Icarus of the synthesized
netlist), `make check-slvt`, `make check-clocks` (skew bounds derived in
doc/plan.rst), `make check-views`, `make check-bist` (memory BIST on every
macro in the final netlist, through the register ring) and `make check-ir`.
Each has a `-test` target that shows it failing on a broken input, and most
are also planted as faults in the sign-off configuration. `make
hold-classes` breaks the hold cells of a database down by path class, and
`make mutant-proofs` proves the two surviving mutants equivalent (about
3 minutes, SymbiYosys with Yices).

## Open items

- `make check-clocks`: bank 2 spreads 31.4 ps at FF against the derived
  20 ps (doc/plan.rst, Clocks). Its earliest register is its phase register,
  on a leaf of its own fed from the long upper tree net
  `clknet_3_6_0_clk_regs`, whose estimates put it 11 to 22 ps later than the
  extracted wires do (runs/11); its latest is `read_cover[54]` of its gated
  tree. Three attempts: the derived bound with the chains kept gate by gate
  (runs/09), registers moved off upper nets and far leaves (runs/10, banks 1
  and 3 now pass), and late leaves moved up the tree (tried and dropped,
  runs/10). The other bounds pass. Sign-off's own clock checks pass.
- The `eco` stage had nothing to repair in the signed-off build, so its
  router did not run there. On the third pass's routed database, with two
  hold buffers to route, the router now leaves 2 violations after its first
  iteration (92 before the tree's non-default rules were taken off for the
  eco route), but the trial was stopped in its second iteration, so
  convergence on a repair is not shown (runs/12). Each iteration still
  passes over the whole die (13 to 20 minutes, up to 38 GB).
- CI passed in 1,409 s (23.5 minutes) at the last landing before this pass,
  against the aim of 20; timing-driven global placement takes about 17
  minutes of it in a clean clone (runs/12).
- `scan_en` and `test_mode` are held constant in both modes, so no mode times
  the switch between shift and capture.
- Two mutants survive the mutant check (0 and 105), both in a lane's walk
  logic: a register under `if (walk_a)` written in every cycle
  (rtl/cell_lane.sv lines 121 and 235, `acc_y_next_q` and `piece_yl0`).
  `make mutant-proofs` proves both equivalent to the RTL by k-induction, with
  every input free after the reset cycle, and fails unless a control mutant
  that does change an output fails (runs/12). The induction rests on register
  equalities and two tree lemmas written for the present RTL, each proven as
  an assertion; an RTL change can need them rewritten.
- The synthesized design is about 92,000 cells against the planned 50,000;
  the plan's size estimate was corrected rather than the design cut.
- Yosys's state machine recoding is turned off (`-nofsm`), because its
  one-hot code had no way out of the all-zero state (runs/06-gate-simulation.rst).

