#!/usr/bin/env python3
"""Power by unit: the locked bench's workload on a hierarchical synthesized netlist, or sign-off's instance power of a flat one."""

import argparse
import gzip
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time
import tomllib
from collections import Counter, defaultdict

from reset_traffic import GATE_MODEL, CannotRun, run
from unit_area import FOLDED, read_modules, unit_of

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
SIGNOFF_CONFIG = REPOSITORY / "signoff/drumlin_rast.toml"
WINDOW = REPOSITORY / "flow/unit_power_window.sv"
MAIN = REPOSITORY / "flow/unit_power_main.cpp"
TCL = REPOSITORY / "flow/unit_power.tcl"
BENCH_SCOPE = "drumlin_tb/dut"
TOP = "drumlin_rast"

LIBRARY_PARTS = (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                 ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz"))
MACROS = {"fakeram_256x128", "fakeram_256x64"}
MACRO_LIBRARIES = tuple(f"{macro}.lib" for macro in sorted(MACROS))
CORNER_TAGS = {"SS": "ss|slow|wc", "TT": "tt|typ|tc", "FF": "ff|fast|bc"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
GROUPS = ("clock", "sequential", "combinational", "macro")
COLUMNS = (("clock", "clock"), ("sequential", "register"), ("combinational", "logic"), ("macro", "macro"))
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


# Sign-off settings

def signoff_power():
    """The [power] keys of the sign-off configuration and its included files."""
    power = {}
    pending = [SIGNOFF_CONFIG]
    while pending:
        path = pending.pop(0)
        if not path.exists():
            raise CannotRun(f"no sign-off configuration {path}")
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
        include = config.get("include", [])
        pending += [REPOSITORY / name for name in ([include] if isinstance(include, str) else include)]
        for key, value in config.get("power", {}).items():
            if isinstance(value, dict):
                power.setdefault(key, {}).update(value)
            else:
                power[key] = value
    return power


def corner_tag(power):
    name = power.get("corner", "TT")
    for tag, words in CORNER_TAGS.items():
        if re.search(rf"(?<![a-z])({words})(?![a-z])", name, re.I):
            return tag
    raise CannotRun(f"the sign-off power corner {name} is none of SS, TT and FF")


def liberty_files(tag, cells):
    """The kit's files of the corner for RVT and each threshold flavour in use, and the macros' files."""
    flavours = ["RVT"] + [name for end, name in (("L", "LVT"), ("SL", "SLVT"), ("SRAM", "SRAM"))
                          if any(cell.endswith(f"_ASAP7_75t_{end}") for cell in cells)]
    folder = pathlib.Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/lib/NLDM"
    files = [folder / f"asap7sc7p5t_{part}_{flavour}_{tag}_nldm_{end}" for flavour in flavours for part, end in LIBRARY_PARTS]
    files += [folder / name for name in MACRO_LIBRARIES]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise CannotRun(f"no Liberty file {missing[0]} (is FLOW_HOME set?)")
    return files


# Liberty

LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', re.M)
# Some of the kit's files end an attribute at the line without a semicolon.
LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;\n]*)')


def read_liberty(files, wanted):
    """Area, pins, state groups and kind of each wanted cell that the files hold."""
    cells = {}
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt", errors="replace") as stream:
            text = stream.read()
        for header in LIBERTY_CELL.finditer(text):
            name = header.group(1)
            if name not in wanted or name in cells:
                continue
            depth = 1
            for brace in re.compile(r"[{}]").finditer(text, header.end()):
                depth += 1 if brace.group() == "{" else -1
                if depth == 0:
                    break
            else:
                raise CannotRun(f"{path}: cell {name} is not closed")
            cells[name] = parse_cell(text[header.end():brace.start()])
    return cells


def parse_cell(body):
    cell = {"area": 0.0, "pins": {}, "ff": None, "latch": None, "gate": False, "macro": False, "statetable": False}
    stack = [("cell", None)]
    for match in LIBERTY_TOKEN.finditer(body):
        group, argument, close, key, value = match.groups()
        if group:
            name = argument.strip().strip('"')
            stack.append((group, name))
            if group in ("pin", "bus"):
                cell["pins"].setdefault(name, {})
            elif group in ("ff", "latch"):
                cell[group] = {"state": [part.strip() for part in name.split(",")]}
            elif group == "memory":
                cell["macro"] = True
            elif group == "statetable":
                cell["statetable"] = True
            continue
        if close:
            if len(stack) > 1:
                stack.pop()
            continue
        kind, name = stack[-1]
        value = value.strip().strip('"').strip()
        if kind == "cell":
            if key == "area":
                cell["area"] = float(value)
            elif key == "clock_gating_integrated_cell":
                cell["gate"] = True
            elif key in ("is_macro_cell", "interface_timing") and value == "true":
                cell["macro"] = True
        elif kind in ("pin", "bus") and len(stack) == 2 and key in ("direction", "function", "state_function"):
            cell["pins"][name][key] = value
        elif kind in ("ff", "latch"):
            cell[kind][key] = value
    return cell


