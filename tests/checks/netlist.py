# ----------------------------------------------------------------------
# netlist.py    Reader for structural Verilog netlists
# ----------------------------------------------------------------------

import re

TOKEN = re.compile(r"""
   (?P<space>\s+)
  |(?P<comment>//[^\n]*|/\*.*?\*/|`[^\n]*)
  |(?P<escaped>\\\S+)
  |(?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  |(?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  |(?P<punct>[()\[\]{},;.:=\#])
  |(?P<other>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}
DIRECTIONS = {"input", "output", "inout"}


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


# ======================================================================
# Tokens
# ======================================================================

def tokens(text, path):
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise NetlistError(f"{path}:{line}: unexpected character {value!r}")
        if kind in ("space", "comment"):
            line += value.count("\n")
            continue
        if kind == "escaped":
            value = value[1:]
        yield kind, value, line


# ======================================================================
# Expressions
# ======================================================================

def constant_bits(text):
    match = re.fullmatch(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        return [f"'{bit}" for bit in format(int(text), "032b")]
    width = int(match.group(1) or 32)
    base = {"b": 1, "o": 3, "h": 4}.get(match.group(2).lower())
    digits = match.group(3).replace("_", "").lower()
    if base is None:
        bits = format(int(digits), "b")
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * base
            else:
                bits += format(int(digit, 16), f"0{base}b")
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return [f"'{bit}" for bit in bits]


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text, path))
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        position = self.index + offset
        if position < len(self.items):
            return self.items[position]
        return ("end", "", self.items[-1][2] if self.items else 0)

    def take(self, expected=None):
        item = self.peek()
        if item[0] == "end":
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and item[1] != expected:
            raise NetlistError(f"{self.path}:{item[2]}: expected {expected!r}, found {item[1]!r}")
        self.index += 1
        return item

    def error(self, text):
        raise NetlistError(f"{self.path}:{self.peek()[2]}: {text}")

    def skip_to_semicolon(self):
        while self.take()[1] != ";":
            pass

    def integer(self):
        kind, value, _ = self.take()
        if kind != "number" or not value.isdigit():
            self.error(f"expected an index, found {value!r}")
        return int(value)

    def expression(self, module):
        kind, value, _ = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind not in ("name", "escaped"):
            self.error(f"unexpected {value!r} in a connection")
        self.take()
        if self.peek()[1] == "[":
            self.take()
            high = self.integer()
            low = high
            if self.peek()[1] == ":":
                self.take()
                low = self.integer()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        if value in module.ranges:
            high, low = module.ranges[value]
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        return [value]

    # ==================================================================
    # Statements
    # ==================================================================

    def declaration(self, module):
        keyword = self.take()[1]
        if self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        bounds = None
        if self.peek()[1] == "[":
            self.take()
            high = self.integer()
            self.take(":")
            low = self.integer()
            self.take("]")
            bounds = (high, low)
        while True:
            kind, name, _ = self.take()
            if kind not in ("name", "escaped"):
                self.error(f"unexpected {name!r} in a declaration")
            if bounds is not None:
                module.ranges[name] = bounds
            if keyword in DIRECTIONS:
                module.directions[name] = keyword
            if self.peek()[1] == "=":
                self.error("initialized declarations are not read")
            if self.take()[1] == ";":
                return

    def assign(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                self.error("assignment of unequal widths")
            module.assigns += list(zip(left, right))
            if self.take()[1] == ";":
                return

    def instance(self, module):
        master = self.take()[1]
        if self.peek()[1] == "#":
            self.error(f"parameters on instance of {master} are not read")
        kind, name, _ = self.take()
        if kind not in ("name", "escaped"):
            self.error(f"instance of {master} has no name")
        self.take("(")
        pins = {}
        if self.peek()[1] != ")":
            while True:
                if self.peek()[1] != ".":
                    self.error(f"{name}: only named connections are read")
                self.take(".")
                pin = self.take()[1]
                self.take("(")
                bits = [] if self.peek()[1] == ")" else self.expression(module)
                self.take(")")
                pins[pin] = bits
                if self.take()[1] == ")":
                    break
        else:
            self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, pins))

    def module(self):
        self.take("module")
        name = self.take()[1]
        ports = []
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                kind, value, _ = self.take()
                if kind in ("name", "escaped") and value not in DIRECTIONS and value != "wire":
                    ports.append(value)
            self.take(")")
        self.take(";")
        module = Module(name, ports)
        while True:
            value = self.peek()[1]
            if value == "endmodule":
                self.take()
                return module
            if value in DECLARATIONS:
                self.declaration(module)
            elif value == "assign":
                self.assign(module)
            elif self.peek()[0] in ("name", "escaped"):
                self.instance(module)
            else:
                self.error(f"unexpected {value!r} in module {name}")

    def modules(self):
        result = {}
        while self.peek()[0] != "end":
            value = self.peek()[1]
            if value == "module":
                module = self.module()
                result[module.name] = module
            else:
                self.error(f"unexpected {value!r} outside a module")
        if not result:
            raise NetlistError(f"{self.path}: no module found")
        return result


def read(path):
    with open(path) as stream:
        text = stream.read()
    return Parser(text, path).modules()


def top_module(modules, name=None):
    if name is not None:
        if name not in modules:
            raise NetlistError(f"no module {name}")
        return modules[name]
    used = {instance.master for module in modules.values() for instance in module.instances}
    tops = [module for module in modules.values() if module.name not in used]
    if len(tops) != 1:
        raise NetlistError(f"{len(tops)} top modules; name one")
    return tops[0]
