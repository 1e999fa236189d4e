#!/usr/bin/env python3
"""Port transfers of two RTL trees under the locked bench, compared cycle by cycle."""

import argparse
import collections
import concurrent.futures
import json
import pathlib
import re
import shutil
import statistics
import subprocess
import sys
import time

from reset_traffic import CannotRun, kit_cell_models, run

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
MONITOR = REPOSITORY / "flow/port_trace.sv"
TILE_END_BIT = 80

# In these runs the bench's core resets wait for output progress and its random
# draws are shared by processes that wait on the block, so the stimulus itself
# changes with the block's timing. Their data are listed, not judged.
FOLLOWS_BLOCK = ("resets", "random")


def build(label, commit, work):
    """RTL of one commit with the bench of this tree and the port monitor, as one binary."""
    tree = work / label
    shutil.rmtree(tree, ignore_errors=True)
    tree.mkdir(parents=True)
    archive = subprocess.run(["git", "-C", str(REPOSITORY), "archive", commit, "rtl", "design.json"],
                             capture_output=True, check=False)
    if archive.returncode:
        raise CannotRun(f"no tree at {commit}: {archive.stderr.decode().strip()}")
    subprocess.run(["tar", "-x", "-C", str(tree)], input=archive.stdout, check=True)

    design = json.loads((tree / "design.json").read_text())
    rtl = [tree / name for name in design["files"]]
    bench = [REPOSITORY / name for name in design["bench"]["files"]]
    models = kit_cell_models(rtl, tree)
    macro_models = sorted(REPOSITORY.glob("tb/models/*.v"))

    # The bench finds its cases through its own absolute file name.
    objects = tree / "objects"
    log = tree / "compile.log"
    status = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
                  "-j", "2", "--Mdir", str(objects), "-o", "bench",
                  *map(str, [*rtl, models, *macro_models, *bench, MONITOR])], log, 1800, tree)
    if status or not (objects / "bench").exists():
        errors = [line for line in log.read_text().splitlines() if line.startswith("%Error")]
        raise CannotRun(f"verilator cannot build {label}: {errors[0] if errors else 'see ' + str(log)}")
    return objects / "bench"


def simulate(binary, plusargs, trace, log, timeout):
    status = run([str(binary), *plusargs.split(), "+period_ns=1.0", f"+port_trace={trace}"], log, timeout, log.parent)
    text = log.read_text(errors="replace")
    verdict = re.findall(r"^BENCH (PASS|FAIL)\s*$", text, re.M)
    return status == 0 and verdict == ["PASS"]


def read_trace(path):
    events = collections.defaultdict(list)
    for line in pathlib.Path(path).read_text().splitlines():
        kind, *fields = line.split()
        events[kind].append(fields)
    return events


def segments(events):
    """Tiles of each span between a core reset release and the next reset: tile_end accept, first and last word."""
    marks = [(int(cycle), level == "1") for cycle, level in events["X"]]
    spans = []
    for index, (cycle, high) in enumerate(marks):
        if high:
            end = next((later for later, level in marks[index + 1:] if not level), None)
            spans.append((cycle, end))
    tiles = []
    for start, end in spans:
        inside = lambda cycle: cycle >= start and (end is None or cycle < end)
        ends = [int(cycle) for cycle, data in events["E"] if inside(int(cycle)) and (int(data, 16) >> TILE_END_BIT) & 1]
        words = [(int(cycle), last == "1") for cycle, last, _ in events["G"] if inside(int(cycle))]
        firsts, lasts = [], []
        for position, (cycle, last) in enumerate(words):
            if position == 0 or words[position - 1][1]:
                firsts.append(cycle)
            if last:
                lasts.append(cycle)
        tiles.append([(ends[k], firsts[k], lasts[k]) for k in range(min(len(ends), len(lasts)))])
    return spans, tiles


def low_runs(levels, spans, shortest):
    """Runs of edge_ready low of at least shortest cycles, begun and ended while the core is out of reset."""
    runs = []
    fell = None
    for cycle, level in ((int(cycle), level) for cycle, level in levels):
        if level == "0":
            fell = cycle
        elif fell is not None:
            inside = any(fell >= start and (end is None or cycle < end) for start, end in spans)
            if inside and cycle - fell >= shortest:
                runs.append((fell, cycle - fell))
            fell = None
    return runs