# Zero-delay cell models for Verilator

def expression(text, cell):
    """A Liberty function in Verilog."""
    if re.search(r"[A-Za-z0-9_)]\s+[A-Za-z0-9_(!]", text) or re.search(r"[^\w\s()!*+^&|~]", text):
        raise CannotRun(f"cannot turn the function '{text}' of {cell} into Verilog")
    text = re.sub(r"\b([01])\b", r"1'b\1", text)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def edge(text, cell):
    match = re.fullmatch(r"\s*(!?)\s*\(?\s*(\w+)\s*\)?\s*", text)
    if not match:
        raise CannotRun(f"{cell}: cannot model the control '{text}'")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


def cell_model(name, cell):
    pins = {pin: attributes for pin, attributes in cell["pins"].items() if attributes.get("direction") != "internal"}
    if cell["gate"]:
        if set(pins) != {"GCLK", "ENA", "SE", "CLK"}:
            raise CannotRun(f"clock gate {name} has pins {sorted(pins)}, not GCLK, ENA, SE and CLK")
        return GATE_MODEL.format(name=name)
    if cell["statetable"] or cell["macro"]:
        raise CannotRun(f"no model for {name}")
    lines = [f"module {name} ({', '.join(pins)});"]
    for pin, attributes in pins.items():
        direction = attributes.get("direction")
        if direction not in ("input", "output"):
            raise CannotRun(f"{name}: pin {pin} has direction {direction}")
        lines.append(f"  {direction} {pin};")
    if cell["ff"]:
        flop = cell["ff"]
        state, inverse = (flop["state"] + [None])[:2]
        lines.append(f"  reg {state};")
        if inverse:
            lines.append(f"  wire {inverse} = ~{state};")
        events = [edge(flop["clocked_on"], name)]
        branches = []
        clear, preset = flop.get("clear"), flop.get("preset")
        if clear and preset:
            both = {"L": "1'b0", "H": "1'b1"}.get(flop.get("clear_preset_var1", "L"), "1'b0")
            branches.append(f"if (({expression(clear, name)}) && ({expression(preset, name)})) {state} <= {both};")
        for control, value in ((clear, "1'b0"), (preset, "1'b1")):
            if control:
                events.append(edge(control, name))
                branches.append(f"if ({expression(control, name)}) {state} <= {value};")
        branches.append(f"{state} <= {expression(flop['next_state'], name)};")
        lines.append(f"  always @({' or '.join(events)})")
        lines.append("    " + "\n    else ".join(branches))
    elif cell["latch"]:
        latch = cell["latch"]
        state = latch["state"][0]
        lines.append(f"  reg {state};")
        lines.append(f"  always_latch if ({expression(latch['enable'], name)}) {state} = {expression(latch['data_in'], name)};")
    for pin, attributes in pins.items():
        if attributes.get("direction") != "output":
            continue
        if "function" not in attributes:
            raise CannotRun(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(attributes['function'], name)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(cells, library, path):
    missing = sorted(cell for cell in cells if cell not in library)
    if missing:
        raise CannotRun(f"no Liberty for the cells {', '.join(missing[:5])}")
    header = "// Generated by flow/unit_power.py from the corner's Liberty: zero-delay models for Verilator\n`timescale 1ns/1ps\n"
    path.write_text(header + "\n".join(cell_model(cell, library[cell]) for cell in sorted(cells)))


# Units

def unit_paths(stat):
    """Instance path of every module of a hierarchical synthesis and the unit that it counts for."""
    if not stat.exists():
        raise CannotRun(f"no statistics at {stat}, make unit-area writes them")
    modules = read_modules(stat)
    if TOP not in modules or len(modules) < 2:
        raise CannotRun(f"{stat} holds no per-module statistics of {TOP}")
    paths = {}
    for module in modules:
        base, path = unit_of(module)
        if path:
            paths[path] = base
    units = {}
    instances = Counter()
    for path, base in paths.items():
        unit = base
        if base in FOLDED:
            unit = "top"
            parent = path
            while "." in parent:
                parent = parent.rsplit(".", 1)[0]
                if parent in paths and paths[parent] not in FOLDED:
                    unit = paths[parent]
                    break
        else:
            instances[unit] += 1
        units[path] = unit
    return units, instances


def unit_by_name(name, units):
    """The unit of the longest module path that the name begins with."""
    name = name.replace("/", ".")
    while True:
        if name in units:
            return units[name]
        if "." not in name:
            return None
        name = name.rsplit(".", 1)[0]


# Instance power

def read_instances(path):
    if not path.exists():
        raise CannotRun(f"no instance power at {path}")
    rows = {}
    header = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            if fields != HEADER:
                raise CannotRun(f"{path}:{number}: the header is not {' '.join(HEADER)}")
            header = fields
            continue
        try:
            if len(fields) != len(HEADER):
                raise ValueError
            rows[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
        except ValueError:
            raise CannotRun(f"{path}:{number}: cannot read '{line[:80]}'")
    if not rows:
        raise CannotRun(f"{path} lists no instance")
    return rows


def tabulate(rows, library, group_of, unit_of_instance, macro_mw, unit_instances, linked=frozenset()):
    """Area and power of each unit, in um2 and mW; instances without a unit go to None."""
    table = defaultdict(lambda: {"cells": 0, "area": 0.0, **{group: 0.0 for group in GROUPS},
                                 "macro_liberty": 0.0, "macro_estimate": 0.0, "linked": 0.0})
    for name, (cell, _, _, _, total) in rows.items():
        unit = unit_of_instance(name)
        row = table[unit]
        group = group_of(name, cell)
        milliwatts = total * 1e3
        if group == "macro":
            row["macro_liberty"] += milliwatts
            estimate = macro_mw.get(cell, 0.0)
            row["macro_estimate"] += estimate
            milliwatts += estimate
        else:
            row["cells"] += 1
            row["area"] += library[cell]["area"] if cell in library else 0.0
        row[group] += milliwatts
        if name in linked:
            row["linked"] += milliwatts
    result = {}
    for unit, row in table.items():
        row["total"] = sum(row[group] for group in GROUPS)
        row["instances"] = unit_instances.get(unit, 0)
        result["unattributed" if unit is None else unit] = row
    return result


def print_table(table, title, linked=False):
    print(title)
    columns = "".join(f" {label:>9s}" for _, label in COLUMNS)
    print(f"{'unit':16s} {'inst':>4s} {'cells':>7s} {'area um2':>9s}{columns} {'total mW':>9s}"
          + (f" {'linked mW':>9s}" if linked else ""))
    order = sorted((unit for unit in table if unit != "unattributed"), key=lambda unit: -table[unit]["total"])
    if "unattributed" in table:
        order.append("unattributed")
    totals = defaultdict(float)
    for unit in order:
        row = table[unit]
        for key in ("cells", "area", "total", "linked", *GROUPS):
            totals[key] += row[key]
        values = "".join(f" {row[group]:9.3f}" for group, _ in COLUMNS)
        print(f"{unit:16s} {row['instances']:4d} {row['cells']:7d} {row['area']:9.1f}{values} {row['total']:9.3f}"
              + (f" {row['linked']:9.3f}" if linked else ""))
    values = "".join(f" {totals[group]:9.3f}" for group, _ in COLUMNS)
    print(f"{'total':16s} {'':4s} {int(totals['cells']):7d} {totals['area']:9.1f}{values} {totals['total']:9.3f}"
          + (f" {totals['linked']:9.3f}" if linked else ""))
    return totals


# Synthesized netlist: simulation and OpenSTA

def simulate(netlist, library_cells, work, power, timeout):
    """The workload's run on the netlist with SAIF activity in its window; the bench's log."""
    design = json.loads((REPOSITORY / "design.json").read_text())
    period_ns = float(design["clocks"][0]["period_ns"])
    bench = [REPOSITORY / name for name in design["bench"]["files"]]
    models = work / "cells.v"
    write_models(library_cells[0], library_cells[1], models)
    macro_models = sorted(REPOSITORY.glob("tb/models/*.v"))

    objects = work / "objects"
    shutil.rmtree(objects, ignore_errors=True)
    compile_log = work / "compile.log"
    status = run(["verilator", "--cc", "--exe", "--build", "--timing", "-j", "4", "--trace-saif", "--trace-underscore",
                  "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "--prefix", "Vdrumlin_tb",
                  "--Mdir", str(objects), "-o", "bench",
                  *map(str, [REPOSITORY / "rtl/drumlin_pkg.sv", netlist, models, *macro_models, *bench, WINDOW, MAIN])],
                 compile_log, 3600, work)
    binary = objects / "bench"
    if status or not binary.exists():
        errors = [line for line in compile_log.read_text(errors="replace").splitlines() if line.startswith("%Error")]
        raise CannotRun(f"verilator cannot build the bench on the netlist: {errors[0] if errors else 'see ' + str(compile_log)}")
    built = time.monotonic()

    saif = work / "activity.saif"
    saif.unlink(missing_ok=True)
    plusargs = ["+" + argument.lstrip("+") for argument in power.get("workload", "test=workload").split()]
    log = work / "simulation.log"
    status = run(["stdbuf", "-oL", str(binary), *plusargs, f"+period_ns={period_ns}", f"+saif={saif}"], log, timeout, work)
    text = log.read_text(errors="replace")
    bench_lines = [line for line in text.splitlines() if line.strip() and not line.startswith(("- ", "PROGRESS", "WINDOW"))]
    errors = [line for line in bench_lines if line.startswith("ERROR") or "%Error" in line]
    if status or errors or not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        raise CannotRun(f"the workload fails on the netlist (exit {status}): "
                        f"{errors[0] if errors else bench_lines[-1] if bench_lines else 'no output'}, see {log}")
    clock = re.search(r"clk period ([0-9.]+) ns", text)
    if not clock or abs(float(clock.group(1)) - period_ns) > 0.01 * period_ns:
        raise CannotRun(f"the bench did not run clk at {period_ns} ns")
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) ([-0-9.]+)$", text, re.M)}
    window = {kind: float(value) for kind, value in re.findall(r"^WINDOW (open|close) ([0-9.]+) ns", text, re.M)}
    for kind, key in (("open", "from_ns"), ("close", "to_ns")):
        figure = power.get(key)
        if kind not in window:
            raise CannotRun(f"the activity window never {'opened' if kind == 'open' else 'closed'}, see {log}")
        if isinstance(figure, str) and (figure not in figures or abs(figures[figure] - window[kind]) > 1.0):
            raise CannotRun(f"the window {kind}s at {window[kind]} ns, not at the bench's {figure} "
                            f"{figures.get(figure, 'unprinted')}")
    if not saif.exists() or saif.stat().st_size == 0:
        raise CannotRun(f"the simulation wrote no activity to {saif}")
    bits = window_saif(saif, work / "window.saif", round(window["open"] * 1000), round(window["close"] * 1000))
    return {"saif_bits": bits, "period_ns": period_ns, "window_ns": [window["open"], window["close"]], "cycles": figures.get("cycles"),
            "build_s": round(built - START), "run_s": round(time.monotonic() - built)}


def window_saif(source, target, start_ps, end_ps):
    """The bench's scope of Verilator's SAIF, timed over the window alone."""
    # Verilator counts every bit as low from time 0 until the file opens, and
    # writes each top module as an instance of its own, which OpenSTA cannot
    # read. So the duration and low times are set to the window's, and only
    # the bench is kept. A bit high at the opening keeps one toggle too many.
    duration = end_ps - start_ps
    kept = 0
    depth = 0
    keep = False
    with open(source) as reading, open(target, "w") as writing:
        for line in reading:
            opening = depth
            plain = re.sub(r"\\.", "", line)
            depth += plain.count("(") - plain.count(")")
            if opening == 1:
                keep = not line.lstrip().startswith("(INSTANCE") or line.strip() == "(INSTANCE drumlin_tb"
            if opening >= 1 and not keep:
                continue
            if line.startswith("(DURATION"):
                line = f"(DURATION {duration})\n"
            elif "(T1 " in line:
                high = int(re.search(r"\(T1 (\d+)\)", line).group(1))
                line = re.sub(r"\(T0 \d+\)", f"(T0 {duration - high})", line)
                kept += 1
            writing.write(line)
    if depth != 0 or not kept:
        raise CannotRun(f"cannot read the SAIF {source}")
    return kept


def opensta(netlist, libraries, saif, work, clock_slew_ps):
    """Groups with the functional SDC, then instance power with the simulated activity."""
    # OpenSTA takes no annotated activity on a macro's clocked outputs, so
    # for the power their arcs become combinational in a copy, as sign-off
    # does. The groups need the real arcs, or the clock would pass the macros.
    powered = list(libraries)
    for index, path in enumerate(powered):
        if path.name in MACRO_LIBRARIES:
            copy = work / path.name
            copy.write_text(re.sub(r'timing_type\s*:\s*"?(rising|falling)_edge"?', "timing_type : combinational",
                                   path.read_text()))
            powered[index] = copy
    env = dict(os.environ, FLOW_DIR=str(REPOSITORY / "flow"), UNIT_POWER_NETLIST=str(netlist),
               UNIT_POWER_SAIF=str(saif), UNIT_POWER_SCOPE=BENCH_SCOPE, UNIT_POWER_CLOCK_SLEW=str(clock_slew_ps / 1000))
    for phase, files in (("groups", libraries), ("power", powered)):
        env["UNIT_POWER_LIBS"] = " ".join(map(str, files))
        log = work / f"sta_{phase}.log"
        (work / ("groups.txt" if phase == "groups" else "instances.tsv")).unlink(missing_ok=True)
        with open(log, "w") as stream:
            try:
                status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", "4", str(TCL)], cwd=work,
                                        env=dict(env, UNIT_POWER_PHASE=phase), stdout=stream, stderr=subprocess.STDOUT,
                                        timeout=1800).returncode
            except subprocess.TimeoutExpired:
                raise CannotRun(f"OpenSTA ran past 1800 s, see {log}")
        text = log.read_text(errors="replace")
        if status or re.search(r"^Error", text, re.M):
            error = re.search(r"^Error.*$", text, re.M)
            raise CannotRun(f"OpenSTA fails in its {phase} session: {error.group(0) if error else 'exit ' + str(status)}, see {log}")
        if phase == "groups":
            clocks = {name: float(period) for name, period in re.findall(r"^CLOCK (\S+) (\S+)$", text, re.M)}
            sdc = (work / "mode.sdc").read_text().replace("\\\n", " ")
            ports = re.findall(r"^set_(?:load|drive|driving_cell|input_transition) .*\[get_ports .*\n", sdc, re.M)
            if not ports:
                raise CannotRun("the functional SDC sets no port load or driver")
            (work / "ports.sdc").write_text("".join(ports))
    unknown = sorted(set(re.findall(r"^NO LIBERTY (\S+)$", text, re.M)))
    if unknown:
        raise CannotRun(f"the corner has no Liberty for {', '.join(unknown[:3])}")
    pins = int(re.search(r"^PINS (\d+)$", text, re.M).group(1))
    design = re.search(r"^DESIGN total \S+ \S+ \S+ (\S+)$", text, re.M)
    clock_pins = int(re.search(r"^CLOCK PINS (\d+)", text, re.M).group(1))
    slow = int(re.search(r"^SLOW PINS (\d+)$", text, re.M).group(1))
    unannotated = len((work / "unannotated.txt").read_text().splitlines())
    groups = {}
    for line in (work / "groups.txt").read_text().splitlines():
        group, name = line.split(" ", 1)
        groups[name] = group
    return clocks, groups, {"pins": pins, "unannotated": unannotated, "clock_pins": clock_pins, "slow_pins": slow,
                            "design_w": float(design.group(1))}


