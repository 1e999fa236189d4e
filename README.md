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

The routed block of release 1.1 (three lanes, die 268.92 x 179.28 um,
FIGURE_RUN). The macros are blue: tile buffer bank pairs along the north
edge, the edge queue pair in the south-west corner. Bank engines (red) fill
the channels between their two macros, with the crossbar queues (orange)
below them. Edge setup is light blue, the lanes green, the sweep pink, the
row quantizers brown, the gray packer yellow, the register ring cyan and the
queue logic purple. Grey cells carry no unit in their names: synthesized
gates, whose names flattening lost, and the buffers that the flow added. The
magenta frames are the soft blockages at the channel mouths.

## Status

STATUS_TEXT

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
TABLE_ROWS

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
| 1.1.1 | RELEASE_COMMIT | release 1.1 in the engineering-change form: release 1.0 in the tree and the change in `eco/` (runs/14-release-1.1.1.rst) | `make signoff` |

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

CI_TEXT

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

OPEN_ITEMS