def spread(values):
    if not values:
        return "none"
    counts = collections.Counter(values).most_common(3)
    common = ", ".join(f"{value:+d} x{count}" for value, count in counts)
    return f"{min(values):+d} to {max(values):+d} (most often {common})"


def compare(name, old_path, new_path, strict=True):
    """Figures of one run, release 2.0 against release 1.1, and its data differences."""
    old, new = read_trace(old_path), read_trace(new_path)
    differences = []
    lines = [f"{name}:"]

    # Data of every transfer, in order
    for kind, what, data in (("E", "edge record", slice(1, None)), ("G", "gray word", slice(1, None)),
                             ("S", "ring word", slice(2, None))):
        first, second = old[kind], new[kind]
        if len(first) != len(second):
            differences.append(f"{len(first)} {what}s in release 1.1, {len(second)} in release 2.0")
        for index, (a, b) in enumerate(zip(first, second)):
            if a[data] != b[data]:
                differences.append(f"{what} {index} differs, cycle {a[0]} against {b[0]}")
                break

    # Cycle of each transfer, release 2.0 less release 1.1
    for kind, what, column in (("E", "edge accepts", 0), ("G", "gray transfers", 0), ("U", "ring updates", 1),
                               ("C", "ring captures", 1), ("S", "ring shift runs", 1)):
        shifts = [int(b[column]) - int(a[column]) for a, b in zip(old[kind], new[kind])]
        moved = next((index for index, shift in enumerate(shifts) if shift), None)
        where = f", first moved is number {moved}" if moved is not None else ""
        lines.append(f"  {what} {len(old[kind])}: cycle change {spread(shifts)}{where}")

    # First back-pressure: edge_ready low for 3 cycles or more with a record offered
    spans_old, tiles_old = segments(old)
    spans_new, tiles_new = segments(new)
    holds = []
    for spans, events in ((spans_old, old), (spans_new, new)):
        runs = low_runs(events["R"], spans, 3)
        accepted = [int(cycle) for cycle, _ in events["E"]]
        fell = next((start for start, _ in runs if any(cycle < start for cycle in accepted)), None)
        holds.append((fell, sum(cycle < fell for cycle in accepted) if fell is not None else None))
    if holds[0][0] is not None and holds[1][0] is not None:
        lines.append(f"  first hold of edge_ready: after {holds[0][1]}/{holds[1][1]} records, at cycle "
                     f"{holds[0][0]}/{holds[1][0]} ({holds[1][0] - holds[0][0]:+d})")

    # Tile latencies, paired by tile within each reset span
    latency_old, latency_new, sweep_changes = [], [], []
    for span_old, span_new in zip(tiles_old, tiles_new):
        for (end_a, first_a, last_a), (end_b, first_b, last_b) in zip(span_old, span_new):
            latency_old.append(first_a - end_a)
            latency_new.append(first_b - end_b)
            sweep_changes.append((last_b - first_b) - (last_a - first_a))
    if latency_old:
        lines.append(f"  tile_end accept to first word, {len(latency_old)} tiles: shortest {min(latency_old)}/"
                     f"{min(latency_new)}, median {statistics.median(latency_old):g}/{statistics.median(latency_new):g}; "
                     f"change {spread([b - a for a, b in zip(latency_old, latency_new)])}")
        lines.append(f"  first to last word of a tile: change {spread(sweep_changes)}")

    # edge_ready after each core reset release, and its long low runs
    rises = []
    for spans, events in ((spans_old, old), (spans_new, new)):
        rises.append([next((int(cycle) - start for cycle, level in events["R"] if level == "1" and int(cycle) >= start
                            and (end is None or int(cycle) < end)), None) for start, end in spans])
    changes = [b - a for a, b in zip(*rises) if a is not None and b is not None]
    lines.append(f"  edge_ready rise after rst_n release, {len(changes)} releases: "
                 f"{sorted(set(rise for rise in rises[0] if rise is not None))} in release 1.1, change {spread(changes)}")
    long_old, long_new = low_runs(old["R"], spans_old, 100), low_runs(new["R"], spans_new, 100)
    lines.append(f"  edge_ready low 100 cycles or more: {len(long_old)}/{len(long_new)} runs, lengths "
                 f"{sorted(set(length for _, length in long_old))}/{sorted(set(length for _, length in long_new))}")
    lines.append(f"  gray_valid changes {len(old['V'])}/{len(new['V'])}")

    if strict:
        return lines, [f"{name}: {difference}" for difference in differences]
    lines += [f"  data, with a stimulus that follows the block: {difference}" for difference in differences]
    return lines, []


