#!/usr/bin/env python3
"""Equivalence miters for cell_lane mutants with the walk_a enable forced on."""

import argparse
import re
import shutil
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
RTL = REPOSITORY / "rtl"
TIMEOUT = 600
PROOF_DEPTH = 2

# Each case moves one register out of its walk_a block, so the mutant writes
# it every cycle. Besides the outputs, the miter asserts that every register
# is equal in the two copies, except those listed, which must be equal only
# under their condition (over the original's signals), and the facts, which
# hold in the original alone. These make the proof 1-inductive. The control
# leaves the chain from piece_x to upd_x unchecked, so only an output can fail,
# and its trace task searches for a counterexample from reset.
CASES = [
    {
        "name": "survivor_0",
        "register": "acc_y_next_q",
        "expected": "PASS",
        "equal_when": {"acc_y_next_q": "active & phase"},
        "facts": ["~(active & phase) | (acc_y_next_q == acc_y_q + {step_y_q, 8'd0})"],
    },
    {
        "name": "survivor_105",
        "register": "piece_yl0",
        "expected": "PASS",
        "equal_when": {
            "piece_yl0": "piece_valid & ~piece_second",
            "product_sum": "product_valid | product_second",
            "product_carry": "product_valid | product_second",
            "w0_q": "w1_valid | (product_valid & product_second)",
            "delta_height": "delta_valid",
            "delta_cover": "delta_valid",
            "area_sum": "area_valid",
            "area_carry": "area_valid",
            "area_cover": "area_valid",
            "result_area": "result_valid",
            "result_cover": "result_valid",
        },
        "facts": [
            "~(piece_valid & ~piece_second) | (piece_yl0 == {y_q[8] ^ row_q[0], y_q[7:0]})",
            "~piece_second | (product_valid & ~product_second)",
        ],
    },
    {
        "name": "control",
        "register": "piece_x",
        "expected": "FAIL",
        "trace_depth": 24,
        "equal_when": {name: "1'b0" for name in ("piece_x", "product_x", "w1_x", "delta_x", "area_x", "result_x", "skid_x")},
        "facts": [],
    },
]

# yices does not show within the timeout that the two copies of a partial
# product tree agree when their inputs are equal only under a condition, so
# the miter assumes it. A lemma task of every case proves it for any register
# values, with nothing else assumed.
TREES = [
    ("weight", ["factor", "piece_weight"], ["weight_level4[0]", "weight_level4[1]"]),
    ("area", ["delta_width", "delta_height"], ["area_level5[0]", "area_level5[1]"]),
]

PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*(//.*)?$")
WRITE = re.compile(r"^\s*(\w+)\s*(\[[^\]]*\])?\s*<=")


def fail(message):
    sys.exit(f"mutants.py: {message}")


def ports(source):
    header = re.search(r"^module cell_lane \((.*?)^\);", source, re.M | re.S)
    if not header:
        fail("no header of module cell_lane in rtl/cell_lane.sv")
    found = []
    for line in header.group(1).splitlines():
        if not line.strip() or line.strip().startswith("//"):
            continue
        match = PORT.match(line)
        if not match:
            fail(f"port line not understood: {line.strip()}")
        found.append((match.group(1), match.group(2) or "", match.group(3)))
    return found


def registers(source):
    names = []
    for line in source.splitlines():
        match = WRITE.match(line)
        if match:
            if match.group(2):
                fail(f"register written in part: {line.strip()}")
            if match.group(1) not in names:
                names.append(match.group(1))
    return names


def force_enable(source, register):
    lines = source.splitlines(keepends=True)
    hits = [i for i, line in enumerate(lines) if re.match(rf"\s*{register}\s*<=", line)]
    if len(hits) != 1:
        fail(f"{len(hits)} writes of {register} in rtl/cell_lane.sv, expected exactly one")
    write = hits[0]

    start = write
    while start >= 0 and not lines[start].lstrip().startswith("always_ff"):
        start -= 1
    if start < 0 or lines[start + 1].strip() != "if (walk_a) begin":
        fail(f"{register} is not written in an always_ff block under 'if (walk_a) begin'")
    for line in lines[start + 2:write]:
        if re.match(r"\s*(if|else|end|case)\b", line):
            fail(f"{register} is nested deeper than 'if (walk_a) begin'")

    indent = lines[start][:len(lines[start]) - len(lines[start].lstrip())]
    end = next((i for i in range(write, len(lines)) if lines[i].rstrip() == indent + "end"), None)
    if end is None:
        fail(f"no end of the always_ff block that writes {register}")

    statement = lines[write].strip()
    lines[end + 1:end + 1] = ["\n", f"{indent}always_ff @(posedge clk) begin\n", f"{indent}  {statement}\n", f"{indent}end\n"]
    del lines[write]

    mutant, renamed = re.subn(r"^module cell_lane \(", "module cell_lane_mutant (", "".join(lines), flags=re.M)
    if renamed != 1:
        fail("module cell_lane not found exactly once")
    return mutant


def original(expression):
    return re.sub(r"(?<![\w'.])([A-Za-z_]\w*)", r"original.\1", expression)


def equal(names):
    return " && ".join(f"original.{name} == mutant.{name}" for name in names)


def miter(case, port_list, register_names, source):
    inputs = [port for port in port_list if port[0] == "input"]
    outputs = [port for port in port_list if port[0] == "output"]
    for name in case["equal_when"]:
        if name not in register_names:
            fail(f"{case['name']}: {name} is not a register of cell_lane")
    for _, tree_inputs, tree_outputs in TREES:
        for name in tree_inputs + tree_outputs:
            if not re.search(rf"^\s*logic\s*(\[[^\]]*\])?\s*{re.escape(name.split('[')[0])}\b", source, re.M):
                fail(f"tree signal {name} is not declared in rtl/cell_lane.sv")

    text = ["// Generated by formal/mutants.py", "module cell_lane_miter ("]
    text += [f"  input logic {width + ' ' if width else ''}{name}," for _, width, name in inputs]
    text[-1] = text[-1].rstrip(",")
    text += [");", ""]

    for _, width, name in outputs:
        text.append(f"  logic {width + ' ' if width else ''}{name}_original, {name}_mutant;")
    text.append("")

    for module, copy in (("cell_lane", "original"), ("cell_lane_mutant", "mutant")):
        connections = [f"    .{name} ({name})" for _, _, name in inputs]
        connections += [f"    .{name} ({name}_{copy})" for _, _, name in outputs]
        text += [f"  {module} {copy} (", ",\n".join(connections), "  );", ""]

    for index, (tree, tree_inputs, tree_outputs) in enumerate(TREES):
        text += [f"`{'elsif' if index else 'ifdef'} LEMMA_{tree.upper()}", "", "  always_comb begin"]
        text += [f"    if ({equal(tree_inputs)}) begin", f"      lemma_{tree}: assert ({equal(tree_outputs)});", "    end"]
        text += ["  end", ""]
    text += ["`else", ""]

    text += [
        "  logic initial_cycle = 1'b1;",
        "",
        "  always_ff @(posedge clk) begin",
        "    initial_cycle <= 1'b0;",
        "  end",
        "",
        "  // Power-up state, the same in both copies, and reset",
        "  always_comb begin",
        "    if (initial_cycle) begin",
        "      assume (rst);",
    ]
    text += [f"      assume (original.{name} == mutant.{name});" for name in register_names]
    text += ["    end", "  end", "", "  // Trees, proven by the lemma tasks", "  always_comb begin"]
    for tree, tree_inputs, tree_outputs in TREES:
        text += [f"    if ({equal(tree_inputs)}) begin", f"      assume ({equal(tree_outputs)});", "    end"]
    text += ["  end", "", "  // Outputs", "  always_comb begin", "    if (!initial_cycle) begin"]
    text += [f"      output_{name}: assert ({name}_original == {name}_mutant);" for _, _, name in outputs]
    text += ["    end", "  end", "", "  // Registers and facts", "  always_comb begin", "    if (!initial_cycle) begin"]
    for name in register_names:
        condition = case["equal_when"].get(name)
        check = f"register_{name}: assert (original.{name} == mutant.{name});"
        text.append(f"      if ({original(condition)}) {check}" if condition else f"      {check}")
    for index, fact in enumerate(case["facts"]):
        text.append(f"      fact_{index}: assert ({original(fact)});")
    text += ["    end", "  end", "", "`endif", "", "endmodule", ""]
    return "\n".join(text)


def sby(case):
    lemmas = [f"lemma_{tree}" for tree, _, _ in TREES]
    traces = ["trace"] if "trace_depth" in case else []
    read = "read_slang drumlin_pkg.sv cell_lane.sv cell_lane_mutant.sv miter.sv --top cell_lane_miter"
    text = ["# Generated by formal/mutants.py", "[tasks]", *lemmas, "miter", *traces, ""]

    text += ["[options]", *[f"{task}: mode prove" for task in lemmas + ["miter"]]]
    text += [f"{task}: depth 1" for task in lemmas]
    text += [f"miter: depth {PROOF_DEPTH}"]
    if traces:
        text += ["trace: mode bmc", f"trace: depth {case['trace_depth']}"]
    text += [f"timeout {TIMEOUT}", ""]

    # abc finds the control's trace in minutes, and smtbmc not within the timeout
    text += ["[engines]", *[f"{task}: smtbmc yices" for task in lemmas + ["miter"]]]
    if traces:
        text += ["trace: abc bmc3"]
    text += [""]

    text += ["[script]", *[f"{task}: {read} -D {task.upper()}" for task in lemmas]]
    text += [f"miter: {read}", *[f"{task}: {read}" for task in traces], "prep -top cell_lane_miter", ""]
    text += ["[files]", "drumlin_pkg.sv", "cell_lane.sv", "cell_lane_mutant.sv", "miter.sv", ""]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=REPOSITORY / "build" / "formal")
    arguments = parser.parse_args()

    source = (RTL / "cell_lane.sv").read_text()
    package = (RTL / "drumlin_pkg.sv").read_text()
    port_list = ports(source)
    register_names = registers(source)

    for case in CASES:
        folder = arguments.out / case["name"]
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        (folder / "drumlin_pkg.sv").write_text(package)
        (folder / "cell_lane.sv").write_text(source)
        (folder / "cell_lane_mutant.sv").write_text(force_enable(source, case["register"]))
        (folder / "miter.sv").write_text(miter(case, port_list, register_names, source))
        (folder / f"{case['name']}.sby").write_text(sby(case))
        print(f"{case['name']}: {case['register']} written every cycle, expected {case['expected']}")


if __name__ == "__main__":
    main()
