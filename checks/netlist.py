# Gate-level netlist reader

import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
CELL_LIB = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
SRAM_NAMES = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
SRAM_LEFS = [os.path.join(KIT, "sg13g2_sram", "lef", name + ".lef") for name in SRAM_NAMES]
SRAM_LIBS = [os.path.join(KIT, "sg13g2_sram", "lib", name + "_slow_1p08V_125C.lib") for name in SRAM_NAMES]

CONST0 = "1'b0"
CONST1 = "1'b1"


class NetlistError(Exception):
    pass


def log(tag, text):
    print(f"{tag}: {text}", flush=True)


# Read cell pins from LEF

def read_lef_pins(paths):
    cells = {}
    for path in paths:
        if not os.path.exists(path):
            raise NetlistError(f"missing LEF {path}")
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    cells[macro][pin] = "INOUT"
                elif words[0] == "DIRECTION" and macro and pin:
                    cells[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return cells


# Read sequential cells and one-input functions from Liberty

def read_liberty(paths):
    sequential = set()
    functions = {}
    for path in paths:
        if not os.path.exists(path):
            raise NetlistError(f"missing Liberty {path}")
        with open(path) as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?([\w$]+)"?\s*\)', chunk).group(1)
            if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell|\bclock\s*:\s*true", chunk):
                sequential.add(name)
            for pin, function in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]*)"', chunk):
                functions[(name, pin)] = function.replace(" ", "")
    return sequential, functions


# Split Verilog text into tokens

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=#])
  | (?P<other>\S)
