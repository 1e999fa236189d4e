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
# Register spread of each bank and of the ring
# Hold inside a bank kept 23.3 ps at FF with launch and capture clocked alike,
# and inside the ring 26.7 ps, leaving out the synchronizers' second stages,
# which need a hold cell at any skew. Setup asks for no bound here.
REGION_SKEW = 20.0
REGION_CORNER = "FF"
REGIONS = {"clk": ["g_bank[0]", "g_bank[1]", "g_bank[2]", "g_bank[3]"], "ring_clk": ["u_config_ring"]}
# Error registers of each row quantizer
# Clocked alike, the error loop of row 1 kept 5.6 ps of setup slack at SS.
ERROR_SKEW = 5.0
ERROR_CORNER = "SS"
QUANTIZERS = ["g_row[0].u_row_quantizer", "g_row[1].u_row_quantizer", "g_row[2].u_row_quantizer", "g_row[3].u_row_quantizer"]
ERROR_BITS = 14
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


def measure(database, spef, work, mode, corner):
    table = work / f"{mode}_{corner}.txt"
    log = work / f"{mode}_{corner}.log"
    table.unlink(missing_ok=True)
    env = dict(os.environ, CHECK_DB=str(database), CLOCK_SPEF=str(spef or ""), CLOCK_MODE=mode, CLOCK_CORNER=corner,
               CLOCK_TABLE=str(table))
    with open(log, "w") as stream:
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                                     str(REPOSITORY / "flow/clock_latency.tcl")],
                                    stdout=stream, stderr=subprocess.STDOUT, env=env, timeout=1200, cwd=REPOSITORY)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{mode} {corner}: openroad ran past 1200 s, see {log}")
    if result.returncode or not table.exists():
        raise CannotRun(f"{mode} {corner}: openroad exited with {result.returncode}, see {log}")

    # A SPEF from another run of the flow names pins and nets that the
    # database lacks. OpenSTA only warns and leaves those wires out.
    if spef:
        for line in log.read_text().splitlines():
            if line.startswith("[WARNING") and str(spef) in line:
                raise CannotRun(f"{mode} {corner}: the SPEF does not match the database, {line}")
    header, *lines = table.read_text().splitlines()
    tree_cells = int(header.split()[-1])
    pins = []
    for line in lines:
        fields = line.split()
        if len(fields) != 5:
            raise CannotRun(f"{table}: cannot read '{line}'")
        clock, time, kind, region, pin = fields
        pins.append((clock, None if time == "-" else float(time), kind, region, pin.replace("\\", "")))
    return tree_cells, pins


