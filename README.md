# drumlin_rast

drumlin_rast is the coverage rasterizer and dose quantizer of one stripe engine
of a multi-beam mask writer, in ASAP7 at 1.0 GHz. It takes figure edges
clipped to 64 x 64-pixel tiles, adds each pixel's exact covered area and cover
delta into a banked tile buffer of eight 256x128 SRAM macros, sweeps the
finished tile four rows at a time, quantizes every pixel to 16 dose levels
with the rounding error carried along the row, and streams the levels out as
64-bit gray words. A register ring on its own 100 MHz clock holds the dose
scale, the level thresholds and the status, and starts memory BIST.

![placed layout](runs/place.png)

The placed block (three lanes, 1.5:1 die, 55.7% utilization, from `make place`
at commit afe5a0a). The macros are blue: tile buffer bank pairs along the north
edge, the edge queue pair in the south-west corner. Bank engines (red) fill the
channels between their two macros, with the crossbar queues (orange) below
them. Edge setup is light blue, the lanes green, the sweep pink, the row
quantizers brown, the gray packer yellow and the register ring cyan. The
magenta frames are the soft blockages at the channel mouths.

## Status

The RTL, the testbench and the flow through placement are done and run in CI.
The flow has run once to a routed database and GDS, with 50 router violations
left, and sign-off has judged its timing and layout groups; DRC, LVS, the
logic checks and gate simulation have not run, so **the block is not signed
off**. Figures come from commit `afe5a0a` (placement) and from the run records
named in a row.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock | 1.0 GHz at SS with OCV, 30 ps setup uncertainty | func mode: +95 ps at SS in sign-off on the first routed database; placed +25.1 ps with ideal clocks | runs/05-first-routed-signoff.rst; `make place` | open: routing not clean |
| Hold at FF | 10 ps uncertainty | -0.28 ps on 2 scan hops in sign-off, 3,555 hold cells | runs/05-first-routed-signoff.rst | open |
| Edge input delay | 400 ps | in the SDC (sign-off's sdc check passed); no port path fails in func mode on the first routed database | runs/05-first-routed-signoff.rst | met there; open until sign-off passes |
| Gray output delay | 550 ps | in the SDC (sign-off's sdc check passed); no port path fails in func mode on the first routed database | runs/05-first-routed-signoff.rst | met there; open until sign-off passes |
| Ring delays | 4.0 ns | in the SDC (sign-off's sdc check passed); no port path fails in func mode on the first routed database | runs/05-first-routed-signoff.rst | met there; open until sign-off passes |
| Utilization | 56% | 55.7% at the floorplan, die 268.92 x 179.28 um (1.5:1) | `make floorplan`, `make check-targets` | met; fixed at RTL freeze |
| SLVT share | at most 28% of cells | 10.8% at synthesis, 5.0% after the clock tree | `make synth`, `make check-slvt` | open until the routed netlist |
| Static IR drop | 3% per rail at 1.25 x peak power | not judged: the workload failed on the final netlist (all-zero gray words) | runs/05-first-routed-signoff.rst | open |
| Scan shift | closed at 100 MHz | all eight three-lane chains shift correctly in simulation (`make check-scan-shift`); shift setup -3.5 ns on the ring chain's scan ports, whose SDC budget is against `clk` | `make check-scan-shift`; runs/05-first-routed-signoff.rst | open |
| Update throughput | 90% of LANES/2 | 1.494 updates per cycle with 3 lanes (99.6%) | `signoff --only bench` | met on RTL |
| Sweep | 1,024 cycles a tile | 1,024 cycles | `signoff --only bench` | met on RTL |
| Cells | about 50,000 planned | 92,460 synthesized, 89,364 placed | `make synth`, `make place` | planned size corrected, see runs/01-trial-synthesis.rst |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `LANES` is in `drumlin_pkg` |
| `tb/` | self-checking testbench and the project's own SRAM models |
| `model/` | bit-exact Python reference model and its self-tests |
| `tests/` | vector generator and generated test cases |
| `flow/` | Tcl flow library, SDC by mode, own checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | plan, interface and design review |
| `runs/` | run table and records |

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
It took 35 minutes with 8 threads on a machine shared with other runs (commit 52b574c).

Other targets: `make synth`, `make floorplan`, `make place`, `make scan`,
`make cts`, `make route`, `make final` (results under `build/flow/`), and the
project's own checks of targets that `signoff` does not measure:
`make check-targets` (outline, macros, keep-outs, pin sides, scan flops,
layers), `make check-chains`, `make check-scan-shift`, `make check-reset-x`
(four-state simulation in Icarus of the synthesized netlist, because Icarus 13
cannot compile the RTL's part-selects of loop-indexed packed arrays),
`make check-slvt`, `make check-clocks` and `make check-ir`; each has a
`-test` target that shows it failing on a broken input.

## Open items

- Clean detailed routing, the sign-off in full (DRC, LVS, logic checks, gate
  simulation, power and drop) and RTL freeze.
- Gate simulation fails: every run gives all-zero gray words on the
  synthesized netlist and on the final one, while the RTL passes; the cause is
  not found yet (runs/05-first-routed-signoff.rst). Power and drop wait on it.
- Clock-pin slew of 70 ps at TT on eight `mem_bist` pins (limit 60).
- The surviving mutants 0 and 106 of the mutant check write a lane register in
  every cycle; they were shown to change no output (runs/03-mutants.rst).
- The synthesized design is about 92,000 cells against the planned 50,000;
  the plan's size estimate was corrected rather than the design cut.
