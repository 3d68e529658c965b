import bisect
import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<other>.)
""", re.X | re.S)

DIRECTIONS = {"input", "output", "inout"}
BUFFERS = re.compile(r"^(BUF|HB\dx)")
INVERTERS = re.compile(r"^INV")
SCAN_FLOPS = re.compile(r"^SDF")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, raw_name):
        self.cell = cell
        self.name = name
        self.raw_name = raw_name
        self.pins = {}  # pin -> (net or None, start, end) in the text


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.lines = [match.start() for match in re.finditer("\n", self.text)]
        self.module = None
        self.ports = {}  # bit name -> direction
        self.aliases = {}  # assign lhs -> rhs
        self.instances = {}
        self.drivers = {}  # net -> (instance, pin)
        self._parse()

    def line_of(self, offset):
        return bisect.bisect_left(self.lines, offset) + 1

    def fail(self, offset, message):
        raise NetlistError(f"{self.path}:{self.line_of(offset)}: {message}")

    # TOKENS
    def _tokens(self):
        tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                self.fail(match.start(), f"unexpected character {match.group()!r}")
            tokens.append((kind, match.group(), match.start(), match.end()))
        tokens.append(("end", "", len(self.text), len(self.text)))
        return tokens

    def _expect(self, text):
        kind, value, start, _ = self.tokens[self.at]
        if value != text:
            self.fail(start, f"expected {text!r}, found {value!r}")
        self.at += 1

    def _identifier(self):
        kind, value, start, _ = self.tokens[self.at]
        if kind == "name":
            self.at += 1
            return value, value
        if kind == "escaped":
            self.at += 1
            return value[1:], value + " "
        self.fail(start, f"expected a name, found {value!r}")

    def _range(self):
        if self.tokens[self.at][1] != "[":
            return None
        self.at += 1
        high = int(self._number())
        low = high
        if self.tokens[self.at][1] == ":":
            self.at += 1
            low = int(self._number())
        self._expect("]")
        return high, low

    def _number(self):
        kind, value, start, _ = self.tokens[self.at]
        if kind != "number":
            self.fail(start, f"expected a number, found {value!r}")
        self.at += 1
        return value

    # A net reference, a constant, a concatenation or nothing. Bits are named
    # "net[3]", escaped names without their backslash.
    def _expression(self):
        kind, value, start, _ = self.tokens[self.at]
        if kind == "constant":
            self.at += 1
            return value
        if value == "{":
            self.at += 1
            parts = [self._expression()]
            while self.tokens[self.at][1] == ",":
                self.at += 1
                parts.append(self._expression())
            self._expect("}")
            return tuple(parts)
        if value == ")":
            return None
        name, _ = self._identifier()
        bits = self._range()
        if bits is None:
            return name
        if bits[0] != bits[1]:
            return tuple(f"{name}[{bit}]" for bit in _span(*bits))
        return f"{name}[{bits[0]}]"

    # STATEMENTS
    def _parse(self):
        self.tokens = self._tokens()
        self.at = 0
        widths = {}
        while self.tokens[self.at][0] != "end":
            kind, value, start, _ = self.tokens[self.at]
            if value == "module":
                if self.module is not None:
                    self.fail(start, "a second module")
                self.at += 1
                self.module, _ = self._identifier()
                self._skip_to(";")
            elif value == "endmodule":
                self.at += 1
            elif value in DIRECTIONS or value == "wire":
                self.at += 1
                bits = self._range()
                while True:
                    name, _ = self._identifier()
                    if value in DIRECTIONS:
                        widths[name] = bits
                        for bit in _bits(name, bits):
                            self.ports[bit] = value
                    if self.tokens[self.at][1] != ",":
                        break
                    self.at += 1
                self._expect(";")
            elif value == "assign":
                self.at += 1
                left = self._expression()
                self._expect("=")
                right = self._expression()
                self._expect(";")
                if not isinstance(left, str) or not isinstance(right, str):
                    self.fail(start, "assign of more than one bit")
                self.aliases[left] = right
            elif kind in ("name", "escaped"):
                self._instance()
            else:
                self.fail(start, f"unexpected {value!r}")
        if self.module is None:
            self.fail(0, "no module")
        self.widths = widths
        del self.tokens

    def _skip_to(self, text):
        while self.tokens[self.at][1] != text:
            if self.tokens[self.at][0] == "end":
                self.fail(self.tokens[self.at][2], f"no {text!r} before the end")
            self.at += 1
        self.at += 1

    def _instance(self):
        cell, _ = self._identifier()
        if self.tokens[self.at][1] == "#":
            self.fail(self.tokens[self.at][2], "parameters on an instance")
        name, raw_name = self._identifier()
        if name in self.instances:
            self.fail(self.tokens[self.at][2], f"instance {name} twice")
        instance = Instance(cell, name, raw_name)
        self._expect("(")
        while self.tokens[self.at][1] == ".":
            self.at += 1
            pin, _ = self._identifier()
            self._expect("(")
            start = self.tokens[self.at][2]
            net = self._expression()
            end = self.tokens[self.at][2]
            self._expect(")")
            instance.pins[pin] = (net, start, end)
            if self.tokens[self.at][1] == ",":
                self.at += 1
        self._expect(")")
        self._expect(";")
        self.instances[name] = instance

    # CONNECTIVITY
    # Outputs are told apart by pin name, which covers the kit's cells. A net
    # that a macro drives has no driver here.
    OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

    def build_drivers(self):
        for instance in self.instances.values():
            for pin, (net, _, _) in instance.pins.items():
                if pin in self.OUTPUT_PINS and isinstance(net, str):
                    self.drivers[net] = (instance, pin)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def scan_flops(self):
        return [instance for instance in self.instances.values() if SCAN_FLOPS.match(instance.cell)]


def _span(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def _bits(name, bits):
    if bits is None:
        return [name]
    return [f"{name}[{bit}]" for bit in _span(*bits)]


def plain_name(name):
    return name.replace("\\", "")


# TEXT EDITS
# Each edit replaces the expression of one pin, so the rest of the file is
# kept byte for byte.
def apply_edits(netlist, edits):
    text = netlist.text
    spans = []
    for instance_name, pin, replacement in edits:
        instance = netlist.instances[instance_name]
        if pin not in instance.pins:
            raise NetlistError(f"{instance_name} has no pin {pin}")
        _, start, end = instance.pins[pin]
        spans.append((start, end, replacement))
    for start, end, replacement in sorted(spans, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text
