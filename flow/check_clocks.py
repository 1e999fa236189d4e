#!/usr/bin/env python3
"""Clock insertion delay and skew of each clock, in each mode at SS, TT and FF, on a database with a clock tree."""

import argparse
import concurrent.futures
import os
import pathlib
import statistics
import subprocess
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
CLOCKS = ["clk", "ring_clk"]

# Bounds, in ps
# A bank engine's read-modify-write and forwarding paths stay inside its
# channel, so skew there is lost from setup or hold one for one. We hold it
# to the 30 ps that sign-off allows port registers about their mean. The
# ring is one such region of its own.
REGION_SKEW = 30.0
REGIONS = {"clk": ["g_bank[0]", "g_bank[1]", "g_bank[2]", "g_bank[3]"], "ring_clk": ["u_config_ring"]}
# The crossbar carries updates from every lane to every bank in one cycle
# over about 150 um, so skew across the whole clock comes out of that path.
# We allow 10% of the 1 GHz period.
CLOCK_SKEW = 100.0
# The 5% early and late derates cost up to a tenth of the tree below the
# common point, so 500 ps of insertion at SS caps that at 50 ps.
INSERTION_SS = 500.0
# Macros are clocked a little ahead of their bank engine to ease their long
# input hold, and never after it. More than 100 ps ahead would take a tenth
# of the period from the paths into the macro.
MACRO_LEAD = 100.0
MACRO_LAG = 0.0
MACRO_REGIONS = {"u_queue_low": "u_edge_queue", "u_queue_high": "u_edge_queue"}


class CannotRun(Exception):
    pass


def measure(database, work, mode, corner):
    table = work / f"{mode}_{corner}.txt"
    log = work / f"{mode}_{corner}.log"
    table.unlink(missing_ok=True)
    env = dict(os.environ, CHECK_DB=str(database), CLOCK_MODE=mode, CLOCK_CORNER=corner, CLOCK_TABLE=str(table))
    with open(log, "w") as stream:
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                                     str(REPOSITORY / "flow/clock_latency.tcl")],
                                    stdout=stream, stderr=subprocess.STDOUT, env=env, timeout=1200, cwd=REPOSITORY)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{mode} {corner}: openroad ran past 1200 s, see {log}")
    if result.returncode or not table.exists():
        raise CannotRun(f"{mode} {corner}: openroad exited with {result.returncode}, see {log}")
    header, *lines = table.read_text().splitlines()
    tree_cells = int(header.split()[-1])
    pins = []
    for line in lines:
        fields = line.split()
        if len(fields) != 5:
            raise CannotRun(f"{table}: cannot read '{line}'")
        clock, time, kind, region, pin = fields
        pins.append((clock, None if time == "-" else float(time), kind, region, pin))
    return tree_cells, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", default=str(REPOSITORY / "build/flow/final/final.odb"))
    parser.add_argument("--work", default=str(REPOSITORY / "build/own/clocks"))
    parser.add_argument("--jobs", type=int, default=4, help="openroad sessions at once, one thread each")
    args = parser.parse_args()
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    database = pathlib.Path(args.database)

    try:
        if not database.exists():
            raise CannotRun(f"no database at {database}")
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {(mode, corner): pool.submit(measure, database, work, mode, corner) for mode in MODES for corner in CORNERS}
            results = {key: future.result() for key, future in futures.items()}
    except (CannotRun, OSError, ValueError) as error:
        print(f"FAIL clock_skew: {error}")
        return 1

    problems = []
    print(f"{'mode':6} {'corner':6} {'clock':9} {'pins':>14} {'min':>7} {'mean':>7} {'max':>7} {'skew':>6}  (ps)")
    for (mode, corner), (tree_cells, pins) in results.items():
        label = f"{mode} {corner}"
        if tree_cells == 0:
            problems.append(f"{label}: no clock buffer on any clock net, so there is no tree")
        unclocked = [pin for clock, time, kind, region, pin in pins if time is None]
        if unclocked:
            problems.append(f"{label}: {len(unclocked)} clock pins see no propagated clock, e.g. {unclocked[0]}")
        for clock in CLOCKS:
            registers = [(time, region) for name, time, kind, region, pin in pins if name == clock and kind == "register"]
            macros = [(time, region, pin) for name, time, kind, region, pin in pins if name == clock and kind == "macro"]
            if not registers:
                problems.append(f"{label} {clock}: no register is clocked")
                continue
            for kind, times in (("registers", [time for time, _ in registers]), ("macros", [time for time, _, _ in macros])):
                if times:
                    print(f"{mode:6} {corner:6} {clock:9} {len(times):>5} {kind:>8} {min(times):7.1f} {statistics.mean(times):7.1f} "
                          f"{max(times):7.1f} {max(times) - min(times):6.1f}")
            times = [time for time, _ in registers]
            if max(times) - min(times) > CLOCK_SKEW:
                problems.append(f"{label} {clock}: registers {max(times) - min(times):.1f} ps apart (at most {CLOCK_SKEW:g})")
            if corner == "SS" and max(times) > INSERTION_SS:
                problems.append(f"{label} {clock}: insertion delay up to {max(times):.1f} ps (at most {INSERTION_SS:g} at SS)")
            spreads = []
            for region in REGIONS[clock]:
                inside = [time for time, name in registers if name == region]
                if not inside:
                    problems.append(f"{label} {clock}: no register in {region}")
                    continue
                spreads.append(f"{region} {max(inside) - min(inside):.1f}")
                if max(inside) - min(inside) > REGION_SKEW:
                    problems.append(f"{label} {clock}: {region} registers {max(inside) - min(inside):.1f} ps apart (at most {REGION_SKEW:g})")
            leads = []
            for time, region, pin in macros:
                home = MACRO_REGIONS.get(region, region)
                inside = [other for other, name in registers if name == home]
                if not inside:
                    problems.append(f"{label} {clock}: no register in {home} beside {pin}")
                    continue
                lead = statistics.mean(inside) - time
                leads.append(lead)
                if lead > MACRO_LEAD or lead < -MACRO_LAG:
                    problems.append(f"{label} {clock}: {pin} {lead:.1f} ps ahead of the mean of {home} (between {-MACRO_LAG:g} and {MACRO_LEAD:g})")
            print(f"{'':23}region skew: {', '.join(spreads)}" + (f"; macros {min(leads):.1f} to {max(leads):.1f} ahead" if leads else ""))

    for problem in problems[:12]:
        print(f"  {problem}")
    bounds = (f"bounds: bank and ring regions {REGION_SKEW:g} ps, whole clock {CLOCK_SKEW:g} ps, insertion {INSERTION_SS:g} ps at SS, "
              f"macros 0 to {MACRO_LEAD:g} ps ahead of their region")
    if problems:
        print(f"FAIL clock_skew: {len(problems)} misses over 2 modes and 3 corners ({bounds}), {database}")
        return 1
    print(f"PASS clock_skew: 2 modes at SS, TT and FF ({bounds}), {database}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
