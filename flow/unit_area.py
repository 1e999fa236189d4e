#!/usr/bin/env python3
"""Cells, flops, clock gates and standard-cell area by unit, from the
per-module statistics of a synthesis that keeps the hierarchy."""

import argparse
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
GATE = re.compile(r"^ICG")
CELL_LINE = re.compile(r"^\s+(\d+)\s+([0-9.Ee+-]+)\s+(\S+_ASAP7_75t_\S+)$")
# Units whose own modules are too small to list: their cells go to the parent
FOLDED = {"clock_gate", "sync_2ff"}


def read_modules(path):
    modules = {}
    name = None
    with open(path) as stat:
        for line in stat:
            header = re.match(r"^=== (\S+) ===$", line.strip())
            if header:
                name = header.group(1)
                modules[name] = {"cells": 0, "flops": 0, "gates": 0, "area": 0.0}
                continue
            if line.startswith("=== design hierarchy"):
                name = None
                continue
            cell = CELL_LINE.match(line.rstrip("\n"))
            if name and cell:
                count, area, master = int(cell.group(1)), float(cell.group(2)), cell.group(3)
                entry = modules[name]
                entry["cells"] += count
                entry["area"] += area
                if FLOP.match(master):
                    entry["flops"] += count
                if GATE.match(master):
                    entry["gates"] += count
    return modules


def unit_of(module):
    """Unit name and instance path of a uniquified module name."""
    if "$" not in module:
        return module, ""
    base, path = module.split("$", 1)
    path = path.split(".", 1)[1] if "." in path else ""
    return base, path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stat", required=True, help="yosys stat report of the hierarchical synthesis")
    parser.add_argument("--top", default="drumlin_rast")
    args = parser.parse_args()

    modules = read_modules(args.stat)
    if args.top not in modules or len(modules) < 2:
        print(f"FAIL unit_area: {args.stat} holds no per-module statistics of {args.top}")
        return 1

    path_unit = {}
    for module in modules:
        base, path = unit_of(module)
        path_unit[path] = base
    table = defaultdict(lambda: {"instances": 0, "cells": 0, "flops": 0, "gates": 0, "area": 0.0})
    for module, entry in modules.items():
        base, path = unit_of(module)
        unit = base
        if base in FOLDED:
            unit = "top"
            parent = path
            while "." in parent:
                parent = parent.rsplit(".", 1)[0]
                if parent in path_unit:
                    unit = path_unit[parent]
                    break
        elif module == args.top:
            unit = "top"
        row = table[unit]
        if unit == base:
            row["instances"] += 1
        for key in ("cells", "flops", "gates", "area"):
            row[key] += entry[key]

    total = {key: sum(row[key] for row in table.values()) for key in ("cells", "flops", "gates", "area")}
    print(f"{'unit':16s} {'inst':>4s} {'cells':>7s} {'flops':>6s} {'gates':>5s} {'area um2':>9s}")
    for unit, row in sorted(table.items(), key=lambda item: -item[1]["area"]):
        print(f"{unit:16s} {row['instances']:4d} {row['cells']:7d} {row['flops']:6d} {row['gates']:5d} {row['area']:9.1f}")
    print(f"{'total':16s} {'':4s} {total['cells']:7d} {total['flops']:6d} {total['gates']:5d} {total['area']:9.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
