"""Flat gate-level netlists of the kit's cells, evaluated on random register states."""
import gzip
import random
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\(\*.*?\*\)|/\*.*?\*/|//[^\n]*|[()\[\].,;:{}=#]", re.S)
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF|fakeram)")


def liberty_functions(paths):
    """Output pin functions of every combinational cell, by cell name."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
            cells[name] = pins
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over bit vectors."""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return compile(expression.strip(), text, "eval")


def _name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    """Instances with their pin connections; nets named as in the file without escapes."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        tokens = [token for token in TOKEN.findall(text) if not token.startswith(("(*", "/*", "//"))]
        self.instances = {}
        self.assigns = []
        self.ports = {}
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("module", "wire", "input", "output", "inout"):
                statement_end = tokens.index(";", position)
                if token in ("input", "output"):
                    body = tokens[position + 1: statement_end]
                    width = None
                    if body and body[0] == "[":
                        width = (int(body[1]), int(body[3]))
                        body = body[5:]
                    for item in body:
                        if item != ",":
                            self.ports[_name(item)] = (token, width)
                position = statement_end + 1
            elif token == "assign":
                statement_end = tokens.index(";", position)
                equals = tokens.index("=", position)
                left = self._net(tokens[position + 1: equals])
                right = self._net(tokens[equals + 1: statement_end])
                self.assigns.append((left, right))
                position = statement_end + 1
            elif token in ("endmodule",):
                position += 1
            else:
                cell = token
                instance = _name(tokens[position + 1])
                position += 2
                assert tokens[position] == "(", (cell, instance, tokens[position])
                depth = 0
                pins = {}
                start = position
                while True:
                    token = tokens[position]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    position += 1
                inner = tokens[start + 1: position]
                index = 0
                while index < len(inner):
                    if inner[index] == ".":
                        pin = inner[index + 1]
                        close = index + 3
                        level = 1
                        while level:
                            if inner[close] == "(":
                                level += 1
                            elif inner[close] == ")":
                                level -= 1
                            close += 1
                        pins[pin] = self._bits(inner[index + 3: close - 1])
                        index = close
                    else:
                        index += 1
                position += 1
                if tokens[position] == ";":
                    position += 1
                self.instances[instance] = (cell, pins)

    def registers_read(self, net):
        """Registers, macros and input ports in the combinational cone of a net."""
        if not hasattr(self, "_drivers"):
            self._drivers = {}
            for name, (cell, pins) in self.instances.items():
                for pin, nets in pins.items():
                    if pin in ("Y", "QN", "Q", "CON", "SN", "GCLK") or pin.startswith("rd_out"):
                        for output in nets:
                            self._drivers[output] = name
            self._alias = dict(self.assigns)
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self._alias:
                stack.append(self._alias[current])
                continue
            driver = self._drivers.get(current)
            if driver is None:
                found.add(current)
                continue
            cell, pins = self.instances[driver]
            if SEQUENTIAL.match(cell):
                found.add(re.sub(r"\$_.*$", "", driver))
                continue
            for pin, nets in pins.items():
                if pin not in ("Y", "CON", "SN"):
                    stack.extend(nets)
        return found

    @staticmethod
    def _net(tokens):
        if not tokens:
            return None
        if len(tokens) == 1:
            return _name(tokens[0])
        if len(tokens) == 4 and tokens[1] == "[":
            return f"{_name(tokens[0])}[{tokens[2]}]"
        if tokens[0].startswith("\\") and tokens[1] == "[":
            return f"{_name(tokens[0])}[{tokens[2]}]"
        raise ValueError(f"unparsed net {' '.join(tokens)}")

    def _bits(self, tokens):
        """The nets of a connection, most significant first."""
        if not tokens:
            return []
        if tokens[0] == "{":
            nets = []
            item = []
            for token in tokens[1:-1]:
                if token == ",":
                    nets.append(self._net(item))
                    item = []
                else:
                    item.append(token)
            nets.append(self._net(item))
            return nets
        return [self._net(tokens)]


class Simulator:
    """Random register states in, every net's value out, as bit vectors of `width` samples."""

    def __init__(self, netlist, functions, width=2048, seed=1, held=None):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.held = held or {}
        self.functions = functions
        self.compiled = {}
        self.drivers = {}
        for name, (cell, pins) in netlist.instances.items():
            if SEQUENTIAL.match(cell):
                continue
            if not pins:
                continue
            library = functions.get(cell)
            if library is None:
                raise ValueError(f"no Liberty cell {cell} for {name}")
            for pin, (direction, function) in library.items():
                if direction == "output" and pin in pins and function is not None:
                    for net in pins[pin]:
                        self.drivers[net] = (name, pin)
        self.alias = dict(netlist.assigns)

    def state(self, names):
        return {name: self.random.getrandbits(self.width) for name in names}

    def run(self, sources):
        """sources: values of register outputs, macro outputs and inputs by net; returns all nets."""
        values = dict(sources)
        values["1'b0"] = 0
        values["1'b1"] = self.mask
        for port, level in self.held.items():
            values[port] = self.mask if level else 0

        def inputs_of(net):
            if net in self.alias:
                return [self.alias[net]]
            driver = self.drivers.get(net)
            if driver is None:
                raise KeyError(f"net {net} has no driver and no value")
            instance, pin = driver
            cell, pins = self.netlist.instances[instance]
            library = self.functions[cell]
            return [pins[p][0] for p, (direction, _) in library.items() if direction == "input" and p in pins]

        def compute(net):
            if net in self.alias:
                values[net] = values[self.alias[net]]
                return
            instance, pin = self.drivers[net]
            cell, pins = self.netlist.instances[instance]
            library = self.functions[cell]
            bits = {p: values[pins[p][0]] for p, (direction, _) in library.items() if direction == "input" and p in pins}
            key = (cell, pin)
            if key not in self.compiled:
                function = library[pin][1].strip()
                if function in ("0", "1"):
                    self.compiled[key] = compile(str(self.mask) if function == "1" else "0", "", "eval")
                else:
                    self.compiled[key] = compile_function(function)
            result = eval(self.compiled[key], {}, {"v": bits}) & self.mask
            for output in pins[pin]:
                values[output] = result

        def value(net):
            if net in values:
                return values[net]
            on_path = set()
            stack = [(net, False)]
            while stack:
                current, done = stack.pop()
                if done:
                    if current not in values:
                        compute(current)
                    on_path.discard(current)
                    continue
                if current in values:
                    continue
                on_path.add(current)
                stack.append((current, True))
                for source in inputs_of(current):
                    if source in on_path:
                        raise ValueError(f"combinational loop through {source}")
                    if source not in values:
                        stack.append((source, False))
            return values[net]

        return value, values


