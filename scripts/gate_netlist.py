"""Structural Verilog netlists and Liberty cell pins, flattened to bit-level nets."""

import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+|\S")
CONSTANT = re.compile(r"(\d*)'[sS]?([bodhBODH])([0-9a-fA-FxXzZ_?]+)")


class NetlistError(Exception):
    pass


# Liberty
def read_liberty(paths):
    """Cell name to {"area", "pins": {pin: direction}, "functions": {pin: function}}."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        pin_depth = None
        for line in Path(path).read_text().splitlines():
            text = line.strip()
            found = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
            if found and depth == 1:
                cell = {"area": 0.0, "pins": {}, "functions": {}}
                cells[found.group(1)] = cell
            found = re.match(r"(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
            if found and cell is not None and pin is None:
                pin = found.group(2)
                pin_depth = depth
            found = re.match(r"area\s*:\s*([0-9.eE+-]+)", text)
            if found and cell is not None and pin is None:
                cell["area"] = float(found.group(1))
            found = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
            if found and pin is not None:
                cell["pins"].setdefault(pin, found.group(1))
            found = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
            if found and pin is not None:
                cell["functions"][pin] = found.group(1).replace(" ", "")
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if depth <= 1:
                cell = None
    if not cells:
        raise NetlistError("no cell found in the Liberty files")
    return cells


def single_input_cells(cells):
    """Buffers and inverters: cell to (input, output, inverting)."""
    found = {}
    for name, cell in cells.items():
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            continue
        function = re.sub(r"[()]", "", cell["functions"].get(outputs[0], ""))
        if function == inputs[0]:
            found[name] = (inputs[0], outputs[0], False)
        elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            found[name] = (inputs[0], outputs[0], True)
    return found


# Verilog
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def parse_range(tokens, position):
    """[msb:lsb] at tokens[position], as (msb, lsb, next position)."""
    if position < len(tokens) and tokens[position] == "[":
        if tokens[position + 2] != ":" or tokens[position + 4] != "]":
            raise NetlistError(f"cannot read range {' '.join(tokens[position:position + 5])}")
        return int(tokens[position + 1]), int(tokens[position + 3]), position + 5
    return None, None, position


def bits_of(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.assigns = []
        self.instances = []

    def expand(self, tokens):
        """Bit names of an expression, most significant first."""
        if not tokens:
            return []
        if tokens[0] == "{":
            if tokens[-1] != "}":
                raise NetlistError(f"{self.name}: cannot read {' '.join(tokens[:8])}")
            bits = []
            depth = 0
            start = 1
            for position in range(1, len(tokens) - 1):
                depth += {"{": 1, "}": -1}.get(tokens[position], 0)
                if tokens[position] == "," and depth == 0:
                    bits.extend(self.expand(tokens[start:position]))
                    start = position + 1
            bits.extend(self.expand(tokens[start:len(tokens) - 1]))
            return bits
        constant = CONSTANT.fullmatch(tokens[0])
        if constant and len(tokens) == 1:
            width, base, digits = constant.groups()
            digits = digits.replace("_", "").lower()
            if base.lower() == "b":
                bits = list(digits)
            elif base.lower() == "h":
                bits = [] if "x" in digits or "z" in digits else list(bin(int(digits, 16))[2:])
            else:
                bits = list(bin(int(digits, 8 if base.lower() == "o" else 10))[2:])
            width = int(width) if width else len(bits)
            bits = (["0"] * width + bits)[-width:]
            return ["const_" + bit for bit in bits]
        name = tokens[0]
        if len(tokens) == 1:
            if name in self.widths and self.widths[name] is not None:
                msb, lsb = self.widths[name]
                return [f"{name}[{bit}]" for bit in bits_of(msb, lsb)]
            return [name]
        if tokens[1] == "[" and tokens[-1] == "]":
            if len(tokens) == 4:
                return [f"{name}[{int(tokens[2])}]"]
            if len(tokens) == 6 and tokens[3] == ":":
                return [f"{name}[{bit}]" for bit in bits_of(int(tokens[2]), int(tokens[4]))]
        raise NetlistError(f"{self.name}: cannot read expression {' '.join(tokens[:8])}")


def read_verilog(paths):
    modules = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(.*?)\bendmodule\b", text, flags=re.S):
            module = Module(match.group(1))
            statements = [[]]
            for token in TOKEN.findall(match.group(2)):
                if token == ";":
                    statements.append([])
                else:
                    statements[-1].append(token)
            if statements[-1]:
                raise NetlistError(f"module {module.name} ends without ';'")
            header = statements[0]
            module.ports = [token for token in header if token not in "(),"]
            for statement in statements[1:-1]:
                read_statement(module, statement)
            modules[module.name] = module
    if not modules:
        raise NetlistError("no module found")
    return modules


def read_statement(module, tokens):
    keyword = tokens[0]
    if keyword in ("input", "output", "inout", "wire"):
        msb, lsb, position = parse_range(tokens, 1)
        for name in tokens[position:]:
            if name == ",":
                continue
            if not TOKEN.fullmatch(name) or name in "[]:":
                raise NetlistError(f"{module.name}: cannot read declaration {' '.join(tokens[:8])}")
            if keyword != "wire":
                module.directions[name] = keyword
            if msb is not None or name not in module.widths:
                module.widths[name] = None if msb is None else (msb, lsb)
        return
    if keyword == "assign":
        equals = tokens.index("=")
        module.assigns.append((module.expand(tokens[1:equals]), module.expand(tokens[equals + 1:])))
        return
    cell = keyword
    position = 1
    if tokens[position] == "#":
        raise NetlistError(f"{module.name}: parameters on instance of {cell}")
    name = tokens[position]
    if tokens[position + 1] != "(" or tokens[-1] != ")":
        raise NetlistError(f"{module.name}: cannot read statement {' '.join(tokens[:8])}")
    connections = {}
    body = tokens[position + 2:-1]
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if body[index] != "." or body[index + 2] != "(":
            raise NetlistError(f"{module.name}: {name}: only named connections are read")
        pin = body[index + 1]
        depth = 0
        end = index + 2
        while True:
            depth += {"(": 1, ")": -1}.get(body[end], 0)
            if depth == 0:
                break
            end += 1
        connections[pin] = body[index + 3:end]
        index = end + 1
    module.instances.append((cell, name, connections))


class Design:
    """A flattened design: leaf instances and nets as integers."""

    def __init__(self, modules, top, cells):
        if top not in modules:
            raise NetlistError(f"top module {top} not found")
        self.cells = cells
        self.parent = []
        self.instances = []
        self.ports = {}
        self.constants = {"const_0": self.new_net(), "const_1": self.new_net()}
        top_module = modules[top]
        port_nets = {}
        for port in top_module.ports:
            for bit in top_module.expand([port]):
                port_nets[bit] = self.new_net()
                self.ports[bit] = (top_module.directions.get(port), port_nets[bit])
        self.flatten(modules, top_module, "", port_nets)
        self.loads = {}
        for index, (cell, name, pins) in enumerate(self.instances):
            for pin, net in pins.items():
                self.loads.setdefault(self.find(net), []).append((index, pin))

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def flatten(self, modules, module, prefix, port_nets):
        local = dict(port_nets)

        def net(bit):
            if bit in self.constants:
                return self.constants[bit]
            if bit not in local:
                local[bit] = self.new_net()
            return local[bit]

        for left, right in module.assigns:
            if len(left) != len(right):
                raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            for first, second in zip(left, right):
                self.join(net(first), net(second))
        for cell, name, connections in module.instances:
            if cell in modules:
                child = modules[cell]
                child_nets = {}
                for pin, expression in connections.items():
                    bits = module.expand(expression)
                    formal = child.expand([pin])
                    if len(bits) != len(formal):
                        raise NetlistError(f"{module.name}: {name}.{pin} has {len(bits)} bits for {len(formal)}")
                    for formal_bit, bit in zip(formal, bits):
                        child_nets[formal_bit] = net(bit)
                self.flatten(modules, child, f"{prefix}{name.lstrip(chr(92))}/", child_nets)
                continue
            if cell not in self.cells:
                raise NetlistError(f"{module.name}: {name} is a {cell}, which no Liberty file or netlist defines")
            pins = {}
            for pin, expression in connections.items():
                bits = module.expand(expression)
                if len(bits) == 1:
                    pins[pin] = net(bits[0])
                elif len(bits) > 1:
                    width = len(bits)
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{width - 1 - offset}]"] = net(bit)
            self.instances.append((cell, prefix + name.lstrip(chr(92)), pins))

    def port_net(self, bit):
        return self.find(self.ports[bit][1])
