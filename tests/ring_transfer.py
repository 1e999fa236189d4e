#!/usr/bin/env python3
"""Ring updates during a transfer: builds and runs tests/ring_transfer_tb.sv on the RTL or on the config_ring mutant."""

import argparse
import json
import re
import shutil
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
REPOSITORY = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "flow"))
from reset_traffic import CannotRun, kit_cell_models, run  # noqa: E402

BENCH = REPOSITORY / "tests/ring_transfer_tb.sv"
PARTS = ("back-to-back updates", "updates in core reset")

# The sign-off mutant holds the update branch's else value of transfer_want at
# 0, so the request lasts only the ring cycle after ring_update.
HELD_REQUEST = re.compile(r"(transfer_want <= 1'b1;\n\s*end else) if \(transfer_launch\) (begin\n\s*transfer_want <= 1'b0;)")


def mutant_copy(source, work):
    text, count = HELD_REQUEST.subn(r"\1 \2", source.read_text())
    if count != 1:
        raise CannotRun(f"{count} places for the transfer_want mutant in {source}, expected exactly one")
    copy = work / "config_ring.sv"
    copy.write_text(text)
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--mutant", action="store_true", help="transfer_want only follows ring_update, for the failure test")
    parser.add_argument("--timeout", type=int, default=60, help="s for the simulation run")
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    try:
        if shutil.which("verilator") is None:
            raise CannotRun("verilator is not installed")
        design = json.loads((REPOSITORY / "design.json").read_text())
        rtl = [REPOSITORY / name for name in design["files"]]
        for path in [*rtl, BENCH]:
            if not path.exists():
                raise CannotRun(f"no file {path}")
        if args.mutant:
            rtl = [mutant_copy(path, work) if path.name == "config_ring.sv" else path for path in rtl]
        models = kit_cell_models(rtl, work)
        macro_models = sorted(REPOSITORY.glob("tb/models/*.v"))

        objects = work / "objects"
        shutil.rmtree(objects, ignore_errors=True)
        binary = objects / "ring_transfer"
        compile_log = work / "compile.log"
        status = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
                      "-j", "4", "--top-module", "ring_transfer_tb", "--Mdir", str(objects), "-o", "ring_transfer",
                      *map(str, [*rtl, models, *macro_models, BENCH])], compile_log, 600, work)
        if status or not binary.exists():
            errors = [line for line in compile_log.read_text().splitlines() if line.startswith("%Error")]
            raise CannotRun(f"verilator cannot build the bench: {errors[0] if errors else 'see ' + str(compile_log)}")
        compiled = time.monotonic()

        simulation_log = work / "simulation.log"
        status = run([str(binary), f"+period_ns={design['clocks'][0]['period_ns']}"], simulation_log, args.timeout, work)
        text = simulation_log.read_text(errors="replace")
    except (CannotRun, OSError, KeyError, ValueError) as error:
        print(f"FAIL ring_transfer: {error}")
        return 1

    timing = f"build {compiled - start:.0f} s, run {time.monotonic() - compiled:.0f} s"
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    errors = [line for line in lines if line.startswith("ERROR at") or re.search(r"%Error|[Aa]ssertion failed", line)]
    for line in lines:
        if line.startswith(PARTS):
            print(f"  {line}")
    if errors or status != 0 or not lines or lines[-1] != "BENCH PASS":
        failed = [part for part in PARTS if any(f": {part}:" in line for line in errors)]
        reason = errors[0] if errors else f"exit {status}, last line {lines[-1] if lines else 'none'}"
        print(f"FAIL ring_transfer: {' and '.join(failed) or 'bench'}; first {reason}; {timing}, see {simulation_log}")
        return 1
    print(f"PASS ring_transfer: both updates reached the core in each part; {timing}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
