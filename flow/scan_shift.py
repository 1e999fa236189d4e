#!/usr/bin/env python3
"""Scan shift simulation through every chain of a database's netlist (Icarus, kit cell models)."""

import argparse
import concurrent.futures
import os
import pathlib
import random
import re
import subprocess
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CHAIN_CLOCKS = ["clk"] * 7 + ["ring_clk"]
EXTRA_CYCLES = 256


class CannotRun(Exception):
    pass


def run(command, log, timeout, env=None):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode:
        raise CannotRun(f"{command[0]} exited with {result.returncode}, see {log}")


def read_chains(path):
    """Flop names of each chain in shift order, from the chain list of the stitching step."""
    if not path.exists():
        raise CannotRun(f"no chain list at {path}")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CannotRun(f"{path}:{number}: cannot read '{line}'")
        chain, position, clock, name = int(fields[0]), int(fields[1]), fields[2], fields[3].replace("\\", "")
        flops = chains.setdefault(chain, {"clock": clock, "flops": []})
        if clock != flops["clock"] or position != len(flops["flops"]):
            raise CannotRun(f"{path}:{number}: chain {chain} breaks its order or changes clock")
        flops["flops"].append(name)
    if sorted(chains) != list(range(len(CHAIN_CLOCKS))):
        raise CannotRun(f"{path} lists chains {sorted(chains)}, not 0 to {len(CHAIN_CLOCKS) - 1}")
    for chain, clock in enumerate(CHAIN_CLOCKS):
        if chains[chain]["clock"] != clock:
            raise CannotRun(f"chain {chain} is on {chains[chain]['clock']}, not {clock}")
    return chains


