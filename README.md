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
in the third closure pass, runs/11-third-closure-pass.rst). The macros are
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
doc/plan.rst (RTL freeze). The third closure pass rebuilt the block from a
clean clone with `build/` empty, every stage at commit 986e177, and ran the
full sign-off at commit a82c737, which adds only the views of that build
(runs/11-third-closure-pass.rst). The `eco` stage stopped with a router
error, so the final database came from `make signoff ECO=0`. The verdict is
**SIGNOFF OPEN (28 passed; open: slack): the block is not signed off**. One scan hop misses hold at FF
by 2.0 ps in both modes, and the project's own bound on bank 2's clock spread
is not met; both come from one early clock leaf (runs/11). The edge-input
hold misses of runs/10 are gone: the flow now reads its SDC after the wire
parasitics, as sign-off does. Each miss stands in `signoff/pending` with its
figure and cause. Figures below come from that run unless a row names
another.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock | 1.0 GHz at SS with OCV, 30 ps setup uncertainty | setup +18.6 ps at SS in func mode (TT +126.1, FF +183.5); shift mode +804.4 ps at SS | sign-off (slack) | met |
| Hold | 10 ps uncertainty, at FF too | -2.0 ps at FF on one endpoint, both modes: the scan hop `g_bank[2].u_bank_rmw.phase` to `u_bank_xbar.req_addr[14]`; SS +5.3 and TT +6.8 ps; 3,548 hold cells (scan hops 2,042, port paths 515, macro inputs 0, register to register 991) | sign-off (slack), `make hold-classes` | open |
| Edge input delay | 400 ps | constrained in both directions; setup and hold met in both modes | sign-off (sdc, slack) | met |
| Gray output delay | 550 ps | constrained in both directions; no gray port path fails in either mode | sign-off (sdc, slack) | met |
| Ring delays | 4.0 ns | constrained in both directions; no ring port path fails in either mode | sign-off (sdc, slack) | met |
| Utilization | 56% | 55.7% at the floorplan (cells and macros over the core), 54.49% in the final database less placement buffers; die 268.92 x 179.28 um, 48,212 um2 | `make check-targets` | met; outline fixed |
| SLVT share | at most 28% of cells | 5.03% of 97,580 standard cells | `make check-slvt` | met |
| Static IR drop | 3% per rail at 1.25 x peak power | VDD 1.58%, VSS 1.69% at 108.4 mW (limit 2.4%), so 1.97% and 2.11% at 1.25 times; 69.5 mW of it is macro power, of which 41 mW are the specification's estimates and the rest comes from the SRAM models; 39.0 mW in standard cells | sign-off (ir), `make check-ir` | met |
| Clock-pin slew | 60 ps at TT | 25.3 ps worst at TT; port register skew within its limit at every corner | sign-off (clocks) | met |
| Signal slew | Liberty's 320 ps | no pin over at any corner; worst 293 ps at FF (291 at SS) | sign-off (electrical) | met |
| Scan shift | closed at 100 MHz | shift setup met (+804.4 ps at SS); hold as in func; the shift simulation passes through all eight chains (14,618 flops) | sign-off, `make check-scan-shift` | open (hold) |
| Update throughput | 90% of LANES/2 | 1.494 updates per cycle with 3 lanes (99.6%) | sign-off (goals) | met |
| Sweep | 1,024 cycles a tile | 1,024 cycles | sign-off (goals) | met |
| Memory BIST | passes on every macro in a netlist simulation | all ten macros pass March C-, started and read through the register ring, on the final netlist in Icarus (402 s); a macro model with a stuck bit is flagged alone (sign-off fault `bist_stuck_bit`) | `make check-bist`, sign-off (gatesim, faults) | met |
| Clock skew (own bounds, doc/plan.rst) | banks and ring 20 ps at FF, error registers 5 ps at SS, whole clock 100 ps | banks 13.5, 16.3, 32.0 and 19.9 ps at FF, ring 13.7 ps; error registers 1.1 to 2.9 ps at SS; whole clock 91.3 ps at SS | `make check-clocks` | open (bank 2) |
| Cells | about 50,000 planned | 91,970 synthesized, 97,580 standard cells routed | `make synth`, `make check-slvt` | planned size corrected, see runs/01-trial-synthesis.rst |

## Release 1.0

Release 1.0 has not been made. It needs a sign-off run with nothing open,
followed by `signoff run signoff/drumlin_rast.toml --release`; the hold miss
at FF, the `eco` stage's router and the bank 2 clock spread stand in the
way.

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
read_slang, Verilator, Icarus Verilog, KLayout and Python 3. Only SIGNOFF PASS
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

CI passed in 1,690 s (28.2 minutes) at the last landing before this pass,
and in 1,499 s (25.0 minutes) on a clean clone of commit 40139dd.
In the clean clone of this pass, synthesis took 4 minutes, the floorplan 3
and timing-driven global placement 17, which CI runs in the same way. It
misses the 20-minute aim; the commits of this pass change stages after global
placement, documents, views and the open items, which CI runs only through
`--only` and the early check.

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
hold-classes` breaks the hold cells of a database down by path class.

## Open items

- Hold at FF: one scan hop misses by 2.0 ps in both modes, from bank 2's
  phase register, on a leaf of its own that the tree stage placed by the
  placement estimate and that comes out about 15 ps early on routed wires,
  to `u_bank_xbar.req_addr[14]` on a far leaf. Global route left the hop at
  its 12 ps margin; routing took 14 ps (13 ps from the same hop in runs/10).
  The flow's extraction and sign-off now agree on it to 0.1 ps.
- The `eco` stage repairs that miss (two hold buffers), but its detailed
  route passes over the whole die at about 20 minutes an iteration and
  stopped in its third iteration with `DRT-1231` (no access point on a
  neighbouring flop's scan-enable pin), so the sign-off database came from
  `make signoff ECO=0` (runs/11). A router pass limited to the changed nets,
  or a hold margin before routing that leaves the stage nothing to do, is
  the next step.
- `make check-clocks`: bank 2 spreads 32.0 ps at FF against the derived
  20 ps (doc/plan.rst, Clocks). Its phase register's own leaf comes out
  15 ps before the bank's median; the other registers span 20.4 ps, with a
  cluster of its gated tree last. Three attempts: the derived bound with the
  chains kept gate by gate (runs/09), registers moved off upper nets and far
  leaves (runs/10, banks 1 and 3 now pass), and late leaves moved up the tree
  (tried and dropped, runs/10). The other bounds pass.
- CI passed in 1,499 s (25.0 minutes) on a clean clone of commit 40139dd,
  against the aim of 20; timing-driven global placement takes about 17 minutes of it in a
  clean clone (runs/11).
- `scan_en` and `test_mode` are held constant in both modes, so no mode times
  the switch between shift and capture.
- Two mutants survive the mutant check (0 and 105 in runs/09, 0 and 106 in
  runs/03), both in a lane's walk logic. Mutant 105 of runs/09 names the
  same change as 106 of runs/03 (rtl/cell_lane.sv line 235, `walk_a` stuck
  at 1 in the logic of `piece_yl0`); runs/03-mutants.rst shows both to
  change no output, by k-induction whose proof files were not kept.
- The synthesized design is about 92,000 cells against the planned 50,000;
  the plan's size estimate was corrected rather than the design cut.
- Yosys's state machine recoding is turned off (`-nofsm`), because its
  one-hot code had no way out of the all-zero state (runs/06-gate-simulation.rst).