def synthesized(args):
    netlist = pathlib.Path(args.netlist).resolve()
    if not netlist.exists():
        raise CannotRun(f"no netlist at {netlist}, make unit-area writes it")
    stat = pathlib.Path(args.stat or netlist.parent / "report/synth_stat.txt")
    units, unit_instances = unit_paths(stat)
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    power = signoff_power()
    tag = corner_tag(power)

    text = netlist.read_text()
    if not re.search(rf"^module\s+{TOP}\b", text, re.M):
        raise CannotRun(f"{netlist} has no module {TOP}")
    if not re.search(r"^module\s+\\", text, re.M):
        raise CannotRun(f"{netlist} keeps no hierarchy; give a flat netlist with --instances")
    cells = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.M))
    del text
    libraries = liberty_files(tag, cells)
    library = read_liberty(libraries, cells | MACROS)
    run_figures = simulate(netlist, (cells, library), work, power, args.timeout)
    clocks, groups, session = opensta(netlist, libraries, work / "window.saif", work, args.clock_slew_ps)
    pins, unannotated, design_w = session["pins"], session["unannotated"], session["design_w"]

    # The workload must run the SDC's core clock.
    if abs(clocks.get("clk", 0.0) - run_figures["period_ns"]) > 0.01 * run_figures["period_ns"]:
        raise CannotRun(f"the SDC's clk period {clocks.get('clk')} ns differs from the run's {run_figures['period_ns']} ns")
    if not pins or unannotated > 0.05 * pins:
        raise CannotRun(f"{unannotated} of {pins} pins have no simulated activity, see {work / 'unannotated.txt'}")

    rows = read_instances(work / "instances.tsv")
    listed = sum(row[4] for row in rows.values())
    if abs(listed - design_w) > 1e-3 * design_w:
        raise CannotRun(f"instance power adds up to {listed * 1e3:.3f} mW, the design's to {design_w * 1e3:.3f} mW")

    def group_of(name, cell):
        return "macro" if library.get(cell, {}).get("macro") else groups.get(name, "combinational")

    table = tabulate(rows, library, group_of, lambda name: unit_by_name(name, units) or "top",
                     power.get("macro_mw", {}), unit_instances)
    return table, {"mode": "synthesized", "netlist": str(netlist), "corner": tag, "pins": pins,
                   "annotated_pct": round(100 * (1 - unannotated / pins), 2), "clock_slew_ps": args.clock_slew_ps,
                   "clock_pins": session["clock_pins"], "slow_pins": session["slow_pins"], **run_figures}


