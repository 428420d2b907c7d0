import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=\#])
""", re.VERBOSE)

CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits_of(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        bits = []
        for port in self.ports:
            if self.directions.get(port) == direction:
                bits += self.bits_of(port)
        return bits


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise NetlistError(f"cannot read {gap.strip()[:40]!r}")
        position = match.end()
        tokens.append(match.group())
    if text[position:].strip():
        raise NetlistError(f"cannot read {text[position:].strip()[:40]!r}")
    return tokens


def constant_bits(literal):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", literal)
    if not match:
        value = int(literal)
        return [f"1'b{(value >> i) & 1}" for i in range(31, -1, -1)]
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        bits = format(int(digits), "b")
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("z" if digit == "?" else digit) * per_digit
            else:
                bits += format(int(digit, 16), f"0{per_digit}b")
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, ahead=0):
        position = self.index + ahead
        return self.tokens[position] if position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"expected {expected!r}, found {token!r} near token {self.index}")
        self.index += 1
        return token

    def skip_statement(self):
        depth = 0
        while True:
            token = self.take()
            if token in "([{":
                depth += 1
            elif token in ")]}":
                depth -= 1
            elif token == ";" and depth == 0:
                return

    def integer(self):
        return int(self.take())

    def modules(self):
        found = []
        while self.peek() is not None:
            if self.take() == "module":
                found.append(self.module())
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.skip_group()
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    self.declaration(module, token, ansi=True)
                elif token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")

        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module, token)
            elif token == "assign":
                self.assignment(module)
            elif token in ("parameter", "localparam", "specify", "initial", "always", "defparam"):
                raise NetlistError(f"module {module.name} is not structural ({token})")
            else:
                self.instance(module, token)

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0)

    def declaration(self, module, kind, ansi=False):
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        span = None
        if self.peek() == "[":
            self.take()
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                if ansi:
                    module.ports.append(name)
            if span is not None:
                module.ranges[name] = span
            if self.peek() == "=":
                self.take()
                module.assigns.append((module.bits_of(name), self.expression(module)))
            if ansi:
                if self.peek() == "," and self.peek(1) not in ("input", "output", "inout"):
                    self.take(",")
                    continue
                return
            if self.take() == ";":
                return

    def assignment(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            module.assigns.append((left, right))
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.skip_group()
        instance = Instance(cell, self.take())
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def expression(self, module):
        token = self.take()
        if token == "{":
            if self.peek(1) == "{":
                count = self.integer()
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token[0].isdigit() or token[0] == "'":
            return constant_bits(token)
        if self.peek() == "[":
            self.take()
            high = self.integer()
            if self.peek() == ":":
                self.take()
                low = self.integer()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        return module.bits_of(token)


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        try:
            found = Parser(tokenize(strip_comments(text))).modules()
        except NetlistError as error:
            raise NetlistError(f"{path}: {error}") from None
        for module in found:
            modules[module.name] = module
    if not modules:
        raise NetlistError("no module in " + " ".join(paths))
    return modules


def top_module(modules):
    used = {instance.cell for module in modules.values() for instance in module.instances}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        raise NetlistError("cannot tell the top module among " + ", ".join(roots or modules))
    return roots[0]


def output_pins(modules, instance):
    if instance.cell in modules:
        child = modules[instance.cell]
        return {pin for pin in instance.pins if child.directions.get(pin) == "output"}
    return {pin for pin in instance.pins if pin in CELL_OUTPUTS}
