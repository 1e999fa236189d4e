#!/usr/bin/env python3
"""Gaps at the short edges of M1 to M3, by the kit's rules M1.S.1 to M1.S.6 (also those of M2 and M3)."""

import argparse
import collections
import pathlib
import sys

import klayout.db as db

# GDS layer of each metal, as the platform's layer map streams it
LAYERS = {"M1": 19, "M2": 20, "M3": 30}

# Edge lengths in nm that make a tip, and each rule's least gap in nm
TIP_MAX = 36
SHORT_BELOW = 24
RULES = {
    "S.1": ("side to side, both edges over 36 nm", 18),
    "S.2": ("tip to side, one edge at most 36 nm and the other over", 25),
    "S.3": ("tip to tip, both edges 24 to 36 nm", 27),
    "S.4": ("tip to tip, both edges under 24 nm", 31),
    "S.5": ("tip to tip, one edge 24 to 36 nm and the other under 24 nm", 31),
    "S.6": ("corner to corner", 20),
}
WIDEST = max(gap for _, gap in RULES.values())


class CannotRun(Exception):
    pass


def facing_rule(first, second):
    """The rule for two facing edges, by their lengths in nm."""
    low, high = sorted((first, second))
    if low > TIP_MAX:
        return "S.1"
    if high > TIP_MAX:
        return "S.2"
    if low >= SHORT_BELOW:
        return "S.3"
    if high < SHORT_BELOW:
        return "S.4"
    return "S.5"


def overlap(first, second):
    """Length of the two edges' common projection, in database units."""
    if first.dx() == 0 and second.dx() == 0:
        low = max(min(first.y1, first.y2), min(second.y1, second.y2))
        high = min(max(first.y1, first.y2), max(second.y1, second.y2))
    elif first.dy() == 0 and second.dy() == 0:
        low = max(min(first.x1, first.x2), min(second.x1, second.x2))
        high = min(max(first.x1, first.x2), max(second.x1, second.x2))
    else:
        return 0
    return high - low


def measure(region, dbu):
    """Markers of one layer: (rule, gap in nm, box in um)."""
    nm = lambda value: round(value * dbu * 1000, 3)
    markers = []

    # Facing edges, whole, with their common projection
    pairs = region.space_check(round(WIDEST / 1000 / dbu), True, db.Metrics.Projection)
    for pair in pairs.each():
        first, second = pair.first, pair.second
        if overlap(first, second) <= 0:
            continue
        rule = facing_rule(nm(first.length()), nm(second.length()))
        gap = nm(pair.distance())
        if gap < RULES[rule][1]:
            markers.append((rule, gap, pair.bbox()))

    # Corners that face each other with no common projection. Each corner
    # pair shows up once for its horizontal and once for its vertical edges.
    corners = {}
    pairs = region.space_check(round(RULES["S.6"][1] / 1000 / dbu), True, db.Metrics.Euclidian)
    for pair in pairs.each():
        if overlap(pair.first, pair.second) > 0:
            continue
        ends = min(((one, other) for one in (pair.first.p1, pair.first.p2) for other in (pair.second.p1, pair.second.p2)),
                   key=lambda each: each[0].distance(each[1]))
        gap = nm(ends[0].distance(ends[1]))
        if gap < RULES["S.6"][1]:
            corners[tuple(sorted((ends[0].x, ends[0].y, ends[1].x, ends[1].y)[index:index + 2] for index in (0, 2)))] = \
                (gap, db.Box(ends[0], ends[1]))
    markers.extend(("S.6", gap, box) for gap, box in corners.values())
    return markers


def check(gds, top_name, layers, work):
    layout = db.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        raise CannotRun(f"cannot read {gds}: {error}")
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        raise CannotRun(f"{gds} has no cell {top_name}")

    work.mkdir(parents=True, exist_ok=True)
    found = {}
    without_vias = {}
    for name in layers:
        index = layout.find_layer(LAYERS[name], 0)
        if index is None:
            raise CannotRun(f"{gds} has no layer {name} ({LAYERS[name]}/0)")
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            raise CannotRun(f"{gds} holds no shape on {name}")
        found[name] = measure(region, layout.dbu)

        # Where gaps are found, measure again without the vias' shapes
        if found[name]:
            bare = db.Region()
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                path = shapes.path()
                if not path or not layout.cell(path[0].cell_inst().cell_index).name.lower().startswith("via"):
                    bare.insert(shapes.shape().polygon.transformed(shapes.trans()))
                shapes.next()
            without_vias[name] = len(measure(bare, layout.dbu))

    lines = []
    for name, markers in found.items():
        for rule, gap, box in sorted(markers, key=lambda each: (each[0], each[1])):
            lines.append(f"{name}.{rule} {gap:.3f} nm {box.left * layout.dbu:.4f} {box.bottom * layout.dbu:.4f} "
                         f"{box.right * layout.dbu:.4f} {box.top * layout.dbu:.4f}\n")
    (work / "markers.txt").write_text("".join(lines))
    return found, without_vias