# Flat netlist: connectivity

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_?]+|\d+|\[[^\]]*\]|[(){},.;=:#]|\S")


def flat_netlist(path):
    """Instances with their cell and pin connections, and the top's ports, of a flat Verilog netlist."""
    if not path.exists():
        raise CannotRun(f"no netlist at {path}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", path.read_text(), flags=re.S)
    modules = re.findall(r"^\s*module\s+(\\\S+|\w+)", text, re.M)
    if modules != [TOP]:
        raise CannotRun(f"{path} holds the modules {', '.join(modules[:4])}, not {TOP} alone")
    body = text[text.index("module"):]
    tokens = VERILOG_TOKEN.findall(body)
    widths = {}
    ports = {}
    aliases = {}
    instances = {}
    position = 0

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
            if position >= len(tokens):
                raise CannotRun(f"{path}: a statement is not closed: {' '.join(tokens[start:start + 8])}")
        position += 1
        return tokens[start:position - 1]

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def bits(expression):
        """Net bit names of a connection expression, in order; None for a constant bit."""
        found = []
        index = 0
        while index < len(expression):
            token = expression[index]
            if token in "{},":
                index += 1
                continue
            if re.match(r"\d", token):
                match = re.match(r"(\d+)'[bB]([01xXzZ_]+)", token)
                found += [None] * (int(match.group(1)) if match else 1)
                index += 1
                continue
            net = name(token)
            select = expression[index + 1] if index + 1 < len(expression) and expression[index + 1].startswith("[") else None
            if select:
                index += 1
                limits = [int(value) for value in select[1:-1].split(":")]
                if len(limits) == 1:
                    found.append(f"{net}[{limits[0]}]")
                else:
                    step = -1 if limits[0] > limits[1] else 1
                    found += [f"{net}[{bit}]" for bit in range(limits[0], limits[1] + step, step)]
            elif net in widths:
                high, low = widths[net]
                step = -1 if high > low else 1
                found += [f"{net}[{bit}]" for bit in range(high, low + step, step)]
            else:
                found.append(net)
            index += 1
        return found

    statement()
    while position < len(tokens):
        if tokens[position] == "endmodule":
            break
        words = statement()
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire", "reg"):
            declared = words[1:]
            if declared and declared[0].startswith("["):
                high, low = (int(value) for value in declared[0][1:-1].split(":"))
                declared = declared[1:]
            else:
                high = low = None
            for token in declared:
                if token == ",":
                    continue
                if high is not None:
                    widths[name(token)] = (high, low)
                if keyword != "wire" and keyword != "reg":
                    ports[name(token)] = keyword
        elif keyword == "assign":
            split = words.index("=")
            for left, right in zip(bits(words[1:split]), bits(words[split + 1:])):
                if left and right:
                    aliases.setdefault(left, set()).add(right)
                    aliases.setdefault(right, set()).add(left)
        elif len(words) >= 3 and words[2] == "(":
            cell, instance = words[0], name(words[1])
            pins = {}
            index = 3
            while index < len(words) - 1:
                if words[index] == ".":
                    pin = words[index + 1]
                    depth = 0
                    end = index + 2
                    while True:
                        depth += {"(": 1, ")": -1}.get(words[end], 0)
                        if depth == 0:
                            break
                        end += 1
                    pins[pin] = bits(words[index + 3:end])
                    index = end + 1
                else:
                    index += 1
            instances[instance] = (cell, pins)
        else:
            raise CannotRun(f"{path}: cannot read the statement '{' '.join(words[:8])}'")

    # Nets joined by assigns become one
    root = {}
    for start in aliases:
        if start in root:
            continue
        stack = [start]
        root[start] = start
        while stack:
            for other in aliases[stack.pop()]:
                if other not in root:
                    root[other] = start
                    stack.append(other)
    for port, direction in list(ports.items()):
        if port in widths:
            high, low = widths[port]
            step = -1 if high > low else 1
            del ports[port]
            ports.update({f"{port}[{bit}]": direction for bit in range(high, low + step, step)})
    return instances, ports, root


def connectivity(instances, ports, root, library):
    """Output and input nets of each instance, and the drivers and loads of each net."""
    outputs, inputs = {}, {}
    drivers, loads = defaultdict(set), defaultdict(set)
    for instance, (cell, pins) in instances.items():
        if cell not in library:
            raise CannotRun(f"no Liberty for the cell {cell} of {instance}")
        outputs[instance], inputs[instance] = defaultdict(list), defaultdict(list)
        for pin, nets in pins.items():
            direction = library[cell]["pins"].get(pin, {}).get("direction")
            if direction not in ("input", "output"):
                raise CannotRun(f"{instance}: the cell {cell} has no pin {pin} with a direction")
            for net in nets:
                if net is None:
                    continue
                net = root.get(net, net)
                if direction == "output":
                    outputs[instance][pin].append(net)
                    drivers[net].add(instance)
                else:
                    inputs[instance][pin].append(net)
                    loads[net].add(instance)
    for port, direction in ports.items():
        net = root.get(port, port)
        (drivers if direction == "input" else loads)[net].add(f"port {port}")
    return outputs, inputs, drivers, loads


def clock_network(instances, library, outputs, inputs, loads, clock_ports, root):
    """Instances with a clock on an output: clock buffers, inverters and gates, from the clock ports to the registers."""
    reached = set()
    nets = [root.get(port, port) for port in clock_ports]
    seen = set(nets)
    while nets:
        net = nets.pop()
        for instance in loads.get(net, ()):
            if instance.startswith("port ") or instance in reached:
                continue
            cell = library[instances[instance][0]]
            if cell["macro"] or ((cell["ff"] or cell["latch"]) and not cell["gate"]):
                continue
            if cell["gate"] and net not in inputs[instance].get("CLK", []):
                continue
            reached.add(instance)
            for driven in (net for pin_nets in outputs[instance].values() for net in pin_nets):
                if driven not in seen:
                    seen.add(driven)
                    nets.append(driven)
    return reached


def attribute(instances, units, library, outputs, inputs, drivers, loads):
    """The unit of each instance: by name, else by the units that its outputs reach, else by those that drive it."""
    unit = {}
    for instance, (cell, _) in instances.items():
        unit[instance] = unit_by_name(instance, units)
    linked = set()

    def majority(instance, neighbours):
        votes = Counter(unit[other] for other in neighbours if not other.startswith("port ") and unit.get(other))
        if not votes:
            return None
        best = max(votes.values())
        return min(name for name, count in votes.items() if count == best)

    open_instances = {instance for instance in instances if unit[instance] is None
                      and not PHYSICAL.match(instances[instance][0]) and (outputs[instance] or inputs[instance])}
    rounds = 0
    while open_instances:
        rounds += 1
        found = {}
        for instance in open_instances:
            reached = [load for nets in outputs[instance].values() for net in nets for load in loads.get(net, ())]
            choice = majority(instance, reached)
            if choice:
                found[instance] = choice
        if not found:
            for instance in open_instances:
                driving = [driver for nets in inputs[instance].values() for net in nets for driver in drivers.get(net, ())]
                choice = majority(instance, driving)
                if choice:
                    found[instance] = choice
        if not found:
            break
        for instance, choice in found.items():
            unit[instance] = choice
        linked |= set(found)
        open_instances -= set(found)
    return unit, linked, rounds


def write_test_instances(instances, library, path):
    with open(path, "w") as stream:
        stream.write("# Test input written by flow/unit_power.py --write-test-instances: each instance draws 1 uW per um2 "
                     "of cell area (macros 1 mW). Not a measurement.\n")
        stream.write("\t".join(HEADER) + "\n")
        for instance, (cell, _) in sorted(instances.items()):
            watts = 1e-3 if library[cell]["macro"] else library[cell]["area"] * 1e-6
            stream.write(f"{instance}\t{cell}\t{watts:.6e}\t0\t0\t{watts:.6e}\n")


def routed(args):
    netlist = pathlib.Path(args.netlist)
    stat = pathlib.Path(args.stat or REPOSITORY / "build/units/synth/report/synth_stat.txt")
    units, unit_instances = unit_paths(stat)
    power = signoff_power()
    tag = corner_tag(power)
    instances, ports, root = flat_netlist(netlist)
    cells = {cell for cell, _ in instances.values()}
    library = read_liberty(liberty_files(tag, cells), cells)
    # Taps, fillers and decaps need no Liberty: they have no signal pin.
    for cell in cells - set(library):
        if PHYSICAL.match(cell):
            library[cell] = parse_cell("")
    outputs, inputs, drivers, loads = connectivity(instances, ports, root, library)

    if args.write_test_instances:
        write_test_instances(instances, library, args.write_test_instances)
        print(f"wrote {len(instances)} test instances to {args.write_test_instances}")
        return None, None

    rows = read_instances(pathlib.Path(args.instances))
    for cell in {row[0] for row in rows.values()} - set(library):
        if PHYSICAL.match(cell):
            library[cell] = parse_cell("")
    # A netlist written without physical cells still serves.
    absent = sorted(name for name in set(rows) - set(instances) if not PHYSICAL.match(rows[name][0]))
    if absent:
        raise CannotRun(f"{len(absent)} instances of {args.instances} are not in {netlist}, e.g. {absent[0]}")
    unlisted = sorted(set(instances) - set(rows))
    if unlisted:
        raise CannotRun(f"{len(unlisted)} instances of {netlist} have no power in {args.instances}, e.g. {unlisted[0]}")

    design = json.loads((REPOSITORY / "design.json").read_text())
    clock_ports = [clock["port"] for clock in design["clocks"]]
    clocked = clock_network(instances, library, outputs, inputs, loads, clock_ports, root)
    unit, linked, rounds = attribute(instances, units, library, outputs, inputs, drivers, loads)

    def group_of(name, cell):
        entry = library[cell]
        if entry["macro"]:
            return "macro"
        if name in clocked:
            return "clock"
        return "sequential" if entry["ff"] or entry["latch"] else "combinational"

    table = tabulate(rows, library, group_of, lambda name: unit.get(name), power.get("macro_mw", {}), unit_instances, linked)
    named = sum(1 for name in instances if unit_by_name(name, units))
    return table, {"mode": "routed", "netlist": str(netlist), "instances_file": str(args.instances), "corner": tag,
                   "named": named, "linked": len(linked), "rounds": rounds, "clock_instances": len(clocked)}


# Comparison of two runs

def compare(paths, labels):
    runs = []
    for path in paths:
        try:
            runs.append(json.loads(pathlib.Path(path).read_text())["units"])
        except (OSError, ValueError, KeyError):
            raise CannotRun(f"cannot read the unit power of {path}")
    units = sorted(set(runs[0]) | set(runs[1]), key=lambda unit: -max(run.get(unit, {}).get("total", 0.0) for run in runs))
    empty = {"area": 0.0, "total": 0.0, **{group: 0.0 for group in GROUPS}}
    before, after = labels
    split = "".join(f" {label + ' ' + before:>14s} {label + ' ' + after:>14s}" for _, label in COLUMNS)
    print(f"{'unit':16s} {'area ' + before:>10s} {'area ' + after:>10s} {'mW ' + before:>9s} {'mW ' + after:>9s} "
          f"{'change':>7s}{split}")
    totals = [defaultdict(float), defaultdict(float)]
    for unit in units:
        rows = [run.get(unit, empty) for run in runs]
        for total, row in zip(totals, rows):
            for key in empty:
                total[key] += row[key]
        print_compare(unit, rows)
    print_compare("total", totals)


def print_compare(unit, rows):
    first, second = rows
    change = f"{100 * (second['total'] / first['total'] - 1):+6.1f}%" if first["total"] else "    new"
    split = "".join(f" {first[group]:14.3f} {second[group]:14.3f}" for group, _ in COLUMNS)
    print(f"{unit:16s} {first['area']:10.1f} {second['area']:10.1f} {first['total']:9.3f} {second['total']:9.3f} "
          f"{change:>7s}{split}")


START = time.monotonic()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="hierarchical synthesized netlist; with --instances, the flat netlist of that design")
    parser.add_argument("--stat", help="per-module statistics of the hierarchical synthesis (default: beside the netlist, "
                                       "or build/units for a flat one)")
    parser.add_argument("--instances", help="sign-off's power/instances.tsv of a flat design, grouped by unit")
    parser.add_argument("--write-test-instances", help="write an instance file for a test of the grouping, and stop")
    parser.add_argument("--work", help="folder for the run and its units.json")
    parser.add_argument("--compare", nargs=2, metavar="UNITS_JSON", help="print two runs side by side")
    parser.add_argument("--labels", nargs=2, default=["before", "after"])
    parser.add_argument("--timeout", type=int, default=1200, help="s for the simulation")
    parser.add_argument("--clock-slew-ps", type=float, default=25.0,
                        help="transition of every clock pin, as a tree would give (release 1.1.1: 25 ps worst at TT)")
    args = parser.parse_args()

    try:
        if args.compare:
            compare(args.compare, args.labels)
            return 0
        if not args.netlist or not args.work and not args.write_test_instances:
            parser.error("--netlist and --work are needed")
        if args.instances or args.write_test_instances:
            table, figures = routed(args)
            if table is None:
                return 0
        else:
            table, figures = synthesized(args)
    except (CannotRun, OSError, KeyError, ValueError) as error:
        print(f"FAIL unit_power: {error}")
        return 1

    title = (f"Power by unit at {figures['corner']}, mW; macros include the sign-off estimates; "
             f"{figures['netlist']}")
    totals = print_table(table, title, linked=figures["mode"] == "routed")
    work = pathlib.Path(args.work or ".")
    work.mkdir(parents=True, exist_ok=True)
    macro = {key: round(sum(row[key] for row in table.values()), 4) for key in ("macro_liberty", "macro_estimate")}
    (work / "units.json").write_text(json.dumps({"generator": "flow/unit_power.py", **figures, **macro,
                                                 "units": table}, indent=1) + "\n")
    if figures["mode"] == "routed":
        left = table.get("unattributed", {"total": 0.0, "area": 0.0, "cells": 0})
        print(f"PASS unit_power: {figures['named']} instances by name, {figures['linked']} by connectivity in "
              f"{figures['rounds']} rounds; unattributed {left['cells']} cells, {left['total']:.3f} mW "
              f"({100 * left['total'] / totals['total']:.2f}%), {left['area']:.1f} um2 "
              f"({100 * left['area'] / totals['area']:.2f}%); {figures['clock_instances']} clock instances")
    else:
        print(f"PASS unit_power: {totals['total']:.3f} mW ({macro['macro_estimate']:.1f} mW of macro estimates), "
              f"window {figures['window_ns'][0]:.0f} to {figures['window_ns'][1]:.0f} ns at {figures['period_ns']} ns, "
              f"{figures['annotated_pct']}% of {figures['pins']} pins annotated, {figures['clock_pins']} clock pins at "
              f"{figures['clock_slew_ps']:g} ps, {figures['slow_pins']} data pins over 320 ps; build {figures['build_s']} s, "
              f"simulation {figures['run_s']} s, total {time.monotonic() - START:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