def bench_lines(log):
    """The bench's own report lines that carry figures, for the side-by-side listing."""
    keep = re.compile(r"^(FIGURE|edge_ready rose|BIST|RATE|steady window|ring reset|configuration \d+ first used)")
    return [line for line in log.read_text(errors="replace").splitlines() if keep.match(line)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", help="folder for the two builds and their runs")
    parser.add_argument("--old", default="6c02077", help="commit of release 1.1's RTL")
    parser.add_argument("--new", default="c777590", help="commit of release 2.0's RTL")
    parser.add_argument("--tests", nargs="*", help="plusargs of the runs, for example '+test=directed'; default the bench's list")
    parser.add_argument("--compare", nargs=2, metavar="TRACE", help="compare two traces of one run and simulate nothing")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200, help="s for one simulation run")
    args = parser.parse_args()

    if args.compare:
        lines, problems = compare("traces", *args.compare)
        print("\n".join(lines))
        for problem in problems:
            print(f"FAIL port_timing: {problem}")
        return 1 if problems else 0
    if not args.work:
        parser.error("--work is needed unless --compare is given")

    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    try:
        if shutil.which("verilator") is None:
            raise CannotRun("verilator is not installed")
        tests = args.tests or json.loads((REPOSITORY / "design.json").read_text())["bench"]["plusargs"]
        with concurrent.futures.ThreadPoolExecutor(2) as pool:
            old_build = pool.submit(build, "r1.1", args.old, work)
            new_build = pool.submit(build, "r2.0", args.new, work)
            binaries = {"r1.1": old_build.result(), "r2.0": new_build.result()}
    except (CannotRun, OSError, KeyError, ValueError, subprocess.CalledProcessError) as error:
        print(f"FAIL port_timing: {error}")
        return 1
    built = time.monotonic()
    print(f"built release 1.1 ({args.old}) and release 2.0 ({args.new}) in {built - start:.0f} s")

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for plusargs in tests:
            name = re.sub(r"\W+", "_", plusargs.replace("+test=", "").replace("+", "")).strip("_")
            for label, binary in binaries.items():
                folder = work / label / name
                folder.mkdir(parents=True, exist_ok=True)
                jobs[name, label] = (pool.submit(simulate, binary, plusargs, folder / "trace.txt", folder / "bench.log",
                                                 args.timeout), folder)
        results = {key: (future.result(), folder) for key, (future, folder) in jobs.items()}
    print(f"simulated {len(results)} runs in {time.monotonic() - built:.0f} s")

    problems = []
    for name in dict.fromkeys(key[0] for key in results):
        (passed_old, old), (passed_new, new) = results[name, "r1.1"], results[name, "r2.0"]
        for passed, folder in ((passed_old, old), (passed_new, new)):
            if not passed:
                problems.append(f"{name}: the bench fails, see {folder / 'bench.log'}")
        lines, found = compare(name, old / "trace.txt", new / "trace.txt", not name.startswith(FOLLOWS_BLOCK))
        problems += found
        print("\n".join(lines))
        first, second = bench_lines(old / "bench.log"), bench_lines(new / "bench.log")
        for a, b in zip(first, second):
            if a != b:
                print(f"  bench: {a}  |  {b}")
        if len(first) != len(second):
            print(f"  bench: {len(first)} figure lines in release 1.1, {len(second)} in release 2.0")

    for problem in problems:
        print(f"FAIL port_timing: {problem}")
    if problems:
        return 1
    print(f"PASS port_timing: {len(results) // 2} runs, both benches pass, and the runs with a fixed stimulus carry "
          f"the same data in every transfer in both releases; {time.monotonic() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
