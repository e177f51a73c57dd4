import re

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(.)", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # names in header order
        self.directions = {}     # port name -> input, output or inout
        self.ranges = {}         # vector name -> (msb, lsb)
        self.instances = []      # (cell, name, {pin: [net bits, msb first]})
        self.assigns = []        # (left bit, right bit)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction=None):
        return [bit for port in self.ports if direction in (None, self.directions.get(port))
                for bit in self.bits(port)]


def tokens(text):
    found = []
    for match in TOKEN.finditer(text):
        escaped, word, number, other = match.groups()
        if escaped is not None:
            found.append(("name", escaped))
        elif word is not None:
            found.append(("name", word))
        elif number is not None:
            found.append(("number", number))
        elif other is not None:
            found.append(("symbol", other))
    return found


class Reader:
    def __init__(self, text):
        self.items = tokens(text)
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else ("end", "")

    def take(self, expected=None):
        kind, value = self.peek()
        if kind == "end" or (expected is not None and value != expected):
            raise ValueError(f"expected {expected or 'more text'} at token {self.position}, found {value!r}")
        self.position += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def number(self):
        return int(self.take())

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def constant_bits(self, text):
        match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", text)
        if not match:
            return [f"1'b{int(text) & 1}"]
        width, base, digits = match.groups()
        digits = digits.replace("_", "")
        if base in "bB":
            binary = digits.lower()
        else:
            value = int(digits, {"h": 16, "d": 10, "o": 8}[base.lower()])
            binary = format(value, "b")
        width = int(width) if width else len(binary)
        binary = binary.rjust(width, "0")[-width:]
        return [f"1'b{bit}" for bit in binary]

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if kind == "number":
            return self.constant_bits(self.take())
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)


def parse_module(reader):
    module = Module(reader.take())
    if reader.peek()[1] == "#":
        raise ValueError(f"module {module.name} has parameters; a gate netlist has none")
    if reader.peek()[1] == "(":
        reader.take("(")
        while reader.peek()[1] != ")":
            kind, value = reader.peek()
            if value in ("input", "output", "inout"):
                raise ValueError(f"module {module.name}: ANSI port lists are not read")
            if kind == "name":
                module.ports.append(reader.take())
            else:
                reader.take()
        reader.take(")")
    reader.take(";")

    while True:
        kind, value = reader.peek()
        if kind == "end":
            raise ValueError(f"module {module.name} has no endmodule")
        if value == "endmodule":
            reader.take()
            return module
        if value in DECLARATIONS:
            reader.take()
            vector = reader.range() if reader.peek()[1] == "[" else None
            while True:
                name = reader.take()
                if vector:
                    module.ranges[name] = vector
                if value in ("input", "output", "inout"):
                    module.directions[name] = value
                separator = reader.take()
                if separator == ";":
                    break
        elif value == "assign":
            reader.take()
            left = reader.expression(module)
            reader.take("=")
            right = reader.expression(module)
            reader.take(";")
            if len(left) != len(right):
                raise ValueError(f"module {module.name}: assign of {len(right)} bits to {len(left)}")
            module.assigns += list(zip(left, right))
        elif kind == "name":
            cell = reader.take()
            if reader.peek()[1] == "#":
                raise ValueError(f"module {module.name}: parameterized instance of {cell}")
            name = reader.take()
            reader.take("(")
            pins = {}
            while reader.peek()[1] != ")":
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                pins[pin] = [] if reader.peek()[1] == ")" else reader.expression(module)
                reader.take(")")
                if reader.peek()[1] == ",":
                    reader.take()
            reader.take(")")
            reader.take(";")
            module.instances.append((cell, name, pins))
        else:
            raise ValueError(f"module {module.name}: unexpected {value!r}")


def read(paths, modules=None):
    modules = {} if modules is None else modules
    for path in paths:
        with open(path, errors="replace") as stream:
            reader = Reader(stream.read())
        while reader.peek()[0] != "end":
            if reader.take() == "module":
                module = parse_module(reader)
                modules[module.name] = module
    return modules


# A vector pin of a known module or model is split into one name a bit, MSB first like the nets.
def pin_bits(modules, cell, pin, nets):
    if cell in modules and pin in modules[cell].ranges:
        names = modules[cell].bits(pin)
        if len(names) != len(nets):
            raise ValueError(f"{cell}.{pin} has {len(names)} bits, connected to {len(nets)}")
        return list(zip(names, nets))
    if len(nets) > 1:
        raise ValueError(f"{cell}.{pin} is one bit, connected to {len(nets)}")
    return [(pin, net) for net in nets]