def _smt_expression(function, pins):
    """A Liberty function as an SMT-LIB Boolean term over the given pin terms."""
    import ast
    text = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " ^ ")

    def convert(node):
        if isinstance(node, ast.BoolOp):
            operator = "and" if isinstance(node.op, ast.And) else "or"
            return f"({operator} " + " ".join(convert(value) for value in node.values) + ")"
        if isinstance(node, ast.UnaryOp):
            return f"(not {convert(node.operand)})"
        if isinstance(node, ast.BinOp) and isinstance(node.op, ast.BitXor):
            return f"(xor {convert(node.left)} {convert(node.right)})"
        if isinstance(node, ast.Name):
            return pins[node.id]
        if isinstance(node, ast.Constant):
            return "true" if node.value else "false"
        raise ValueError(f"unparsed Liberty function {function}")
    return convert(ast.parse(text.strip(), mode="eval").body)


class Prover:
    """Proofs with Z3 that a net of the netlist computes a function of register states."""

    def __init__(self, netlist, functions, held):
        self.netlist = netlist
        self.functions = functions
        self.held = held
        self.drivers = {}
        self.registers = {}
        for name, (cell, pins) in netlist.instances.items():
            sequential = SEQUENTIAL.match(cell)
            for pin, nets in pins.items():
                if pin in ("Y", "QN", "Q", "CON", "SN", "GCLK") or pin.startswith("rd_out"):
                    for net in nets:
                        self.drivers[net] = name
                if sequential and pin == "QN":
                    self.registers[nets[0]] = re.sub(r"\$_.*$", "", name)
        self.alias = dict(netlist.assigns)

    @staticmethod
    def symbol(net):
        return "|n:" + net + "|"

    def cone(self, nets):
        """Declarations and definitions, in order, of the cones of the nets."""
        inputs = set()
        definitions = {}
        order = []
        stack = [(net, False) for net in nets]
        while stack:
            net, done = stack.pop()
            if done:
                if net not in definitions:
                    continue
                order.append(net)
                continue
            if net in definitions or net in inputs:
                continue
            if net in self.held or net in ("1'b0", "1'b1"):
                inputs.add(net)
                continue
            if net in self.alias:
                definitions[net] = self.symbol(self.alias[net])
                stack.append((net, True))
                stack.append((self.alias[net], False))
                continue
            driver = self.drivers.get(net)
            if driver is None or SEQUENTIAL.match(self.netlist.instances[driver][0]):
                inputs.add(net)
                continue
            cell, pins = self.netlist.instances[driver]
            library = self.functions[cell]
            output = next(pin for pin, entries in pins.items() if net in entries and library.get(pin, ("",))[0] == "output")
            terms = {pin: self.symbol(entries[0]) for pin, entries in pins.items() if library.get(pin, ("",))[0] == "input"}
            definitions[net] = _smt_expression(library[output][1], terms)
            stack.append((net, True))
            for pin in terms:
                stack.append((pins[pin][0], False))
        lines = []
        for net in sorted(inputs):
            if net in self.held or net in ("1'b0", "1'b1"):
                level = self.held.get(net, 1 if net == "1'b1" else 0)
                lines.append(f"(define-fun {self.symbol(net)} () Bool {'true' if level else 'false'})")
            else:
                lines.append(f"(declare-const {self.symbol(net)} Bool)")
        seen = set()
        for net in order:
            if net not in seen:
                seen.add(net)
                lines.append(f"(define-fun {self.symbol(net)} () Bool {definitions[net]})")
        return lines, inputs

    def register(self, name):
        """The state of a register: the inverse of its QN net."""
        if not hasattr(self, "_by_register"):
            self._by_register = {register: net for net, register in self.registers.items()}
            self.used = set()
        net = self._by_register[name]
        self.used.add(net)
        return f"(not {self.symbol(net)})"

    def proves(self, claim_lines, nets, claim, timeout=120):
        """True when the claim (an SMT-LIB Boolean term) holds for every register state."""
        import subprocess
        lines, _ = self.cone(list(nets) + sorted(getattr(self, "used", set())))
        script = "\n".join(["(set-logic QF_BV)"] + lines + claim_lines + [f"(assert (not {claim}))", "(check-sat)"])
        result = subprocess.run(["z3", "-in", f"-T:{timeout}"], input=script, capture_output=True, text=True)
        verdict = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
        if verdict not in ("sat", "unsat"):
            raise RuntimeError(f"z3 gave no verdict: {result.stdout[-300:]} {result.stderr[-300:]}")
        return verdict == "unsat"
