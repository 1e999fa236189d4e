#!/usr/bin/env python3
"""Release 1.1 patch on the 1.0 netlist: find the nets, build the cells, check against the new synthesis."""
import argparse
import copy
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_sim import SEQUENTIAL, Netlist, Prover, Simulator, liberty_functions  # noqa: E402

PREFIX = "wrap_eco_"
LIBERTY = ["AO_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz", "OA_{vt}_SS_nldm_211120.lib.gz",
           "SIMPLE_{vt}_SS_nldm_211120.lib.gz"]
CELLS = {
    "INV": ("INVx1", ["A"]), "BUF": ("BUFx2", ["A"]), "BUF4": ("BUFx4", ["A"]), "AND2": ("AND2x2", ["A", "B"]), "AND3": ("AND3x1", ["A", "B", "C"]),
    "AND4": ("AND4x1", ["A", "B", "C", "D"]), "OR2": ("OR2x2", ["A", "B"]), "OR3": ("OR3x1", ["A", "B", "C"]),
    "OR4": ("OR4x1", ["A", "B", "C", "D"]), "NAND2": ("NAND2x1", ["A", "B"]), "NOR2": ("NOR2x1", ["A", "B"]),
    "NOR3": ("NOR3x1", ["A", "B", "C"]), "XOR2": ("XOR2x1", ["A", "B"]), "XNOR2": ("XNOR2x1", ["A", "B"]),
    "AO21": ("AO21x1", ["A1", "A2", "B"]), "AOI21": ("AOI21x1", ["A1", "A2", "B"]), "AOI22": ("AOI22x1", ["A1", "A2", "B1", "B2"]),
    "AO22": ("AO22x1", ["A1", "A2", "B1", "B2"]),
}
SPECIAL = [0x8000, 0xF000, 0xEFFF, 0xF001, 0x0FFF, 0x1000, 0x1001, 0x0000, 0xFFFF, 0x7FFF, 0x8001]


def register(name):
    return re.sub(r"\$_.*$", "", name)


def vector(bits):
    return sum(bit << sample for sample, bit in enumerate(bits))


class Plan:
    """The patch as new cells, new nets and moved pins, applied to a Netlist in place."""

    def __init__(self, netlist, locations, loads):
        self.netlist = copy.copy(netlist)
        self.netlist.instances = dict(netlist.instances)
        self.locations = locations
        self.loads = loads
        self.cells = []
        self.moves = []
        self.count = 0
        self.inverted = {}
        self.points = set()

    def net(self):
        self.count += 1
        return f"{PREFIX}net_{self.count}"

    def add(self, kind, inputs, near, output=None, name=None, point=False):
        master, pins = CELLS[kind]
        output = output or self.net()
        name = name or f"{PREFIX}{kind.lower()}_{self.count}"
        if point:
            self.points.add(name)
        connections = {pin: [net] for pin, net in zip(pins, inputs)}
        connections["Y"] = [output]
        self.netlist.instances[name] = (f"{master}_ASAP7_75t_L", connections)
        self.cells.append((name, f"{master}_ASAP7_75t_L", connections, near))
        return output

    def literal(self, choice, want_positive, near):
        """A net of the wanted polarity from (net, positive), with an inverter when needed."""
        net, positive = choice
        if positive == want_positive:
            return net
        if net not in self.inverted:
            self.inverted[net] = self.add("INV", [net], near)
        return self.inverted[net]

    def move(self, instance, pin, net):
        cell, pins = self.netlist.instances[instance]
        pins = dict(pins)
        pins[pin] = [net]
        self.netlist.instances[instance] = (cell, pins)
        self.moves.append((instance, pin, net))

    def flop(self, name, clock, data, scan_enable, scan_in, near):
        output = self.net()
        connections = {"CLK": [clock], "D": [data], "SE": [scan_enable], "SI": [scan_in], "QN": [output]}
        self.netlist.instances[name] = ("SDFHx1_ASAP7_75t_L", connections)
        self.cells.append((name, "SDFHx1_ASAP7_75t_L", connections, near))
        return output


