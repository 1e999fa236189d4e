#!/usr/bin/env python3
"""Core resets in mid-traffic: the locked bench's resets run with the reset monitor beside it."""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
MONITOR = REPOSITORY / "tb/reset_monitor.sv"
MIDTRAFFIC_RESETS = 6

# Zero-delay model of the kit's integrated clock gate: a latch open while the
# clock is low, ANDed with the clock.
GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always_latch begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end
  assign GCLK = CLK & open;
endmodule
"""

RESET_LINE = re.compile(r"^core reset (\d+): edge queue (\d+), bank queues (\d+) (\d+) (\d+) (\d+), tile count (\d+); "
                        r"after: (\d+) (\d+) (\d+) (\d+) (\d+) (\d+), pointers (\d+) (\d+)$", re.M)
FIRST_CYCLE_LINE = re.compile(r"^first cycle after core reset (\d+): (.*); (access|no access)$", re.M)
SUMMARY_LINE = re.compile(r"^reset monitor: (\d+) core resets, (\d+) with .* and all cleared, (\d+) not cleared, "
                          r"(\d+) with an access in the first cycle after$", re.M)
AFTER_NAMES = ["edge queue", "bank queue 0", "bank queue 1", "bank queue 2", "bank queue 3", "tile count"]


class CannotRun(Exception):
    pass


def run(command, log, timeout, cwd):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} ran past {timeout} s, see {log}")
    return result.returncode


def kit_cell_models(files, work):
    """Models of the kit cells that the RTL instantiates; only clock gates are expected."""
    cells = set()
    for path in files:
        text = re.sub(r"//.*", "", path.read_text())
        cells.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(?:#\s*\(.*?\)\s*)?\w+\s*\(", text, re.M))
    unknown = sorted(cell for cell in cells if not cell.startswith("ICG"))
    if unknown:
        raise CannotRun(f"no simulation model for the kit cells {', '.join(unknown)}")
    models = work / "kit_cells.v"
    models.write_text("".join(GATE_MODEL.format(name=cell) for cell in sorted(cells)))
    return models


def judge(text, bench_status):
    """Reasons for failure, most telling first, and the figures of the run."""
    reasons = []
    resets = [tuple(int(value) for value in match) for match in RESET_LINE.findall(text)]
    first_cycles = FIRST_CYCLE_LINE.findall(text)
    summary = SUMMARY_LINE.search(text)

    for number, *figures in resets:
        before = figures[:6]
        after = figures[6:12]
        write_pointer, read_pointer = figures[12:14]
        left = [f"{name} {value}" for name, value in zip(AFTER_NAMES, after) if value != 0]
        if write_pointer != read_pointer:
            left.append(f"write pointer {write_pointer} against read pointer {read_pointer}")
        if left:
            reasons.append(f"core reset {number} left {', '.join(left)} in the first cycle after it")

    loaded = [reset[0] for reset in resets
              if reset[1] != 0 and any(reset[2:6]) and reset[6] != 0 and not any(reset[7:13]) and reset[13] == reset[14]]
    bench_resets = len(re.findall(r"^core reset at [0-9.]+ of a cycle", text, re.M))
    verdict = re.findall(r"^BENCH (PASS|FAIL)\s*$", text, re.M)
    lines = [line for line in text.splitlines() if line.strip()]

    if not re.search(r"^test resets ", text, re.M):
        reasons.append("the bench did not start the resets test")
    if not re.search(r"^case resets: [1-9]\d* tiles", text, re.M):
        reasons.append("the bench read no resets case")
    # The monitor's summary and the simulator's report come after the bench's verdict.
    bench_lines = [line for line in lines if not line.startswith(("reset monitor: ", "- "))]
    errors = [line for line in bench_lines if line.startswith("ERROR at") or re.search(r"%Error|[Aa]ssertion failed", line)]
    if "FAIL" in verdict or bench_status != 0 or errors:
        reasons.append(f"the bench fails (exit {bench_status}){': ' + errors[0] if errors else ''}")
    elif not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        reasons.append("the bench's last line is not BENCH PASS")
    if bench_resets < MIDTRAFFIC_RESETS:
        reasons.append(f"{bench_resets} core resets in mid-traffic printed by the bench, {MIDTRAFFIC_RESETS} expected")
    if not summary:
        reasons.append("no summary line from the reset monitor")
    else:
        if int(summary.group(1)) != len(resets) or len(first_cycles) != len(resets):
            reasons.append(f"the monitor counted {summary.group(1)} core resets but printed {len(resets)} reset lines "
                           f"and {len(first_cycles)} first-cycle lines")
        if len(resets) < bench_resets:
            reasons.append(f"{len(resets)} core resets seen by the monitor, fewer than the bench's {bench_resets}")
    if resets and not loaded:
        reasons.append("no core reset met the edge queue, a bank queue and the tile count all non-empty")
    if not resets:
        reasons.append("no core reset line from the reset monitor")
    return reasons, resets, first_cycles, loaded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--hold-queue-pointer", action="store_true",
                        help="hold the edge queue count through every core reset, for the failure test")
    parser.add_argument("--timeout", type=int, default=300, help="s for the simulation run")
    args = parser.parse_args()
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    try:
        if shutil.which("verilator") is None:
            raise CannotRun("verilator is not installed")
        design = json.loads((REPOSITORY / "design.json").read_text())
        rtl = [REPOSITORY / name for name in design["files"]]
        bench = [REPOSITORY / name for name in design["bench"]["files"]]
        period_ns = design["clocks"][0]["period_ns"]
        for path in [*rtl, *bench, MONITOR]:
            if not path.exists():
                raise CannotRun(f"no file {path}")
        models = kit_cell_models(rtl, work)
        macro_models = sorted(REPOSITORY.glob("tb/models/*.v"))

        # The bench finds its cases through its own absolute file name.
        objects = work / "objects"
        shutil.rmtree(objects, ignore_errors=True)
        binary = objects / "reset_traffic"
        compile_log = work / "compile.log"
        status = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
                      "-j", "3", "--Mdir", str(objects), "-o", "reset_traffic",
                      *map(str, [*rtl, models, *macro_models, *bench, MONITOR])], compile_log, 1200, work)
        if status or not binary.exists():
            errors = [line for line in compile_log.read_text().splitlines() if line.startswith("%Error")]
            raise CannotRun(f"verilator cannot build the bench: {errors[0] if errors else 'see ' + str(compile_log)}")
        compiled = time.monotonic()

        simulation_log = work / "simulation.log"
        plusargs = ["+test=resets", f"+period_ns={period_ns}"]
        if args.hold_queue_pointer:
            plusargs.append("+hold_queue_pointer")
        status = run([str(binary), *plusargs], simulation_log, args.timeout, work)
        text = simulation_log.read_text(errors="replace")
    except (CannotRun, OSError, KeyError, ValueError) as error:
        print(f"FAIL reset_traffic: {error}")
        return 1

    reasons, resets, first_cycles, loaded = judge(text, status)
    for line in RESET_LINE.finditer(text):
        print(f"  {line.group(0)}")
    quiet = [number for number, _, verdict in first_cycles if verdict == "no access"]
    if first_cycles:
        print(f"  first cycle after a core reset: {len(quiet)} of {len(first_cycles)} without an access at any port, "
              f"for example {first_cycles[0][1]}")
    timing = f"build {compiled - start:.0f} s, run {time.monotonic() - compiled:.0f} s"
    if reasons:
        print(f"FAIL reset_traffic: {'; '.join(reasons)}; {timing}, see {work / 'simulation.log'}")
        return 1
    print(f"PASS reset_traffic: {len(loaded)} of {len(resets)} core resets met the edge queue, a bank queue and the "
          f"tile count all non-empty, and every reset cleared them; bench passes; {timing}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
