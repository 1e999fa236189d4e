#!/usr/bin/env python3
"""Four-state simulation of the RTL in Icarus: no control output is unknown after reset."""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CLOCK_GATE_CELL = "ICGx2_ASAP7_75t_L"


class CannotRun(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=REPOSITORY)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} ran past {timeout} s, see {log}")
    return result.returncode


def compile_errors(log):
    """The first error, and the count of errors in each file."""
    lines = [line for line in pathlib.Path(log).read_text().splitlines() if re.search(r": error:|syntax error", line)]
    if not lines:
        return "no error line, see " + str(log)
    files = {}
    for line in lines:
        name = pathlib.Path(line.split(":")[0]).name
        files[name] = files.get(name, 0) + 1
    counts = ", ".join(f"{name} {count}" for name, count in files.items())
    return f"{lines[0].replace(str(REPOSITORY) + '/', '')} ({len(lines)} errors: {counts})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(REPOSITORY / "build/own/reset_xcheck"))
    parser.add_argument("--skip-core-reset", action="store_true", help="leave rst_n high from the start, for the failure test")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    try:
        design = json.loads((REPOSITORY / "design.json").read_text())
        sources = [str(REPOSITORY / name) for name in design["files"]]
        includes = [f"-I{REPOSITORY / name}" for name in design.get("inc") or []]
        defines = [f"-D{name}" for name in design.get("defines") or []]

        # Clock gate cell over the kit's model
        models = work / "cells.v"
        if run([sys.executable, str(REPOSITORY / "flow/cell_models.py"), "--flow-home", os.environ.get("FLOW_HOME", ""),
                "--cell", CLOCK_GATE_CELL, "--output", str(models)], work / "cells.log", 120):
            raise CannotRun(f"no model for {CLOCK_GATE_CELL}, see {work / 'cells.log'}")
        kit_files = (work / "cells.v.files").read_text().split()
        macro_models = sorted(str(path) for path in (REPOSITORY / "tb/models").glob("*.v"))

        binary = work / "reset_xcheck.vvp"
        binary.unlink(missing_ok=True)
        compile_log = work / "compile.log"
        status = run(["iverilog", "-g2012", "-o", str(binary), "-s", "reset_xcheck_tb", *includes, *defines,
                      str(REPOSITORY / "tb/reset_xcheck_tb.sv"), *sources, str(models), *kit_files, *macro_models],
                     compile_log, 600)
        if status or not binary.exists():
            raise CannotRun(f"iverilog cannot compile the RTL: {compile_errors(compile_log)}")

        simulation_log = work / "simulation.log"
        plusargs = ["+skip_core_reset"] if args.skip_core_reset else []
        status = run(["vvp", "-n", str(binary), *plusargs], simulation_log, args.timeout)
        text = simulation_log.read_text()
        verdict = re.search(r"^XCHECK (PASS|FAIL) (.*)$", text, re.M)
        if status or not verdict:
            raise CannotRun(f"the simulation gave no verdict (exit {status}), see {simulation_log}")
    except (CannotRun, OSError, KeyError, ValueError) as error:
        print(f"FAIL reset_xcheck: {error}")
        return 1

    for line in re.findall(r"^XCHECK unknown (.*)$", text, re.M):
        print(f"  unknown {line}")
    print(f"{verdict.group(1)} reset_xcheck: {verdict.group(2)}")
    return 0 if verdict.group(1) == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
