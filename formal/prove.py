#!/usr/bin/env python3
"""Runs the cell_lane mutant miters written by mutants.py and checks each result."""

import argparse
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from mutants import CASES, REPOSITORY, TIMEOUT, TREES  # noqa: E402

STATUSES = ("PASS", "FAIL", "UNKNOWN", "ERROR", "TIMEOUT")
FAILED = re.compile(r"summary:\s+failed assertion cell_lane_miter\.(\w+) at \S+(?: step (\d+))?")


def run(folder, name, task):
    """Status of one sby task and the assertions its counterexamples fail, as (kind, label, step)."""
    with open(folder / f"{task}.log", "w") as log:
        process = subprocess.Popen(["sby", "-f", f"{name}.sby", task], cwd=folder, stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=TIMEOUT + 60)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            return "TIMEOUT", []

    work = folder / f"{name}_{task}"
    if not (work / "status").exists() or not (work / "logfile.txt").exists():
        return "NO STATUS", []
    words = (work / "status").read_text().split()
    status = words[0] if words and words[0] in STATUSES else "UNPARSED"
    if status == "PASS" and code != 0:
        status = f"PASS with exit code {code}"

    failed = []
    kind = None
    for line in (work / "logfile.txt").read_text().splitlines():
        if "summary: counterexample trace" in line:
            kind = "induction" if "[induction]" in line else "trace"
        match = FAILED.search(line)
        if match:
            failed.append((kind, match.group(1), match.group(2)))
    return status, failed


def check(case, folder):
    """Status of the deciding task, details, and whether the other tasks agree."""
    name = case["name"]
    lemmas = []
    for tree, _, _ in TREES:
        status, _ = run(folder, name, f"lemma_{tree}")
        if status != "PASS":
            lemmas.append(f"lemma_{tree} {status}")
    sound = not lemmas
    notes = [", ".join(lemmas)] if lemmas else []

    proof, proof_failed = run(folder, name, "miter")
    if case["expected"] == "PASS":
        return proof, ["k-induction" if proof == "PASS" else f"proof {proof}"] + notes, sound

    # The control must not prove, and its trace must change an output.
    result, trace_failed = run(folder, name, "trace")
    outputs = [(label, step) for kind, label, step in trace_failed if kind == "trace" and label.startswith("output_")]
    if outputs:
        label, step = outputs[0]
        details = [f"{label[len('output_'):]} differs at step {step}"]
    elif result == "FAIL":
        details = ["a register differs in the trace, but no output"]
        sound = False
    elif result == "PASS":
        details = [f"no difference within {case['trace_depth']} cycles"]
    else:
        details = [f"trace {result}"]
    induction = sorted({label for kind, label, _ in proof_failed if kind == "induction"})
    details.append(f"proof {proof}" + (f" (induction fails on {', '.join(induction)})" if induction else ""))
    return result, details + notes, sound and proof in ("UNKNOWN", "FAIL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=REPOSITORY / "build" / "formal")
    arguments = parser.parse_args()

    expected = 0
    for case in CASES:
        folder = arguments.out / case["name"]
        start = time.monotonic()
        if (folder / f"{case['name']}.sby").exists():
            result, details, sound = check(case, folder)
        else:
            result, details, sound = "NO SBY FILE", ["run mutants.py first"], False
        seconds = time.monotonic() - start
        expected += result == case["expected"] and sound
        print(f"{case['name']:<13} {case['register']:<13} {result} (expected {case['expected']}) "
              f"{', '.join(details)}, {seconds:.0f} s", flush=True)

    print(f"mutant proofs: {expected} of {len(CASES)} cases as expected")
    sys.exit(0 if expected == len(CASES) else 1)


if __name__ == "__main__":
    main()