def netlist_instances(path):
    text = path.read_text()
    return {match.replace("\\", "") for match in re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", text, re.M)}


def delay_of(observed, pattern, chain):
    """The shift delay and inversion under which scan_out repeats scan_in, or None."""
    cycles = len(pattern)
    for delay in range(cycles - 64):
        for inversion in (0, 1):
            if all(observed[cycle][chain] == str(int(pattern[cycle - delay][chain]) ^ inversion)
                   for cycle in range(delay, cycles)):
                return delay, inversion
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4, help="simulations at once, one thread each")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each simulation")
    args = parser.parse_args()
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    try:
        database = pathlib.Path(args.database)
        if not database.exists():
            raise CannotRun(f"no database at {database}")
        chains = read_chains(pathlib.Path(args.chains))

        # Netlist and cell models
        netlist = work / "netlist.v"
        netlist.unlink(missing_ok=True)
        env = dict(os.environ, NETLIST_DB=str(database), NETLIST_FILE=str(netlist))
        run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", str(REPOSITORY / "flow/write_netlist.tcl")],
            work / "netlist.log", 600, env)
        if not netlist.exists():
            raise CannotRun(f"openroad wrote no netlist, see {work / 'netlist.log'}")
        instances = netlist_instances(netlist)
        absent = [name for chain in chains.values() for name in chain["flops"] if name not in instances]
        if absent:
            raise CannotRun(f"{len(absent)} flops of the chain list are not in the netlist, e.g. {absent[0]}")
        models = work / "cells.v"
        run([sys.executable, str(REPOSITORY / "flow/cell_models.py"), "--flow-home", os.environ.get("FLOW_HOME", ""),
             "--netlist", str(netlist), "--output", str(models)], work / "cells.log", 120)
        kit_files = (work / "cells.v.files").read_text().split()

        # Patterns
        # Each simulation shifts random bits through its own chains and zeros
        # through the others, which keeps the activity, and so the run time,
        # of each down. Every pattern is longer than the longest chain by EXTRA_CYCLES.
        longest = max(len(chain["flops"]) for chain in chains.values())
        cycles = longest + EXTRA_CYCLES
        generator = random.Random(args.seed)
        random_bits = [[generator.choice("01") for _ in CHAIN_CLOCKS] for _ in range(cycles)]
        groups = [list(range(len(CHAIN_CLOCKS)))[part::args.jobs] for part in range(args.jobs)]
        pattern = [[None] * len(CHAIN_CLOCKS) for _ in range(cycles)]

        # Simulation
        binary = work / "scan_shift.vvp"
        binary.unlink(missing_ok=True)
        macro_models = sorted(str(path) for path in (REPOSITORY / "tb/models").glob("*.v"))
        run(["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb", str(REPOSITORY / "tb/scan_shift_tb.sv"),
             str(netlist), str(models), *kit_files, *macro_models], work / "compile.log", 600)
        runs = []
        for part, group in enumerate(groups):
            words = [["1" if chain in group and bits[chain] == "1" else "0" for chain in range(len(CHAIN_CLOCKS))] for bits in random_bits]
            pattern_file = work / f"pattern_{part}.txt"
            # $readmemb puts the leftmost character in the highest bit, chain 7.
            pattern_file.write_text("".join("".join(reversed(word)) + "\n" for word in words))
            trace = work / f"trace_{part}.txt"
            trace.unlink(missing_ok=True)
            runs.append((group, words, trace, work / f"simulation_{part}.log",
                         ["vvp", "-n", str(binary), f"+pattern={pattern_file}", f"+trace={trace}", f"+cycles={cycles}"]))
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for future in [pool.submit(run, command, log, args.timeout) for _, _, _, log, command in runs]:
                future.result()

        observed = [[None] * len(CHAIN_CLOCKS) for _ in range(cycles)]
        for group, words, trace, log, _ in runs:
            if "SCAN DONE" not in log.read_text() or not trace.exists():
                raise CannotRun(f"the simulation did not finish, see {log}")
            # Trace words are written with chain 7 leftmost.
            lines = [line.strip()[::-1] for line in trace.read_text().splitlines()]
            if len(lines) != cycles or any(len(line) != len(CHAIN_CLOCKS) for line in lines):
                raise CannotRun(f"{trace} holds {len(lines)} lines, not {cycles} of {len(CHAIN_CLOCKS)} bits")
            for cycle in range(cycles):
                for chain in group:
                    observed[cycle][chain] = lines[cycle][chain]
                    pattern[cycle][chain] = words[cycle][chain]
    except (CannotRun, OSError) as error:
        print(f"FAIL scan_shift: {error}")
        return 1

    # Compare
    # Each SDFH stores its SI and drives QN, so a chain of L flops inverts L
    # times, and the bit shifted in before edge n is at scan_out after edge n + L - 1.
    failed = []
    total = 0
    for chain, entry in sorted(chains.items()):
        length = len(entry["flops"])
        total += length
        inversion = length % 2
        delay = length - 1
        wrong = [cycle for cycle in range(delay, cycles)
                 if observed[cycle][chain] != str(int(pattern[cycle - delay][chain]) ^ inversion)]
        unknown = sum(observed[cycle][chain] not in "01" for cycle in range(delay, cycles))
        compared = cycles - delay
        words = f"chain {chain} on {entry['clock']}: {length} flops, {'odd' if inversion else 'even'} inversions, {compared} bits compared"
        if not wrong:
            print(f"PASS {words}")
            continue
        found = delay_of(observed, pattern, chain)
        seen = "no shift delay matches" if found is None else \
            f"scan_out matches scan_in after {found[0] + 1} flops with {'odd' if found[1] else 'even'} inversions"
        print(f"FAIL {words}, {len(wrong)} wrong ({unknown} unknown), first at cycle {wrong[0]}; {seen}")
        failed.append(chain)

    lengths = ", ".join(str(len(chains[chain]["flops"])) for chain in sorted(chains))
    if failed:
        print(f"FAIL scan_shift: {len(failed)} of 8 chains ({', '.join(map(str, failed))}) do not shift ({total} flops; lengths {lengths})")
        return 1
    print(f"PASS scan_shift: 8 chains shift {total} flops at 100 MHz (lengths {lengths}), {args.database}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