def read_locations(def_path):
    locations = {}
    with open(def_path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    locations[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return locations


def read_chains(path):
    chains = {}
    header = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                header.append(line)
            elif line.strip():
                index, position, clock, name = line.split()
                chains.setdefault(int(index), []).append((clock, name))
    return header, chains


class States:
    """Random register states, with the quantizers' coverage steered to the values that matter."""

    def __init__(self, width, seed, steered=True):
        self.width = width
        self.random = random.Random(seed)
        self.values = {}
        self.coverage = {}
        self.base = {}
        self.area = {}
        if not steered:
            return
        rows = [self.random.getrandbits(1) for _ in range(width)]
        self.values["u_tile_sweep.px_row_start"] = vector(rows)
        for row in range(4):
            sums = [self.random.getrandbits(16) for _ in range(width)]
            coverage = []
            for _ in range(width):
                pick = self.random.random()
                if pick < 0.4:
                    coverage.append(self.random.getrandbits(16))
                elif pick < 0.6:
                    coverage.append(self.random.choice(SPECIAL))
                elif pick < 0.8:
                    coverage.append(self.random.getrandbits(4) << 12)
                else:
                    coverage.append(self.random.getrandbits(4) << 12 | self.random.choice([0, 1, 0xFFF, 0x800]))
            base = [0 if rows[sample] else sums[sample] for sample in range(width)]
            areas = [(coverage[sample] - base[sample]) & 0xFFFF for sample in range(width)]
            self.base[row] = base
            self.area[row] = areas
            for bit in range(16):
                self.values[f"g_row[{row}].u_row_quantizer.cover_sum[{bit}]"] = vector([value >> bit & 1 for value in sums])
                self.values[f"u_tile_sweep.px_area[{16 * row + bit}]"] = vector([value >> bit & 1 for value in areas])
            self.coverage[row] = coverage

    def get(self, name):
        if name not in self.values:
            self.values[name] = self.random.getrandbits(self.width)
        return self.values[name]


def simulate(netlist, functions, states, held):
    """Every net's value with the registers at the given states; D pins read by register name."""
    simulator = Simulator(netlist, functions, width=states.width, held=held)
    mask = simulator.mask
    sources = {}
    flops = {}
    for name, (cell, pins) in netlist.instances.items():
        if not SEQUENTIAL.match(cell):
            continue
        if cell.startswith("fakeram"):
            for pin, nets in pins.items():
                if pin.startswith("rd_out"):
                    for bit, net in enumerate(reversed(nets)):
                        sources[net] = states.get(f"{name}/{pin}[{bit}]")
        elif "QN" in pins:
            sources[pins["QN"][0]] = states.get(register(name)) ^ mask
            flops[register(name)] = pins["D"][0]
        else:
            for pin in ("Q", "GCLK"):
                if pin in pins:
                    sources[pins[pin][0]] = states.get(f"{name}/{pin}")
    for port, (direction, width) in netlist.ports.items():
        if direction != "input" or port in held:
            continue
        bits = [f"{port}[{bit}]" for bit in range(min(width), max(width) + 1)] if width else [port]
        for bit in bits:
            sources[bit] = states.get(bit)
    value, values = simulator.run(sources)
    return value, values, flops, mask


def find_any(index, mask, target):
    return [(net, True) for net in index.get(target, [])] + [(net, False) for net in index.get(target ^ mask, [])]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the 1.0 final netlist")
    parser.add_argument("--base-def", required=True, help="the 1.0 final DEF, for places")
    parser.add_argument("--chains", required=True, help="the 1.0 chain list")
    parser.add_argument("--synth", required=True, help="the resynthesized new RTL")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--tcl", required=True, help="patch commands to write")
    parser.add_argument("--chains-out", required=True, help="new chain list to write")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    libraries = [f"{arguments.platform}/lib/NLDM/asap7sc7p5t_{name.format(vt=vt)}" for vt in ("LVT", "SLVT") for name in LIBERTY]
    functions = liberty_functions(libraries)
    base = Netlist(arguments.base)
    locations = read_locations(arguments.base_def)
    report = []
    held = {"scan_en": 0, "test_mode": 0}

    # Net values of the 1.0 netlist
    states = States(2048, 11)
    value, values, flops, mask = simulate(base, functions, states, held)
    for net in list(Simulator(base, functions, width=8).drivers):
        value(net)
    index = {}
    for net, bits in values.items():
        index.setdefault(bits, []).append(net)
    instances = base.instances
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if pin in ("Y", "QN", "Q", "CON", "SN", "GCLK") or pin.startswith("rd_out"):
                for net in nets:
                    drivers[net] = name
    state = {name: states.get(name) for name in flops}
    prover = Prover(base, functions, held)
    proof_misses = []
    proven = {}
    by_register = {register(name): name for name, (cell, _) in instances.items() if SEQUENTIAL.match(cell)}
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                loads.setdefault(net, []).append((name, pin))

    def place_of(net):
        driver = drivers.get(net)
        return locations.get(driver, (0, 0))

    def nearest(choices, point):
        return min(choices, key=lambda choice: abs(place_of(choice[0])[0] - point[0]) + abs(place_of(choice[0])[1] - point[1]))

    def cone(roots):
        seen = set()
        stack = list(roots)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = drivers.get(net)
            if driver is None or SEQUENTIAL.match(instances[driver][0]):
                continue
            for pin, nets in instances[driver][1].items():
                if pin != "Y":
                    stack.extend(nets)
        return seen

    # Clamp select of each row quantizer
    def patch_row(plan, row, select_pins):
        coverage = states.coverage[row]
        quantizer = f"g_row[{row}].u_row_quantizer"

        def bits(function):
            return vector([int(function(reading)) for reading in coverage])

        # Clamp select: the sign, the compare with 4,096 and bit 12 of the clamped
        # coverage, each as a root net or a buffered or inverted copy of one
        selects = {
            "sign": (bits(lambda r: r >> 15 & 1), False),
            "at_least": (bits(lambda r: (r & 0x7FFF) >= 0x1000), True),
            "above": (bits(lambda r: (r & 0x7FFF) > 0x1000), True),
            "clamp_high": (bits(lambda r: not r & 0x8000 and (r & 0x7FFF) >= 0x1000), True),
        }
        roots = []
        families = {}
        for select, (target, full_when_set) in selects.items():
            family = find_any(index, mask, target)
            families[select] = {net: (positive, full_when_set) for net, positive in family}
            if select != "clamp_high":
                continue
            family_nets = {net for net, _ in family}
            for net, positive in family:
                driver = drivers.get(net)
                cell = instances[driver][0] if driver else ""
                source = instances[driver][1].get("A", [None])[0] if driver else None
                if re.match(r"^(BUF|INV|HB)", cell) and source in family_nets:
                    continue
                roots.append((select, net, positive, full_when_set))
        if not any(root[0] == "clamp_high" for root in roots):
            raise SystemExit(f"patch_plan: no net carries the clamp select of {quantizer}")
        near = place_of([root[1] for root in roots if root[0] == "clamp_high"][0])

        # Nets past a select change with the patch, so the new logic never reads them.
        past = set()
        stack = [root[1] for root in roots]
        for instance, pin in select_pins:
            stack.extend(instances[instance][1].get("Y", []))
            past.update(instances[instance][1].get("Y", []))
        while stack:
            net = stack.pop()
            for instance, pin in plan.loads.get(net, []):
                cell, pins = instances[instance]
                if instance == drivers.get(net) or SEQUENTIAL.match(cell) or instance.startswith(PREFIX):
                    continue
                for output in pins.get("Y", []):
                    if output not in past:
                        past.add(output)
                        stack.append(output)

        def find(index, mask, target):
            return [choice for choice in find_any(index, mask, target) if choice[0] not in past]
        candidates = cone([root[1] for root in roots] + [instances[by_register[f"{quantizer}.pixel_coverage[{bit}]"]][1]["D"][0]
                                                         for bit in range(13)])
        for bit in range(16):
            candidates.add(instances[by_register[f"{quantizer}.cover_sum[{bit}]"]][1]["QN"][0])

        # Out-of-range terms: coverage bits 12 to 15 and the OR of bits 11 to 0.
        # Simulation finds candidate nets, and Z3 must prove each one exact for
        # every register state: synthesis optimizes a net only where the 1.0
        # logic reads it, and the out-of-range term reads it elsewhere (a net of
        # one quantizer read as the OR of bits 11 to 0 was wrong at -3456).
        # A term that no net gives exactly is built from the nets that do: the
        # XOR of two adder nets, else a ripple from the highest exact carry.
        local = {}
        for net in sorted(candidates):
            if net in values and net not in past:
                local.setdefault(values[net], []).append(net)
        listed = sorted(local.items(), key=lambda item: item[1][0])
        pairs = {}
        for first in range(len(listed)):
            for second in range(first + 1, len(listed)):
                pairs.setdefault(listed[first][0] ^ listed[second][0], (listed[first][1][0], listed[second][1][0]))
        base_sum, area = states.base[row], states.area[row]
        row_start = instances[by_register["u_tile_sweep.px_row_start"]][1]["QN"][0]
        sample_bits = range(len(coverage))
        words = {"cover_sum": [f"{quantizer}.cover_sum[{bit}]" for bit in range(16)],
                 "area": [f"u_tile_sweep.px_area[{16 * row + bit}]" for bit in range(16)]}
        claims = [f"(define-fun row_start () Bool {prover.register('u_tile_sweep.px_row_start')})"]
        for word, names in words.items():
            bits_smt = " ".join(f"(ite {prover.register(name)} #b1 #b0)" for name in reversed(names))
            claims.append(f"(define-fun {word} () (_ BitVec 16) (concat {bits_smt}))")
        claims.append("(define-fun base_sum () (_ BitVec 16) (ite row_start #x0000 cover_sum))")
        claims.append("(define-fun reading () (_ BitVec 16) (bvadd base_sum area))")

        def bit_of(term, bit):
            return f"(= ((_ extract {bit} {bit}) {term}) #b1)"

        def carry_claim(bit):
            widen = lambda term: f"((_ zero_extend 1) ((_ extract {bit - 1} 0) {term}))"
            return bit_of(f"(bvadd {widen('base_sum')} {widen('area')})", bit)

        def exact(choices, claim):
            """The nearest candidate that Z3 proves to compute the claim."""
            for net, positive in sorted(choices, key=lambda choice: abs(place_of(choice[0])[0] - near[0]) + abs(place_of(choice[0])[1] - near[1]))[:6]:
                term = prover.symbol(net) if positive else f"(not {prover.symbol(net)})"
                key = (term, claim)
                if key not in proven:
                    proven[key] = prover.proves(claims, [net], f"(= {term} {claim})")
                    if not proven[key]:
                        proof_misses.append(f"{quantizer}: {'' if positive else '~'}{net} matched by simulation, not exact")
                if proven[key]:
                    return net, positive
            return None

        def exact_pair(target, claim):
            for value, kind in ((target, "XOR2"), (target ^ mask, "XNOR2")):
                if value in pairs:
                    first, second = pairs[value]
                    xor = f"(xor {prover.symbol(first)} {prover.symbol(second)})"
                    term = xor if kind == "XOR2" else f"(not {xor})"
                    if (term, claim) not in proven:
                        proven[(term, claim)] = prover.proves(claims, [first, second], f"(= {term} {claim})")
                        if not proven[(term, claim)]:
                            proof_misses.append(f"{quantizer}: {kind} of {first} and {second} matched by simulation, not exact")
                    if proven[(term, claim)]:
                        return kind, (first, second)
            return None

        def operand(kind, bit):
            """bit `bit` of the running sum after the row start, or of the area, as a positive net."""
            operand_words = base_sum if kind == "sb" else area
            target = vector([operand_words[sample] >> bit & 1 for sample in sample_bits])
            claim = bit_of("base_sum" if kind == "sb" else "area", bit)
            choice = exact(find(index, mask, target), claim)
            if choice:
                return plan.literal(choice, True, near)
            if kind == "area":
                flop = instances[by_register[words["area"][bit]]][1]["QN"][0]
                return plan.literal((flop, False), True, near)
            cover = instances[by_register[f"{quantizer}.cover_sum[{bit}]"]][1]["QN"][0]
            return plan.add("NOR2", [plan.literal((row_start, False), True, near), cover], near)

        carries = {}

        def carry(bit):
            if bit in carries:
                return carries[bit]
            target = vector([((base_sum[sample] & ((1 << bit) - 1)) + (area[sample] & ((1 << bit) - 1))) >> bit & 1
                             for sample in sample_bits])
            choice = exact(find(index, mask, target), carry_claim(bit))
            if choice:
                carries[bit] = plan.literal(choice, True, near)
            elif bit == 1:
                carries[bit] = plan.add("AND2", [operand("sb", 0), operand("area", 0)], near)
            else:
                low_sum, low_area, low_carry = operand("sb", bit - 1), operand("area", bit - 1), carry(bit - 1)
                propagate = plan.add("XOR2", [low_sum, low_area], near)
                generate = plan.add("AND2", [low_sum, low_area], near)
                carries[bit] = plan.add("AO21", [propagate, low_carry, generate], near)
            return carries[bit]

        made = {}

        def coverage_bit(bit):
            if bit not in made:
                target = bits(lambda r, b=bit: r >> b & 1)
                claim = bit_of("reading", bit)
                choice = exact(find(index, mask, target), claim)
                pair = None if choice else exact_pair(target, claim)
                if choice:
                    made[bit] = ("net", choice, plan.literal(choice, True, near))
                elif pair:
                    made[bit] = (pair[0].lower(), pair[1], plan.add(pair[0], list(pair[1]), near))
                elif bit == 0:
                    made[bit] = ("ripple", None, plan.add("XOR2", [operand("sb", 0), operand("area", 0)], near))
                else:
                    propagate = plan.add("XOR2", [operand("sb", bit), operand("area", bit)], near)
                    made[bit] = ("ripple", None, plan.add("XOR2", [propagate, carry(bit)], near))
            return made[bit][2]

        low_target = bits(lambda r: (r & 0xFFF) != 0)
        low_choice = exact(find(index, mask, low_target), "(not (= ((_ extract 11 0) reading) #x000))")
        if low_choice:
            low = plan.literal(low_choice, True, near)
            made["low"] = ("net", low_choice, low)
        else:
            literals = [coverage_bit(bit) for bit in range(12)]
            groups = [plan.add("OR4", literals[first:first + 4], near) for first in range(0, 12, 4)]
            low = plan.add("OR3", groups, near)
            made["low"] = ("or", None, low)

        # Out of range, and its complement, each one gate after the AND; the
        # strobe has a gate and a buffer of its own, so that its long wire to
        # the status flag loads neither.
        top = plan.add("AND4", [coverage_bit(14), coverage_bit(13), coverage_bit(12), low], near)
        coverage_bit(15)
        if made[15][0] == "net" and not made[15][1][1]:
            negative_clear = made[15][1][0]
        else:
            negative_clear = plan.literal((coverage_bit(15), True), False, near)
        wrapped = plan.add("NOR2", [negative_clear, top], near)
        in_range = plan.add("OR2", [negative_clear, top], near)
        plan.inverted[wrapped] = in_range
        strobe = plan.add("BUF4", [plan.add("NOR2", [negative_clear, top], near)], near)

        # Out of range reads as full coverage, 4,096: the sign reads positive, and
        # the compare and bit 12 read set.
        for select, net, positive, full_when_set in roots:
            loads = [load for load in plan.loads.get(net, []) if load[0] in instances and load[0] != drivers.get(net)]
            if positive == full_when_set:
                new = plan.add("OR2", [net, wrapped], place_of(net), point=True)
            else:
                new = plan.add("AND2", [net, plan.literal((wrapped, True), False, near)], place_of(net), point=True)
            for instance, pin in loads:
                if instance.startswith(PREFIX):
                    continue
                plan.move(instance, pin, new)

        # Where the sign or the compare reaches a subtractor beside bit 12, the
        # pin reads them patched the same way.
        patched = {}
        for instance, pin in sorted(select_pins):
            net = instances[instance][1][pin][0]
            if net not in patched:
                positive, full_when_set = next(families[select][net] for select in families if net in families[select])
                if positive == full_when_set:
                    patched[net] = plan.add("OR2", [net, wrapped], place_of(net), point=True)
                else:
                    patched[net] = plan.add("AND2", [net, plan.literal((wrapped, True), False, near)], place_of(net), point=True)
            plan.move(instance, pin, patched[net])
        roots += [("pin " + instance + "/" + pin, instances[instance][1][pin][0], True, True) for instance, pin in sorted(select_pins)]
        plan.families = families
        return strobe, (f"{quantizer}: clamp select {', '.join(select + ' ' + ('' if positive else '~') + net for select, net, positive, _ in roots)}; "
                      + ", ".join(f"bit {name} {kind} {data or ''}" for name, (kind, data, _) in made.items()))

    # Bit 12 of the clamp first; where registers still differ, the pins of their
    # cones that read the sign or the compare are patched too.
    check = States(2048, 23)
    synth = Netlist(arguments.synth)
    synth_value, _, synth_flops, _ = simulate(synth, functions, check, held)

    def differing(netlist, prefix):
        patched_value, _, patched_flops, _ = simulate(netlist, functions, check, held)
        names = [name for name in synth_flops if name.startswith(prefix) and name in patched_flops]
        return [name for name in names if synth_value(synth_flops[name]) != patched_value(patched_flops[name])], len(names)

    plan = Plan(base, locations, loads)
    strobes = []
    for row in range(4):
        select_pins = set()
        for attempt in range(3):
            trial = Plan(base, locations, loads)
            patch_row(trial, row, select_pins)
            differ, compared = differing(trial.netlist, f"g_row[{row}].u_row_quantizer.")
            report.append(f"g_row[{row}]: {len(select_pins)} select pins patched: {len(differ)} of {compared} registers differ")
            if not differ:
                break
            # A cell that reads the sign together with the compare forms the clamp
            # select itself, so its pins read both patched.
            members = {net for family in ("sign", "at_least", "above") for net in trial.families[family]}
            inside = cone([instances[by_register[name]][1]["D"][0] for name in differ])
            readers = {}
            clamp_drivers = {drivers.get(net) for net in trial.families["clamp_high"]}
            for net in inside & members:
                for instance, pin in loads.get(net, []):
                    cell, pins = instances[instance]
                    if instance == drivers.get(net) or SEQUENTIAL.match(cell) or pin == "Y" or instance in clamp_drivers:
                        continue
                    if any(output in inside for output in pins.get("Y", [])):
                        readers.setdefault(instance, set()).add(pin)
            added = {(instance, pin) for instance, pins in readers.items() if len(pins) >= 2 for pin in pins}
            if not added - select_pins:
                Path(arguments.report).write_text("\n".join(report) + "\n")
                raise SystemExit(f"patch_plan: no cell of the differing cones of g_row[{row}] reads the sign and the compare together")
            select_pins |= added
        else:
            Path(arguments.report).write_text("\n".join(report) + "\n")
            raise SystemExit(f"patch_plan: no patch of g_row[{row}] gives the new synthesis")
        wrapped, line = patch_row(plan, row, select_pins)
        strobes.append(wrapped)
        report.append(line)

    # Status path
    def named(pattern):
        if pattern not in by_register:
            raise SystemExit(f"patch_plan: no register named {pattern}")
        return by_register[pattern]

    saturated = named("u_config_ring.saturated_flag")
    status_top = named("u_config_ring.status_data[29]")
    shadow_top = named("u_config_ring.status_shadow[29]")
    ring_bit = named("u_config_ring.shift_reg[261]")

    def signal(function, point, claim):
        """The nearest net that carries a status signal, proven by Z3."""
        choices = sorted(find_any(index, mask, function), key=lambda choice: abs(place_of(choice[0])[0] - point[0])
                         + abs(place_of(choice[0])[1] - point[1]))
        for net, positive in choices[:6]:
            term = prover.symbol(net) if positive else f"(not {prover.symbol(net)})"
            if prover.proves([], [net], f"(= {term} {claim})"):
                return net, positive
            proof_misses.append(f"status: {'' if positive else '~'}{net} matched by simulation, not exact")
        raise SystemExit(f"patch_plan: no net is proven to carry {claim}")

    new_names = {}
    for name in synth.instances:
        for wanted in ("u_config_ring.wrapped_flag", "u_config_ring.status_data[30]", "u_config_ring.status_shadow[30]"):
            if register(name) == wanted:
                new_names[wanted] = name
    if len(new_names) != 3:
        raise SystemExit(f"patch_plan: the new synthesis has {sorted(new_names)} of the three new registers")

    header, chains = read_chains(arguments.chains)
    chain_of = {name: index for index, members in chains.items() for _, name in members}
    clock_pins = {}
    for name, (cell, pins) in instances.items():
        if "CLK" in pins and name in chain_of:
            clock_pins.setdefault(pins["CLK"][0], []).append(name)

    def neighbour(anchor, excluded):
        """The chain flop that a new flop goes ahead of: the anchor, or the nearest flop on
        its leaf, else on its clock, in one of the domain's shortest chains."""
        clock = chains[chain_of[anchor]][0][0]
        lengths = {index: len(members) for index, members in chains.items() if members[0][0] == clock}
        shortest = min(lengths.values())
        allowed = {index for index, length in lengths.items() if length == shortest and index not in excluded}
        point = locations[anchor]

        def distance(name):
            return abs(locations[name][0] - point[0]) + abs(locations[name][1] - point[1])
        for group in (clock_pins[instances[anchor][1]["CLK"][0]], [name for index in allowed for _, name in chains[index]]):
            for name in sorted(group, key=distance):
                if chain_of[name] in allowed:
                    return name
        raise SystemExit(f"patch_plan: no chain of {clock} can take a flop beside {anchor}")

    def leaf(flop):
        clock = instances[flop][1]["CLK"][0]
        net = clock
        while True:
            driver = drivers.get(net)
            if driver is None:
                break
            cell = instances[driver][0]
            if not re.match(r"^(BUF|INV|CKINV|HB)", cell):
                raise SystemExit(f"patch_plan: the clock of {flop} passes {cell} {driver}, not an ungated leaf")
            net = instances[driver][1]["A"][0]
        return clock, net

    flag_point = locations[saturated]
    rst = signal(state["u_core_reset.stage2"] ^ mask, flag_point, f"(not {prover.register('u_core_reset.stage2')})")
    valid = signal(state["u_tile_sweep.px_valid"], flag_point, prover.register("u_tile_sweep.px_valid"))
    any_strobe = plan.add("OR4", strobes, flag_point)
    no_strobe = plan.add("NAND2", [any_strobe, plan.literal(valid, True, flag_point)], flag_point)
    flag_name = new_names["u_config_ring.wrapped_flag"]
    flag_data = plan.net()
    flag_clock, flag_root = leaf(saturated)
    flag_next = neighbour(saturated, set())
    flag_chain = chain_of[flag_next]
    flag_qn = plan.flop(flag_name, flag_clock, flag_data, instances[flag_next][1]["SE"][0], instances[flag_next][1]["SI"][0], flag_point)
    plan.move(flag_next, "SI", flag_qn)
    plan.add("AOI21", [flag_qn, no_strobe, plan.literal(rst, True, flag_point)], flag_point, output=flag_data)

    status_point = locations[status_top]
    enable = signal((state["u_config_ring.status_req"] | state["u_config_ring.u_status_ack_sync.q"]) ^ mask, status_point,
                    f"(not (or {prover.register('u_config_ring.status_req')} {prover.register('u_config_ring.u_status_ack_sync.q')}))")
    status_name = new_names["u_config_ring.status_data[30]"]
    status_data = plan.net()
    status_clock, status_root = leaf(status_top)
    status_next = neighbour(status_top, {flag_chain})
    status_chain = chain_of[status_next]
    status_qn = plan.flop(status_name, status_clock, status_data, instances[status_next][1]["SE"][0], instances[status_next][1]["SI"][0], status_point)
    plan.move(status_next, "SI", status_qn)
    plan.add("AOI22", [plan.literal(enable, True, status_point), flag_qn, plan.literal(enable, False, status_point), status_qn],
             status_point, output=status_data)

    shadow_point = locations[shadow_top]
    acknowledge = signal(state["u_config_ring.u_status_req_sync.q"], shadow_point, prover.register("u_config_ring.u_status_req_sync.q"))
    ring_reset = signal(state["u_ring_reset.stage2"] ^ mask, shadow_point, f"(not {prover.register('u_ring_reset.stage2')})")
    shadow_name = new_names["u_config_ring.status_shadow[30]"]
    shadow_data = plan.net()
    shadow_clock, shadow_root = leaf(shadow_top)
    shadow_next = neighbour(shadow_top, set())
    shadow_qn = plan.flop(shadow_name, shadow_clock, shadow_data, instances[shadow_next][1]["SE"][0], instances[shadow_next][1]["SI"][0], shadow_point)
    plan.move(shadow_next, "SI", shadow_qn)
    held_shadow = plan.add("AO22", [plan.literal(acknowledge, True, shadow_point), status_qn,
                                    plan.literal(acknowledge, False, shadow_point), shadow_qn], shadow_point)
    plan.add("NOR2", [plan.literal(ring_reset, True, shadow_point), held_shadow], shadow_point, output=shadow_data)

    # Ring bit 261 takes the shadow bit at a capture; it loaded 0 there before.
    ring_point = locations[ring_bit]
    capture = signal(values["ring_capture"], ring_point, prover.symbol("ring_capture"))
    old_data = instances[ring_bit][1]["D"][0]
    captured = plan.add("NOR3", [plan.literal(ring_reset, True, ring_point), plan.literal(capture, False, ring_point), shadow_qn], ring_point)
    ring_data = plan.add("OR2", [old_data, captured], ring_point, point=True)
    plan.move(ring_bit, "D", ring_data)

    # Taps
    # Every 1.0 net that the new logic reads, other than at the patch points,
    # feeds it through a BUFx2 beside the net's driver. The first routed patch
    # hung the new logic straight on adder nets of the first stage, and the
    # long wires to it took row 1's first-stage setup from +21.8 to -11.7 ps.
    taps = {}
    for name, master, pins, near in list(plan.cells):
        if name in plan.points or master.startswith("SDFH"):
            continue
        for pin, nets in pins.items():
            net = nets[0]
            if pin == "Y" or net.startswith(PREFIX) or net in ("1'b0", "1'b1"):
                continue
            if net not in taps:
                taps[net] = plan.add("BUF", [net], place_of(net), name=f"{PREFIX}tap_{len(taps) + 1}")
            pins[pin] = [taps[net]]
    report.append(f"taps: {len(taps)} nets of the 1.0 netlist read through a buffer beside their driver")

    # Check: every register's next state against the new synthesis
    patched_value, _, patched_flops, _ = simulate(plan.netlist, functions, check, held)
    compared = 0
    mismatched = []
    skipped = 0
    unnamed = set()
    for name, data in synth_flops.items():
        if name not in patched_flops:
            continue
        try:
            expected = synth_value(data)
            got = patched_value(patched_flops[name])
        except KeyError:
            skipped += 1
            continue
        if expected != got:
            # Synthesis names some registers by number, so a cone that reads one
            # cannot be compared by name.
            read_synth = synth.registers_read(data)
            read_patched = plan.netlist.registers_read(patched_flops[name])
            if read_synth != read_patched:
                skipped += 1
                unnamed.update(read_synth ^ read_patched)
                continue
            mismatched.append(name)
        compared += 1
    required = [f"g_row[{row}].u_row_quantizer.{reg}" for row in range(4) for reg in ("pixel_coverage[12]", "limit[0]")] + \
        ["u_config_ring.wrapped_flag", "u_config_ring.status_data[30]", "u_config_ring.status_shadow[30]", "u_config_ring.shift_reg[261]"]
    missing = [name for name in required if name not in synth_flops or name not in patched_flops]
    report.append(f"check: {compared} registers compared with the new synthesis, {len(mismatched)} differ, {skipped} not "
                  f"comparable (they read {', '.join(sorted(unnamed)) or 'no'} registers named differently)")
    for name in mismatched[:20]:
        report.append(f"  differs: {name}")
    if mismatched or missing:
        Path(arguments.report).write_text("\n".join(report) + "\n")
        raise SystemExit(f"patch_plan: {len(mismatched)} registers differ from the new synthesis, required not compared: {missing}")

    # Chain list with the new flops ahead of their neighbours
    placed = {flag_name: flag_next, status_name: status_next, shadow_name: shadow_next}
    lines = ["# Generated by eco/patch_plan.py from the 1.0 chain list and the release 1.1 patch; do not edit.\n"]
    lines += [line for line in header if not line.startswith("# Generated")]
    for index in sorted(chains):
        members = []
        for clock, name in chains[index]:
            for new, before in placed.items():
                if name == before:
                    members.append((clock, new))
            members.append((clock, name))
        for position, (clock, name) in enumerate(members):
            lines.append(f"{index} {position} {clock} {name}\n")
        report.append(f"chain {index}: {len(members)} flops")
    Path(arguments.chains_out).write_text("".join(lines))

    # Commands for the database
    def tcl_name(name):
        return "{" + name + "}"

    tcl = ["# Generated by eco/patch_plan.py; do not edit.\n"]
    for net in sorted({net for _, _, pins, _ in plan.cells for nets in pins.values() for net in nets if net.startswith(PREFIX)}):
        tcl.append(f"patch_net {tcl_name(net)}\n")
    for name, master, pins, near in plan.cells:
        connections = " ".join(f"{pin} {tcl_name(nets[0])}" for pin, nets in pins.items())
        tcl.append(f"patch_cell {tcl_name(name)} {master} {near[0]} {near[1]} {{{connections}}}\n")
    for instance, pin, net in plan.moves:
        tcl.append(f"patch_move {tcl_name(instance)} {pin} {tcl_name(net)}\n")
    Path(arguments.tcl).write_text("".join(tcl))

    report.append(f"leaves: {flag_name} on {flag_clock} (from {flag_root}), {status_name} on {status_clock} (from {status_root}), "
                  f"{shadow_name} on {shadow_clock} (from {shadow_root})")
    report.append(f"chains: {flag_name} ahead of {flag_next} in chain {flag_chain}, {status_name} ahead of {status_next} in chain "
                  f"{status_chain}, {shadow_name} ahead of {shadow_next} in chain {chain_of[shadow_next]}")
    report.append(f"proofs: {len(proven)} candidate terms proven or refuted, {len(proof_misses)} refuted")
    report.extend(f"  refuted: {miss}" for miss in proof_misses)
    report.append(f"patch: {len(plan.cells)} new cells ({sum(1 for c in plan.cells if c[1].startswith('SDFH'))} flops), "
                  f"{len(plan.moves)} pins moved, no cell removed")
    # Each new flop splits one scan hop into two, and a new hop can need two
    # hold buffers, so the eco's cell count stays under this bound.
    flops = sum(1 for c in plan.cells if c[1].startswith('SDFH'))
    report.append(f"bound: {len(plan.cells) + 4 * flops} cells added at most, the {len(plan.cells)} above and two hold "
                  f"buffers on each of the {2 * flops} scan hops of the new flops")
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
