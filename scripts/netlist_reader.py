"""Structural Verilog reader for the layout netlists."""

import re

TOKEN = re.compile(r"\\(\S+)\s|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|(//[^\n]*|/\*.*?\*/)|(\S)",
                   re.S)


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, constant, name, number, comment, mark = match.groups()
        if comment:
            continue
        if escaped is not None:
            yield ("name", escaped)
        elif constant:
            yield ("const", constant)
        elif name:
            yield ("name", name)
        elif number:
            yield ("number", number)
        else:
            yield ("mark", mark)


def statements(text):
    """Statements as token lists; module and endmodule stand alone."""
    current = []
    for token in tokens(text):
        if token == ("name", "endmodule"):
            if current:
                raise NetlistError(f"statement without ';' before endmodule: {' '.join(t[1] for t in current[:8])}")
            yield [token]
            continue
        current.append(token)
        if token == ("mark", ";"):
            yield current
            current = []
    if current:
        raise NetlistError("text after the last ';'")


def constant_bits(text):
    """Bits of a sized constant, most significant first."""
    width, rest = text.split("'")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d == "x" else "zzzz" if d == "z" else format(int(d, 16), "04b") for d in digits)
    elif base == "d":
        bits = format(int(digits), "b")
    else:
        bits = "".join(format(int(d, 8), "03b") for d in digits)
    width = int(width)
    bits = bits[-width:].rjust(width, "0")
    return ["1'b" + b for b in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.instances = {}
        self.aliases = []

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, statement):
        self.items = statement
        self.at = 0

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else (None, None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] is None or (kind and token[0] != kind) or (value and token[1] != value):
            raise NetlistError(f"expected {value or kind}, found {token[1]!r} in "
                               f"{' '.join(t[1] for t in self.items[:12])}")
        self.at += 1
        return token

    def range(self):
        self.take("mark", "[")
        msb = int(self.take("number")[1])
        self.take("mark", ":")
        lsb = int(self.take("number")[1])
        self.take("mark", "]")
        return msb, lsb

    def bits(self, module):
        """Bit nets of one expression, most significant first."""
        kind, value = self.peek()
        if kind == "const":
            self.take()
            return constant_bits(value)
        if value == "{":
            self.take()
            result = []
            while True:
                result += self.bits(module)
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("mark", "}")
                return result
        if kind != "name":
            raise NetlistError(f"unexpected {value!r} in a connection")
        self.take()
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take("number")[1])
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take("number")[1])
                self.take("mark", "]")
                step = -1 if high >= low else 1
                return [f"{value}[{i}]" for i in range(high, low + step, step)]
            self.take("mark", "]")
            return [f"{value}[{high}]"]
        if value in module.ports and module.ports[value][1] is not None:
            return module.port_bits(value)
        return [value]


def read_netlists(paths):
    """Modules of structural netlists: ports, instances with bit connections, and assigns."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        module = None
        for statement in statements(text):
            parser = Parser(statement)
            keyword = statement[0][1]
            if keyword == "module":
                module = Module(statement[1][1])
                modules[module.name] = module
                continue
            if module is None:
                raise NetlistError(f"{path}: statement outside a module")
            if keyword == "endmodule":
                module = None
                continue
            if keyword in ("input", "output", "inout"):
                parser.take()
                msb = lsb = None
                if parser.peek()[1] == "[":
                    msb, lsb = parser.range()
                while True:
                    name = parser.take("name")[1]
                    module.ports[name] = (keyword, msb, lsb)
                    module.port_order.append(name)
                    if parser.peek()[1] != ",":
                        break
                    parser.take()
                continue
            if keyword in ("wire", "tri", "supply0", "supply1"):
                continue
            if keyword == "assign":
                parser.take()
                left = parser.bits(module)
                parser.take("mark", "=")
                right = parser.bits(module)
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.aliases += list(zip(left, right))
                continue
            master = parser.take("name")[1]
            if parser.peek()[1] == "#":
                raise NetlistError(f"{path}: parameters on instance of {master} are not read")
            name = parser.take("name")[1]
            parser.take("mark", "(")
            pins = {}
            while parser.peek()[1] != ")":
                parser.take("mark", ".")
                pin = parser.take("name")[1]
                parser.take("mark", "(")
                pins[pin] = [] if parser.peek()[1] == ")" else parser.bits(module)
                parser.take("mark", ")")
                if parser.peek()[1] == ",":
                    parser.take()
            parser.take("mark", ")")
            parser.take("mark", ";")
            module.instances[name] = (master, pins)
    return modules


class Nets:
    """Nets of one module with assigns merged, and the pins on each. A pin of a submodule in modules is
    named by its port bit (scan_in[3]), a pin of a cell by its name alone."""

    def __init__(self, module, modules):
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.pins = {}
        for name, (master, pins) in module.instances.items():
            child = modules.get(master)
            for pin, bits in pins.items():
                if child is not None and pin not in child.ports:
                    raise NetlistError(f"{name} connects {pin}, a port that {master} lacks")
                if child is not None:
                    names = child.port_bits(pin)
                    if len(names) != len(bits):
                        raise NetlistError(f"{name}: {len(bits)} bits on {master} port {pin} of {len(names)}")
                elif len(bits) == 1:
                    names = [pin]
                else:
                    names = [f"{pin}[{len(bits) - 1 - i}]" for i in range(len(bits))]
                for bit, pin_name in zip(bits, names):
                    self.pins.setdefault(self.find(bit), []).append((name, pin_name))
        self.ports = {}
        for port in module.ports:
            for bit in module.port_bits(port):
                self.ports.setdefault(self.find(bit), []).append(bit)
        self.of_pin = {}
        for net, pins in self.pins.items():
            for pin in pins:
                self.of_pin[pin] = net

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            following = self.parent.get(net, net)
            self.parent[net] = root
            net = following
        return root

    def join(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            self.parent[a] = b