""", re.VERBOSE)


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        elif kind == "number":
            value = re.sub(r"\s+", "", value)
        tokens.append((kind, value))
    return tokens


def number_bits(text):
    if "'" not in text:
        value = int(text)
        return [CONST1 if (value >> i) & 1 else CONST0 for i in range(31, -1, -1)]
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "d":
        value = int(digits)
        bits = format(value, "b")
    else:
        per = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += "x" * per
            else:
                bits += format(int(digit, 16), f"0{per}b")
    bits = bits[-width:].rjust(width, "0")
    return [CONST1 if b == "1" else CONST0 if b == "0" else "1'bx" for b in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name, select=None):
        if select is not None:
            high, low = select
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        if name in self.ranges:
            return self.bits(name, self.ranges[name])
        return [name]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        if self.position + offset < len(self.tokens):
            return self.tokens[self.position + offset][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of netlist")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected '{expected}' but found '{value}' near token {self.position}")
        self.position += 1
        return value

    def skip_statement(self):
        depth = 0
        while True:
            value = self.take()
            if value in "({[":
                depth += 1
            elif value in ")}]":
                depth -= 1
            elif value == ";" and depth <= 0:
                return

    def range_(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        value = self.peek()
        if value == "{":
            self.take("{")
            if self.tokens[self.position][0] == "number" and self.peek(1) == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        kind = self.tokens[self.position][0]
        self.take()
        if kind == "number":
            return number_bits(value)
        if kind != "name":
            raise NetlistError(f"cannot read a connection at '{value}'")
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            return module.bits(value, (high, low))
        return module.bits(value)

    def declaration(self, module, keyword):
        direction = keyword if keyword in ("input", "output", "inout") else None
        while self.peek() in ("wire", "reg", "logic", "signed", "tri", "supply0", "supply1"):
            self.take()
        select = self.range_() if self.peek() == "[" else None
        names = []
        while True:
            name = self.take()
            names.append(name)
            if self.peek() == "=":
                self.take("=")
                bits = self.expression(module)
                module.assigns.append((module.bits(name, select), bits))
            if self.peek() == ",":
                self.take(",")
                if self.peek() in ("input", "output", "inout"):
                    break
                continue
            break
        for name in names:
            if select is not None:
                module.ranges[name] = select
            if direction:
                module.directions[name] = direction
                if name not in module.ports:
                    module.ports.append(name)
        return names

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "#":
            self.take("#")
            self.skip_parenthesis()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    self.declaration(module, self.take())
                else:
                    name = self.take()
                    if name != ",":
                        module.ports.append(name)
            self.take(")")
        self.take(";")
        while True:
            value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"):
                keyword = self.take()
                names = self.declaration(module, keyword)
                self.take(";")
                if keyword in ("supply0", "supply1"):
                    constant = CONST0 if keyword == "supply0" else CONST1
                    for name in names:
                        module.assigns.append((module.bits(name), [constant] * len(module.bits(name))))
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    break
                self.take(";")
            elif value in ("specify", "initial", "always", "function", "task", "generate"):
                raise NetlistError(f"module {module.name} holds '{value}', which a gate-level netlist should not")
            elif value in ("parameter", "localparam", "defparam", "timeunit", "timeprecision"):
                self.skip_statement()
            else:
                self.instance(module)

    def skip_parenthesis(self):
        self.take("(")
        depth = 1
        while depth:
            value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            self.take("#")
            self.skip_parenthesis()
        name = self.take()
        if self.peek() == "[":
            raise NetlistError(f"instance array {name} is not supported")
        self.take("(")
        connections = {}
        ordered = []
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            if self.peek() == ".":
                self.take(".")
                pin = self.take()
                self.take("(")
                bits = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
                connections[pin] = bits
            else:
                ordered.append(self.expression(module))
        self.take(")")
        self.take(";")
        if ordered:
            raise NetlistError(f"instance {name} of {cell} connects by position")
        module.instances.append((cell, name, connections))


# Flat view: nets are merged bit names, cells hold their pin bits
class Netlist:
    def __init__(self, paths, top=None, lefs=None, libs=None):
        self.pins = read_lef_pins(lefs or [CELL_LEF] + SRAM_LEFS)
        self.sequential, self.functions = read_liberty(libs or [CELL_LIB] + SRAM_LIBS)
        modules = {}
        for path in paths:
            if not os.path.exists(path):
                raise NetlistError(f"missing netlist {path}")
            with open(path) as handle:
                parser = Parser(tokenize(handle.read()))
            while parser.peek() is not None:
                if parser.peek() != "module":
                    raise NetlistError(f"{path}: expected a module, found '{parser.peek()}'")
                module = parser.module()
                modules[module.name] = module
        if not modules:
            raise NetlistError("no module in the netlist")
        if top is None:
            used = {cell for module in modules.values() for cell, _, _ in module.instances}
            tops = [name for name in modules if name not in used]
            if len(tops) != 1:
                raise NetlistError(f"cannot tell the top module among {tops}")
            top = tops[0]
        if top not in modules:
            raise NetlistError(f"no module {top}")
        self.top = modules[top]
        self.modules = modules
        self.parent = {}
        self.cells = {}
        self.flatten(self.top, "", {})
        self.index()

    # Merge nets
    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # Constants always stay roots
        if first.startswith("1'b"):
            first, second = second, first
        self.parent[first] = second

    def flatten(self, module, prefix, port_map):
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            if bit in port_map:
                return port_map[bit]
            return prefix + bit

        for left, right in module.assigns:
            if len(left) != len(right):
                right = right[-len(left):] if len(right) > len(left) else [CONST0] * (len(left) - len(right)) + right
            for a, b in zip(left, right):
                self.union(net(a), net(b))

        for cell, name, connections in module.instances:
            path = prefix + name
            if cell in self.modules:
                child = self.modules[cell]
                child_map = {}
                for pin, bits in connections.items():
                    formal = child.bits(pin)
                    if len(bits) != len(formal):
                        raise NetlistError(f"{path}: pin {pin} has {len(bits)} bits for {len(formal)}")
                    for formal_bit, bit in zip(formal, bits):
                        child_map[formal_bit] = net(bit)
                self.flatten(child, path + "/", child_map)
                continue
            if cell not in self.pins:
                raise NetlistError(f"{path}: unknown cell {cell}")
            pins = {}
            for pin, bits in connections.items():
                formal = self.pin_bits(cell, pin)
                if len(bits) != len(formal):
                    raise NetlistError(f"{path}: pin {pin} of {cell} has {len(bits)} bits for {len(formal)}")
                for formal_bit, bit in zip(formal, bits):
                    pins[formal_bit] = net(bit)
            self.cells[path] = (cell, pins)

    def pin_bits(self, cell, pin):
        known = self.pins[cell]
        if pin in known:
            return [pin]
        indices = sorted((int(m.group(1)) for m in (re.fullmatch(re.escape(pin) + r"\[(\d+)\]", p) for p in known) if m), reverse=True)
        if not indices:
            raise NetlistError(f"cell {cell} has no pin {pin}")
        return [f"{pin}[{i}]" for i in indices]

    # Build drivers and loads
    def index(self):
        self.driver = {}
        self.loads = {}
        for bit in self.top.ports:
            for port_bit in self.top.bits(bit):
                if self.top.directions.get(bit) == "input":
                    self.driver[self.find(port_bit)] = ("port", port_bit)
        for path, (cell, pins) in self.cells.items():
            for pin, bit in pins.items():
                root = self.find(bit)
                pins[pin] = root
                direction = self.pins[cell].get(pin, "INOUT")
                if direction == "OUTPUT":
                    if root in self.driver and not root.startswith("1'b"):
                        raise NetlistError(f"net {root} has two drivers: {self.driver[root]} and {path}/{pin}")
                    self.driver[root] = (path, pin)
                elif direction == "INPUT":
                    self.loads.setdefault(root, []).append((path, pin))

    # Name a register by its instance, or by its output net where synthesis numbered the instance
    def register_name(self, path):
        if not re.search(r"(^|/)_\d+_$", path):
            return path
        if not hasattr(self, "aliases"):
            self.aliases = {}
            for name in self.parent:
                if not name.startswith("1'b"):
                    self.aliases.setdefault(self.find(name), []).append(name)
        cell, pins = self.cells[path]
        for pin in ("Q", "Q_N"):
            if pin in pins:
                names = [n for n in self.aliases.get(pins[pin], [pins[pin]]) if not re.search(r"_\d+_", n)]
                if names:
                    return min(names, key=len)
        return path

    def function(self, path, pin):
        cell = self.cells[path][0]
        return self.functions.get((cell, pin))

    def is_sequential(self, path):
        return self.cells[path][0] in self.sequential

    def inputs(self, path):
        cell, pins = self.cells[path]
        return [(pin, net) for pin, net in pins.items() if self.pins[cell].get(pin) == "INPUT"]

    # Follow a net back through buffers and inverters to a constant, if it is one
    def constant(self, net, depth=0):
        if net in (CONST0, CONST1):
            return net, []
        source = self.driver.get(net)
        if source is None or source[0] == "port" or depth > 64:
            return None, []
        path, pin = source
        function = self.function(path, pin)
        cell = self.cells[path][0]
        if function in ("1", "0"):
            return (CONST1 if function == "1" else CONST0), [f"{path} ({cell})"]
        inputs = self.inputs(path)
        if function is not None and len(inputs) == 1 and function in (inputs[0][0], "!" + inputs[0][0]):
            value, chain = self.constant(inputs[0][1], depth + 1)
            if value is None:
                return None, []
            if function.startswith("!"):
                value = CONST0 if value == CONST1 else CONST1
            return value, chain + [f"{path} ({cell})"]
        return None, []


def instances_of(netlist, pattern):
    return sorted(path for path, (cell, _) in netlist.cells.items() if re.fullmatch(pattern, cell))


def fail(tag, text):
    log(tag, text)
    print(f"{tag}: FAIL", flush=True)
    sys.exit(1)
