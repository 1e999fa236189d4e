#!/usr/bin/env python3
"""Bench runs against mutants of the release 1.1 coverage wrap lines, in the patched copy of the tree."""

import argparse
import json
import os
import shutil
import signal
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
DESIGN = REPOSITORY / "eco" / "design.json"
SIGNOFF_CONFIG = REPOSITORY / "signoff" / "drumlin_rast_wrap.toml"
MAX_JOBS = 4
BUILD_TIMEOUT = 900

QUANTIZER = "row_quantizer.sv"
TOP = "drumlin_rast.sv"
RING = "config_ring.sv"

OUT_OF_RANGE = "assign out_of_range = coverage[15] & (~&coverage[14:12] | ~|coverage[11:0]);"
STROBE = "assign coverage_wrapped = px_valid & out_of_range;"
CLAMP = "coverage_clamped = out_of_range ? 13'd4096 : 13'd0;"
ROW_OR = "assign coverage_wrapped = |row_wrapped;"
STICKY = "wrapped_flag <= wrapped_flag | coverage_wrapped;"
LIVE = "assign status_live = {wrapped_flag, tile_count,"
CAPTURE = "status_shadow[29:4], status_shadow[30], status_shadow[3:0]"

# (name, file in rtl/, text, replacement)
MUTANTS = [
    # out-of-range compare
    ("oor_no_low", QUANTIZER, OUT_OF_RANGE, "assign out_of_range = coverage[15] & (~&coverage[14:12]);"),
    ("oor_no_high", QUANTIZER, OUT_OF_RANGE, "assign out_of_range = coverage[15] & (~|coverage[11:0]);"),
    ("oor_no_sign", QUANTIZER, OUT_OF_RANGE, "assign out_of_range = (~&coverage[14:12] | ~|coverage[11:0]);"),
    ("oor_and", QUANTIZER, OUT_OF_RANGE, "assign out_of_range = coverage[15] & (~&coverage[14:12] & ~|coverage[11:0]);"),

    # wrap strobe
    ("strobe_no_valid", QUANTIZER, STROBE, "assign coverage_wrapped = out_of_range;"),
    ("strobe_zero", QUANTIZER, STROBE, "assign coverage_wrapped = 1'b0;"),

    # clamp select
    ("clamp_as_10", QUANTIZER, CLAMP, "coverage_clamped = 13'd0;"),
    ("clamp_inverted", QUANTIZER, CLAMP, "coverage_clamped = out_of_range ? 13'd0 : 13'd4096;"),
    ("clamp_always_full", QUANTIZER, CLAMP, "coverage_clamped = 13'd4096;"),

    # row strobes into the OR
    ("top_row0", TOP, ROW_OR, "assign coverage_wrapped = |row_wrapped[3:1];"),
    ("top_row1", TOP, ROW_OR, "assign coverage_wrapped = row_wrapped[0] | row_wrapped[2] | row_wrapped[3];"),
    ("top_row2", TOP, ROW_OR, "assign coverage_wrapped = row_wrapped[0] | row_wrapped[1] | row_wrapped[3];"),
    ("top_row3", TOP, ROW_OR, "assign coverage_wrapped = |row_wrapped[2:0];"),

    # sticky flag
    ("flag_no_reset", RING, "      wrapped_flag <= 1'b0;\n", ""),
    ("flag_not_sticky", RING, STICKY, "wrapped_flag <= coverage_wrapped;"),
    ("flag_stuck", RING, STICKY, "wrapped_flag <= wrapped_flag;"),

    # status word, shadow and capture
    ("live_bit", RING, LIVE, "assign status_live = {1'b0, tile_count,"),
    ("data_bit", RING, "status_data <= status_live;", "status_data <= {1'b0, status_live[29:0]};"),
    ("shadow_bit", RING, "status_shadow <= status_data;", "status_shadow <= {1'b0, status_data[29:0]};"),
    ("shadow_reset", RING, "status_shadow <= 31'd0;", "status_shadow <= {1'b1, 30'd0};"),
    ("capture_bit", RING, CAPTURE, "status_shadow[29:4], 1'b0, status_shadow[3:0]"),
    ("capture_swap", RING, CAPTURE, "status_shadow[29:4], status_shadow[3], status_shadow[30], status_shadow[2:0]"),
]

# The shadow's reset value is read only by +test=resets, which captures after a
# ring reset while rst_n holds the core.
RUNS = ["+test=directed", "+test=resets"]

# A listed miss must survive, and the check fails once the bench kills it, so
# that its row is removed. The reason says what the bench does not reach.
LISTED_MISSES = {}

