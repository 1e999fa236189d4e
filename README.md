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

The routed block (three lanes, die 268.92 x 179.28 um, from `make final
ECO=0` at commit 8e7e30b). The macros are blue: tile buffer bank pairs
along the north edge, the edge queue pair in the south-west corner. Bank
engines (red) fill the channels between their two macros, with the crossbar
queues (orange) below them. Edge setup is light blue, the lanes green, the
sweep pink, the row quantizers brown, the gray packer yellow, the register
ring cyan and the queue logic purple. Grey cells carry no unit in their
names: synthesized gates, whose names flattening lost, and the buffers that
the flow added. The magenta frames are the soft blockages at the channel
mouths.

## Status

The RTL is frozen at commit 471aaf3. The block has been built from RTL to
GDS and judged by a full sign-off run, which ended in **SIGNOFF FAIL: the
block is not signed off**. 23 checks passed, among them DRC, LVS, routing,
equivalence, gate simulation, power, coverage and mutants, and five failed:
hold at FF by 2.9 ps, slew on 14 signal pins and 13 clock pins, the
register-by-register comparison with the RTL, and static IR drop. The bump
feed model was refined after that run (points along each strap under a pad),
and an IR run with it on the same database passed VDD and left VSS open.
Each miss stands in `signoff/pending` with its figure and cause, as do the
project's own checks that fail (`ir_margin`, `clock_skew`). Figures come from commit
8e7e30b (`make final ECO=0`, then `signoff run
signoff/drumlin_rast.toml --record`, runs/07-second-back-end-pass.rst)
unless a row names another run.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock | 1.0 GHz at SS with OCV, 30 ps setup uncertainty | setup +15.6 ps at SS in func mode, met at TT and FF | sign-off, runs/07 | met |
| Hold | 10 ps uncertainty, at FF too | -2.9 ps at FF on 6 scan-in endpoints (TNS -6.5 ps), both modes; 3,920 hold cells | sign-off, runs/07 | open |
| Edge input delay | 400 ps | constrained in both directions; no port path fails in either mode | sign-off (sdc, slack) | met |
| Gray output delay | 550 ps | constrained in both directions; no port path fails in either mode | sign-off (sdc, slack) | met |
| Ring delays | 4.0 ns | constrained in both directions; no port path fails in either mode | sign-off (sdc, slack) | met |
| Utilization | 56% | 55.7%, cells and macros over the core; die 268.92 x 179.28 um (1.5:1), 48,212 um2 | `make floorplan`, `make check-targets` | met; outline fixed at RTL freeze |
| SLVT share | at most 28% of cells | 4.67% of 98,749 standard cells in the final database | `make check-slvt` | met |
| Static IR drop | 3% per rail at 1.25 x peak power | with feed points along the 16 um of each strap under a pad: VDD 2.35%, VSS 3.63% at 108.5 mW (limit 2.4%), so 2.94% and 4.53% at 1.25 times; with one point a strap, as in the full run: 4.37% and 6.64%. Macro power is an estimate | sign-off (ir), `make check-ir`, runs/07 | open (VSS) |
| Scan shift | closed at 100 MHz | shift setup met; hold -2.9 ps at FF as in func; the shift simulation passes through all eight chains of the final database (14,618 flops) | sign-off, `make check-scan-shift` | open (hold) |
| Update throughput | 90% of LANES/2 | 1.494 updates per cycle with 3 lanes (99.6%) | sign-off (goals) | met |
| Sweep | 1,024 cycles a tile | 1,024 cycles | sign-off (goals) | met |
| Memory BIST | passes on every macro in a netlist simulation | `test=bist` passes on the synthesized and the final netlist from four starts | sign-off (gatesim) | met |
| Cells | about 50,000 planned | 92,581 synthesized, 98,749 standard cells routed | `make synth`, `make check-slvt` | planned size corrected, see runs/01-trial-synthesis.rst |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `LANES` is in `drumlin_pkg` |
| `tb/` | self-checking testbench and the project's own SRAM models |
| `model/` | bit-exact Python reference model and its self-tests |
| `tests/` | vector generator and generated test cases |
| `flow/` | Tcl flow library, SDC by mode, own checks |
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

This runs `make ci`: the model's self-tests, `signoff run
signoff/drumlin_rast.toml --only lock,design,bench,mutants,coverage`, the flow through
placement with its own failure checks, `signoff run --early` on the placed
database, and the floorplan and scan target checks with their failure tests.
It passed in 36 minutes with 8 threads in a clean clone at commit 780a7b4
(and in 35.5 minutes at f6a8b90, beside a detailed-routing run); the commits
after 780a7b4 change documents, the reasons in `signoff/pending` and
`flow/views.tcl`, which CI does not run.

## Other targets

`make synth`, `floorplan`, `place`, `scan`, `cts`, `route`, `eco` and `final`
build each stage under `build/flow/`; `make final ECO=0` skips the timing ECO
on the routed database. `make views` writes the hand-off views (GDS, abstract
LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC). Its script ran once
on the final database of runs/07, a session a corner, and the models differ
by corner as they must (clock to `gray_valid` 397 ps at FF, 678 ps at SS). `make signoff` rebuilds
to GDS, runs `signoff run signoff/drumlin_rast.toml --record` and the
project's own checks of targets that `signoff` does not measure:
`make check-targets` (outline, macros, keep-outs, pin sides, scan flops,
layers), `make check-chains`, `make check-scan-shift`, `make check-reset-x`
(four-state simulation in Icarus of the synthesized netlist, because Icarus 13
cannot compile the RTL's part-selects of loop-indexed packed arrays),
`make check-slvt`, `make check-clocks` and `make check-ir`. Each has a `-test`
target that shows it failing on a broken input.

## Open items

- Hold at FF (-2.9 ps): the `eco` stage, which `make final` runs by
  default, inserted 57 hold buffers and its repair reported the misses closed,
  but its incremental detailed route visited the whole design at about 17
  minutes an iteration and was stopped, so the database judged by sign-off skipped it.
  The ECO needs routing limited to the changed nets, or global route needs
  more hold margin.
- Signal slew: the `test_mode` inverter drives 10 loads across the die at
  481 ps (limit 320), because the flow's repair skips nets under case
  analysis.
- Clock-pin slew of 73.5 ps at TT on 13 BIST pins (limit 60): the leaf split
  in `flow/cts.tcl` needs a shorter reach or a check after global route.
- The comparison with the RTL (`rtl`) fails on 179 registers fed by unpacked
  register arrays, whose names in the netlist do not match the RTL's.
- Static IR drop on VSS, 3.63% against 2.4% at the measured power: no bump
  row covers the bank row, because pads at y = 175 um would overhang the die;
  the grid is expected to need more metal on M8 and M9, or feeds from those
  pads.
- `make check-clocks` fails its own 30 ps bound on register skew within a
  bank (45.3 ps at SS) and within the ring (41.4 ps).
- The surviving mutants 0 and 106 of the mutant check write a lane register in
  every cycle; they were shown to change no output (runs/03-mutants.rst).
- The synthesized design is about 92,000 cells against the planned 50,000;
  the plan's size estimate was corrected rather than the design cut.
- Yosys's state machine recoding is turned off (`-nofsm`), because its
  one-hot code had no way out of the all-zero state (runs/06-gate-simulation.rst).