def write_test_layout(path):
    """A layout with one gap below each rule on M2, and legal gaps on M3."""
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("gaps")
    um = lambda value: round(value / layout.dbu)
    box = lambda x1, y1, x2, y2: db.Box(um(x1), um(y1), um(x2), um(y2))
    m2 = top.shapes(layout.layer(LAYERS["M2"], 0))
    m3 = top.shapes(layout.layer(LAYERS["M3"], 0))

    # M2: long wires 17 nm apart (S.1), a 28 nm pad 20 nm beside a wire (S.2),
    # two 30 nm wide ends 26 nm apart (S.3), two 18 nm wide ends 27 nm apart
    # (S.4), a 30 nm end 29 nm from an 18 nm end (S.5), corners 15 nm apart (S.6)
    m2.insert(box(0.0, 0.0, 1.0, 0.018))
    m2.insert(box(0.0, 0.035, 1.0, 0.053))
    m2.insert(box(2.0, 0.0, 3.0, 0.018))
    m2.insert(box(2.4, 0.038, 2.428, 0.056))
    m2.insert(box(4.0, 0.0, 4.2, 0.030))
    m2.insert(box(4.226, 0.0, 4.4, 0.030))
    m2.insert(box(5.0, 0.0, 5.2, 0.018))
    m2.insert(box(5.227, 0.0, 5.4, 0.018))
    m2.insert(box(6.0, 0.0, 6.2, 0.030))
    m2.insert(box(6.229, 0.006, 6.4, 0.024))
    m2.insert(box(7.0, 0.0, 7.2, 0.018))
    m2.insert(box(7.209, 0.030, 7.4, 0.048))

    # M3: the same kinds of pieces at the rules' gaps
    m3.insert(box(0.0, 0.0, 0.018, 1.0))
    m3.insert(box(0.036, 0.0, 0.054, 1.0))
    m3.insert(box(0.2, 0.0, 0.218, 0.2))
    m3.insert(box(0.2, 0.231, 0.218, 0.4))
    m3.insert(box(0.4, 0.0, 0.418, 1.0))
    m3.insert(box(0.443, 0.5, 0.461, 0.528))
    layout.write(str(path))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--layers", default="M1,M2,M3")
    parser.add_argument("--report-layers", default="", help="measured and listed, not judged")
    parser.add_argument("--work", required=True)
    parser.add_argument("--write-test-layout", help="write the layout of the check's own test here and stop")
    args = parser.parse_args()

    if args.write_test_layout:
        write_test_layout(pathlib.Path(args.write_test_layout))
        return 0

    judged = [name for name in args.layers.split(",") if name]
    listed = [name for name in args.report_layers.split(",") if name and name not in judged]
    try:
        if not args.gds:
            raise CannotRun("no layout named (--gds)")
        gds = pathlib.Path(args.gds)
        if not gds.exists():
            raise CannotRun(f"no layout at {gds}")
        unknown = sorted(set(judged + listed) - set(LAYERS))
        if unknown:
            raise CannotRun(f"no rules for {', '.join(unknown)}")
        found, without_vias = check(gds, args.top, judged + listed, pathlib.Path(args.work))
    except CannotRun as error:
        print(f"FAIL wire_gaps: {error}")
        return 1

    failed = False
    for name in judged + listed:
        counts = collections.Counter(rule for rule, _, _ in found[name])
        for rule, (text, least) in RULES.items():
            gaps = [gap for each, gap, _ in found[name] if each == rule]
            figure = f"{len(gaps)} gaps under {least} nm" + (f", least {min(gaps):.3f} nm" if gaps else "")
            if name in listed:
                print(f"LIST wire_gaps {name}.{rule}: {figure} ({text}; not judged)")
            elif gaps:
                failed = True
                print(f"FAIL wire_gaps {name}.{rule}: {figure} ({text})")
            else:
                print(f"PASS wire_gaps {name}.{rule}: {figure} ({text})")
    for name, count in without_vias.items():
        print(f"wire_gaps {name}: {count} of {len(found[name])} gaps remain with the vias' shapes left out")
    print(f"wire_gaps: markers in {pathlib.Path(args.work) / 'markers.txt'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
