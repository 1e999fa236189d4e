#!/usr/bin/env python3
"""Repairs of release 2.0: builds tests/release_repair_tb.sv on 3 and 4 lanes and runs each of its tests."""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
REPOSITORY = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "flow"))
from reset_traffic import CannotRun, kit_cell_models, run  # noqa: E402

BENCH = REPOSITORY / "tests/release_repair_tb.sv"
TESTS = ("thresholds", "thresholds_full", "sweep_period", "ring_reset")
LANE_COUNTS = (3, 4)
LANES_LINE = re.compile(r"(\bparameter\s+int\s+LANES\s*=\s*)\d+(\s*;)")


def git_show(commit, path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], cwd=REPOSITORY, capture_output=True, text=True)
    if result.returncode != 0:
        raise CannotRun(f"git show {commit}:{path}: {result.stderr.strip()}")
    return result.stdout


def rtl_files(commit, work):
    """RTL of the working tree, or copies of the RTL at the commit."""
    if commit is None:
        design = json.loads((REPOSITORY / "design.json").read_text())
        return design, [REPOSITORY / name for name in design["files"]]
    design = json.loads(git_show(commit, "design.json"))
    folder = work / "rtl"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    files = []
    for name in design["files"]:
        copy = folder / Path(name).name
        copy.write_text(git_show(commit, name))
        files.append(copy)
    return design, files


def lanes_copy(rtl, lanes, folder):
    """The RTL with a copy of drumlin_pkg.sv whose LANES is the given count."""
    packages = [path for path in rtl if path.name == "drumlin_pkg.sv"]
    if len(packages) != 1:
        raise CannotRun(f"{len(packages)} files drumlin_pkg.sv in the RTL list, expected one")
    text, count = LANES_LINE.subn(rf"\g<1>{lanes}\g<2>", packages[0].read_text())
    if count != 1:
        raise CannotRun(f"{count} places for LANES in {packages[0]}, expected exactly one")
    copy = folder / "drumlin_pkg.sv"
    copy.write_text(text)
    return [copy if path == packages[0] else path for path in rtl]


def build(rtl, folder):
    models = kit_cell_models(rtl, folder)
    macro_models = sorted(REPOSITORY.glob("tb/models/*.v"))
    objects = folder / "objects"
    shutil.rmtree(objects, ignore_errors=True)
    binary = objects / "release_repair"
    compile_log = folder / "compile.log"
    status = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
                  "-j", "4", "--top-module", "release_repair_tb", "--Mdir", str(objects), "-o", "release_repair",
                  *map(str, [*rtl, models, *macro_models, BENCH])], compile_log, 900, folder)
    if status or not binary.exists():
        errors = [line for line in compile_log.read_text().splitlines() if line.startswith("%Error")]
        raise CannotRun(f"verilator cannot build the bench: {errors[0] if errors else 'see ' + str(compile_log)}")
    return binary


def judge(binary, test, period_ns, folder, timeout):
    """None when the test passes, otherwise the first reason."""
    log = folder / f"{test}.log"
    try:
        status = run([str(binary), f"+test={test}", f"+period_ns={period_ns}"], log, timeout, folder)
    except CannotRun as error:
        return str(error)
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.strip() and not line.startswith("- ")]
    errors = [line for line in lines if line.startswith("ERROR at") or re.search(r"%Error|[Aa]ssertion failed", line)]
    if not errors and status == 0 and lines and lines[-1] == "BENCH PASS":
        return None
    if errors:
        return re.sub(r"^ERROR at [0-9.]+ ns \(cycle (\d+)\): \w+: ", r"cycle \1: ", errors[0])
    return f"exit {status}, last line {lines[-1] if lines else 'none'}, see {log}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl-commit", metavar="COMMIT", help="take the RTL files from this commit instead of the working tree")
    parser.add_argument("--timeout", type=int, default=120, help="s for each simulation run")
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    failures = {}
    first = None
    try:
        if shutil.which("verilator") is None:
            raise CannotRun("verilator is not installed")
        if not BENCH.exists():
            raise CannotRun(f"no file {BENCH}")
        design, rtl = rtl_files(args.rtl_commit, work)
        for path in rtl:
            if not path.exists():
                raise CannotRun(f"no file {path}")
        period_ns = design["clocks"][0]["period_ns"]
        for lanes in LANE_COUNTS:
            folder = work / f"lanes{lanes}"
            folder.mkdir(exist_ok=True)
            binary = build(lanes_copy(rtl, lanes, folder), folder)
            for test in TESTS:
                reason = judge(binary, test, period_ns, folder, args.timeout)
                print(f"  {lanes} lanes {test}: {'pass' if reason is None else 'FAIL ' + reason}")
                if reason is not None:
                    failures.setdefault(test, []).append(lanes)
                    first = first or f"{test} on {lanes} lanes, {reason}"
    except (CannotRun, OSError, KeyError, ValueError) as error:
        print(f"FAIL release_repair: cannot run, {error}")
        return 1

    timing = f"{time.monotonic() - start:.0f} s"
    source = f"RTL of {args.rtl_commit}" if args.rtl_commit else "RTL of the working tree"
    if failures:
        failed = ", ".join(f"{test} on {' and '.join(map(str, failures[test]))} lanes" for test in TESTS if test in failures)
        print(f"FAIL release_repair: {failed}; first {first}; {source}, {timing}, see {work}")
        return 1
    print(f"PASS release_repair: {', '.join(TESTS)} on 3 and 4 lanes; {source}, {timing}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