def spread(registers):
    """Spread of (time, pin) pairs, with the instances of the earliest and latest."""
    earliest, latest = min(registers), max(registers)
    return latest[0] - earliest[0], f"earliest {earliest[1].rpartition('/')[0]}, latest {latest[1].rpartition('/')[0]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef", help="extracted wires, by default the .spef beside the database if there is one")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4, help="openroad sessions at once, one thread each")
    args = parser.parse_args()
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    database = pathlib.Path(args.database)
    spef = pathlib.Path(args.spef) if args.spef else database.with_suffix(".spef")
    if not args.spef and not spef.exists():
        spef = None
    wires = f"extracted wires from {spef}" if spef else "placement wire estimates, no SPEF beside it"

    try:
        if not database.exists():
            raise CannotRun(f"no database at {database}")
        if spef and not spef.exists():
            raise CannotRun(f"no SPEF at {spef}")
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {(mode, corner): pool.submit(measure, database, spef, work, mode, corner) for mode in MODES for corner in CORNERS}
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
            registers = [(time, region, pin) for name, time, kind, region, pin in pins if name == clock and kind == "register"]
            macros = [(time, region, pin) for name, time, kind, region, pin in pins if name == clock and kind == "macro"]
            if not registers:
                problems.append(f"{label} {clock}: no register is clocked")
                continue
            for kind, times in (("registers", [time for time, _, _ in registers]), ("macros", [time for time, _, _ in macros])):
                if times:
                    print(f"{mode:6} {corner:6} {clock:9} {len(times):>5} {kind:>8} {min(times):7.1f} {statistics.mean(times):7.1f} "
                          f"{max(times):7.1f} {max(times) - min(times):6.1f}")
            times = [time for time, _, _ in registers]
            if max(times) - min(times) > CLOCK_SKEW:
                problems.append(f"{label} {clock}: registers {max(times) - min(times):.1f} ps apart (at most {CLOCK_SKEW:g})")
            if corner == "SS" and max(times) > INSERTION_SS:
                problems.append(f"{label} {clock}: insertion delay up to {max(times):.1f} ps (at most {INSERTION_SS:g} at SS)")

            # Banks and ring
            spreads = []
            for region in REGIONS[clock]:
                inside = [(time, pin) for time, name, pin in registers if name == region]
                if not inside:
                    problems.append(f"{label} {clock}: no register in {region}")
                    continue
                skew, extremes = spread(inside)
                spreads.append(f"{region} {skew:.1f}")
                if corner == REGION_CORNER and skew > REGION_SKEW:
                    problems.append(f"{label} {clock}: {region} registers {skew:.1f} ps apart (at most {REGION_SKEW:g} at "
                                    f"{REGION_CORNER}), {extremes}")
            print(f"{'':23}region skew: {', '.join(spreads)}")

            # Quantizer error registers
            if clock == "clk":
                spreads = []
                for quantizer in QUANTIZERS:
                    prefix = f"{quantizer}.error["
                    inside = [(time, pin) for time, _, pin in registers if pin.startswith(prefix)]
                    if len(inside) != ERROR_BITS:
                        problems.append(f"{label} {clock}: {len(inside)} error registers in {quantizer}, not {ERROR_BITS}")
                        continue
                    skew, extremes = spread(inside)
                    spreads.append(f"{quantizer.partition('.')[0]} {skew:.1f}")
                    if corner == ERROR_CORNER and skew > ERROR_SKEW:
                        problems.append(f"{label} {clock}: {quantizer} error registers {skew:.1f} ps apart (at most {ERROR_SKEW:g} at "
                                        f"{ERROR_CORNER}), {extremes}")
                print(f"{'':23}quantizer error skew: {', '.join(spreads)}")

            # Macros
            leads = []
            for time, region, pin in macros:
                home = MACRO_REGIONS.get(region, region)
                inside = [other for other, name, _ in registers if name == home]
                if not inside:
                    problems.append(f"{label} {clock}: no register in {home} beside {pin}")
                    continue
                lead = statistics.mean(inside) - time
                leads.append(lead)
                if lead > MACRO_LEAD or lead < -MACRO_LAG:
                    problems.append(f"{label} {clock}: {pin} {lead:.1f} ps ahead of the mean of {home} (between {-MACRO_LAG:g} and {MACRO_LEAD:g})")
            if leads:
                print(f"{'':23}macros {min(leads):.1f} to {max(leads):.1f} ahead of their region")

    for problem in problems[:40]:
        print(f"  {problem}")
    if len(problems) > 40:
        print(f"  and {len(problems) - 40} more")
    bounds = (f"bounds: banks and ring {REGION_SKEW:g} ps at {REGION_CORNER}, quantizer error registers {ERROR_SKEW:g} ps at "
              f"{ERROR_CORNER}, whole clock {CLOCK_SKEW:g} ps, insertion {INSERTION_SS:g} ps at SS, "
              f"macros 0 to {MACRO_LEAD:g} ps ahead of their region")
    if problems:
        print(f"FAIL clock_skew: {len(problems)} misses over 2 modes and 3 corners ({bounds}), {database} with {wires}")
        return 1
    print(f"PASS clock_skew: 2 modes at SS, TT and FF ({bounds}), {database} with {wires}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