# Same cell function as the model that signoff writes from the kit's Liberty
CLOCK_GATE_MODEL = """\
module ICGx2_ASAP7_75t_L (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic state;
  always_latch if (!CLK) state = ENA | SE;
  assign GCLK = CLK & state;
endmodule
"""


def fail(message):
    sys.exit(f"wrap_mutants.py: {message}")


def mutate(source, name, text, replacement):
    count = source.count(text)
    if count != 1:
        fail(f"{name}: {text.strip()!r} found {count} times, expected exactly once")
    return source.replace(text, replacement)


def models(macro_models):
    lines = []
    for path in macro_models:
        lines += ["`default_nettype wire", "`timescale 1ns/1ps", f'`include "{REPOSITORY / path}"']
    lines += ["`default_nettype wire", "`timescale 1ns/1ps", CLOCK_GATE_MODEL]
    return "\n".join(lines)


def settings(tree):
    design = json.loads(DESIGN.read_text())
    bench = design["bench"]
    if design.get("defines") or bench.get("defines"):
        fail("design.json has defines, which this check does not pass to Verilator")

    config = tomllib.loads(SIGNOFF_CONFIG.read_text())
    macro_models = {macro["name"]: macro["model"] for macro in config.get("macro", [])}
    missing = [name for name in design["macros"] if name not in macro_models]
    if missing:
        fail(f"no [[macro]] model in {SIGNOFF_CONFIG.name} for {', '.join(missing)}")

    for tool in ("verilator", "make", "prlimit"):
        if not shutil.which(tool):
            fail(f"{tool} not found")

    rtl_prefix = str((tree / "rtl").relative_to(REPOSITORY))
    outside = [path for path in design["files"] if not path.startswith(rtl_prefix + "/")]
    if outside:
        fail(f"{DESIGN.name} names RTL outside {rtl_prefix}: {', '.join(outside)}")

    return {
        "rtl_prefix": rtl_prefix,
        "files": design["files"],
        "inc": design["inc"] + bench["inc"],
        "bench_top": bench["top"],
        "bench_files": bench["files"],
        "timescale": bench.get("timescale", "1ns/1ps"),
        "period": f"{design['clocks'][0]['period_ns']:g}",
        "run_timeout": 10 * bench["seconds"],
        "models": [path for name in design["macros"] for path in macro_models[name]],
    }


