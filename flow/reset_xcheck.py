#!/usr/bin/env python3
"""Four-state simulation of the synthesized netlist in Icarus: no control output is unknown after reset."""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent


class CannotRun(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=REPOSITORY)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} ran past {timeout} s, see {log}")
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--skip-core-reset", action="store_true", help="leave rst_n high from the start, for the failure test")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    try:
        netlist = pathlib.Path(args.netlist)
        if not netlist.exists():
            raise CannotRun(f"no netlist at {netlist}, make synth writes it")
        newer = [path.name for path in (REPOSITORY / "rtl").glob("*.sv") if path.stat().st_mtime > netlist.stat().st_mtime]

        # Cell models
        models = work / "cells.v"
        if run([sys.executable, str(REPOSITORY / "flow/cell_models.py"), "--flow-home", os.environ.get("FLOW_HOME", ""),
                "--netlist", str(netlist), "--output", str(models)], work / "cells.log", 120):
            raise CannotRun(f"no models for the cells of the netlist, see {work / 'cells.log'}")
        kit_files = (work / "cells.v.files").read_text().split()
        macro_models = sorted(str(path) for path in (REPOSITORY / "tb/models").glob("*.v"))

        binary = work / "reset_xcheck.vvp"
        binary.unlink(missing_ok=True)
        compile_log = work / "compile.log"
        status = run(["iverilog", "-g2012", "-o", str(binary), "-s", "reset_xcheck_tb", str(REPOSITORY / "tb/reset_xcheck_tb.sv"),
                      str(netlist), str(models), *kit_files, *macro_models], compile_log, 600)
        if status or not binary.exists():
            errors = [line for line in compile_log.read_text().splitlines() if re.search(r"error", line, re.I)]
            raise CannotRun(f"iverilog cannot compile the netlist: {errors[0] if errors else 'see ' + str(compile_log)}")

        simulation_log = work / "simulation.log"
        plusargs = ["+skip_core_reset"] if args.skip_core_reset else []
        status = run(["vvp", "-n", str(binary), *plusargs], simulation_log, args.timeout)
        text = simulation_log.read_text()
        verdict = re.search(r"^XCHECK (PASS|FAIL) (.*)$", text, re.M)
        if status or not verdict:
            raise CannotRun(f"the simulation gave no verdict (exit {status}), see {simulation_log}")
    except (CannotRun, OSError) as error:
        print(f"FAIL reset_xcheck: {error}")
        return 1

    for line in re.findall(r"^XCHECK (unknown|idle) (.*)$", text, re.M):
        print(f"  {line[0]} {line[1]}")
    if newer:
        print(f"  stale netlist, older than {', '.join(sorted(newer))}")
    print(f"{verdict.group(1)} reset_xcheck: {verdict.group(2)}, {time.monotonic() - start:.0f} s")
    return 0 if verdict.group(1) == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