def command(arguments, log, cwd, timeout):
    """Exit code of one command, or None when it ran out of time."""
    with open(log, "w") as output:
        output.write(" ".join(str(word) for word in arguments) + "\n")
        output.flush()
        process = subprocess.Popen([str(word) for word in arguments], cwd=cwd, stdout=output,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            return None


def build(folder, setup, make_jobs):
    """None when the bench is built, else the reason."""
    rtl = folder / "rtl"
    (folder / "models.sv").write_text(models(setup["models"]))
    prefix = setup["rtl_prefix"]

    def place(path):
        return rtl / Path(path).relative_to(prefix) if path.startswith(prefix + "/") else REPOSITORY / path

    includes = []
    for path in setup["bench_files"]:
        includes.append(REPOSITORY / Path(path).parent)
    for path in setup["files"]:
        includes.append(place(path).parent)
    includes += [place(path) for path in setup["inc"]] + [REPOSITORY]
    includes = list(dict.fromkeys(includes))

    verilate = [
        "verilator", "--timing", "--timescale", setup["timescale"],
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
        "-DFUNCTIONAL", "-DUNIT_DELAY=", "--Mdir", folder / "obj", "--cc", "--main", "--exe",
        "--prefix", "Vbench", "--top-module", setup["bench_top"], "-o", "bench",
        "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "4", "--output-split-cfuncs", "1000",
        *[f"-I{path}" for path in includes], folder / "models.sv",
        *[place(path) for path in setup["files"]], *[REPOSITORY / path for path in setup["bench_files"]],
    ]
    code = command(verilate, folder / "verilate.log", REPOSITORY, BUILD_TIMEOUT)
    if code != 0:
        return "verilator " + ("timed out" if code is None else f"exit {code}")

    compile_bench = ["make", "-s", "-C", folder / "obj", "-f", "Vbench.mk", "-j", make_jobs,
                     "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]
    code = command(compile_bench, folder / "compile.log", folder, BUILD_TIMEOUT)
    if code != 0:
        return "compile " + ("timed out" if code is None else f"exit {code}")
    return None


def judge(code, log):
    """None when the run passes as signoff reads it, else why not."""
    lines = log.read_text(errors="replace").splitlines()[1:]
    errors = [line for line in lines if line.startswith("ERROR at")] or [line for line in lines if line.startswith("ERROR")]
    detail = f": {errors[0]}" if errors else ""
    if code is None:
        return "timeout" + detail
    if code < 0:
        return f"signal {-code}" + detail
    if any("BENCH FAIL" in line for line in lines):
        return "BENCH FAIL" + detail
    for line in lines:
        if "%Error" in line or "%Fatal" in line or "Assertion failed" in line:
            return line.strip()
    if code != 0:
        return f"exit {code}" + detail

    # Verilator's own report follows the bench's last line
    printed = [line.strip() for line in lines if line.strip() and not line.startswith("- ")]
    if not printed or printed[-1] != "BENCH PASS":
        return f"last line {printed[-1]!r}" if printed else "no output"
    return None


def run(folder, setup, plusargs):
    """Name of the first run that fails and why, or None when all pass."""
    for entry in plusargs:
        label = entry.lstrip("+").replace(" +", ",")
        log = folder / f"run.{label}.log"
        arguments = ["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000", folder / "obj" / "bench",
                     "+verilator+seed+1", *entry.split(), f"+period_ns={setup['period']}"]
        reason = judge(command(arguments, log, REPOSITORY, setup["run_timeout"]), log)
        if reason:
            return label, reason
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", type=Path, required=True, help="the patched copy of the tree (make wrap-copy)")
    parser.add_argument("--out", type=Path, default=REPOSITORY / "build" / "formal")
    parser.add_argument("--run", dest="runs", action="append",
                        help=f"plusargs of one bench run, as in design.json (default {' and '.join(RUNS)})")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    arguments = parser.parse_args()
    runs = arguments.runs or RUNS
    if not 1 <= arguments.jobs <= MAX_JOBS:
        fail(f"--jobs must be from 1 to {MAX_JOBS}")

    start = time.monotonic()
    tree = Path(os.path.abspath(arguments.tree))
    if not (tree / "patched").exists():
        fail(f"{tree} is not a patched copy; make wrap-copy writes it")
    setup = settings(tree)
    work = arguments.out.resolve() / "wrap_mutants"
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # Every mutant starts from the control's copy, so that an edit of rtl/
    # during the check cannot reach some mutants and not others.
    control = work / "control"
    control.mkdir()
    shutil.copytree(tree / "rtl", control / "rtl")

    names = [name for name, _, _, _ in MUTANTS]
    if len(set(names)) != len(names):
        fail("two mutants share a name")
    unknown = [name for name in LISTED_MISSES if name not in names]
    if unknown:
        fail(f"listed miss {', '.join(unknown)} is not a mutant")
    for name, file, text, replacement in MUTANTS:
        folder = work / name
        shutil.copytree(control / "rtl", folder / "rtl")
        path = folder / "rtl" / file
        path.write_text(mutate(path.read_text(), name, text, replacement))

    # control
    problem = build(control, setup, MAX_JOBS)
    failed = run(control, setup, runs) if problem is None else ("build", problem)
    if failed:
        print(f"{'control':<18} FAILED {failed[0]}: {failed[1]}")
        print(f"wrap mutants: control failed, no mutant run, {time.monotonic() - start:.0f} s")
        sys.exit(1)
    print(f"{'control':<18} passed {', '.join(entry.lstrip('+') for entry in runs)}", flush=True)

    # mutants
    make_jobs = max(1, MAX_JOBS // arguments.jobs)

    def check(mutant):
        name, file, _, _ = mutant
        folder = work / name
        problem = build(folder, setup, make_jobs)
        if problem:
            return name, file, "not run", f"build: {problem}"
        failed = run(folder, setup, runs)
        if name in LISTED_MISSES:
            if failed:
                return name, file, "stale", f"killed by {failed[0]}, so its listed miss must be removed"
            return name, file, "listed", f"survived as a listed miss: {LISTED_MISSES[name]}"
        if failed:
            return name, file, "killed", f"{failed[0]} {failed[1]}"
        return name, file, "survived", "every run passes"

    counts = dict.fromkeys(("killed", "survived", "listed", "stale", "not run"), 0)
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for name, file, verdict, detail in pool.map(check, MUTANTS):
            counts[verdict] += 1
            print(f"{name:<18} {file:<17} {verdict:<8} {detail}", flush=True)

    print(f"wrap mutants: {counts['killed']} killed, {counts['survived']} survived, {counts['listed']} listed misses, "
          f"{counts['stale']} stale listings, {counts['not run']} not run of {len(MUTANTS)}, control passed, "
          f"{time.monotonic() - start:.0f} s")
    sys.exit(0 if counts["killed"] + counts["listed"] == len(MUTANTS) else 1)


if __name__ == "__main__":
    main()
