"""The change description and the spare table"""

import re

from equivalents import GATE_FUNCTIONS
from layout_data import InputError, read_text
from logic import parse

SPARE_HEADER = ["instance", "cell", "cluster", "kind", "x_um", "y_um", "orientation", "domain"]
KINDS = set(GATE_FUNCTIONS) | {"flop", "tielo"}


# change description

class Connection:
    def __init__(self, pin, text, output):
        self.pin = pin
        self.output = output
        self.net = None        # new net name, for outputs and new inputs
        self.take = None       # (instance, pin) moved onto an output's net
        self.take_loads = None  # (instance, pin) whose net's loads move onto an output's net
        self.source = None     # for inputs: "new", "signal", "pin" or "port"
        self.reference = None  # the signal name, (instance, pin) or port bit
        if output:
            name, _, target = text.partition(">")
            self.net = name
            if target.startswith("loads:"):
                self.take_loads = target[len("loads:"):]
            elif target:
                self.take = target
        elif text.startswith("net:"):
            self.source, self.reference = "pin", text[4:]
        elif text.startswith("port:"):
            self.source, self.reference = "port", text[5:]
        else:
            self.source, self.reference = "name", text


class ChangeCell:
    def __init__(self, name, kind, domain, connections, state):
        self.name = name
        self.kind = kind
        self.domain = domain
        self.connections = connections
        self.state = state
        self.output = next((connection for connection in connections if connection.output), None)
        self.variables = []       # (source, complement source or None) for each input of its function
        self.implementations = []
        self.parts = []           # the spares that it takes, the last one driving its output
        self.dropped = False


class Exchange:
    """Two pins of an existing instance that trade their nets"""

    def __init__(self, name, instance, first, second):
        self.name = name
        self.instance = instance
        self.pins = (first, second)


class Optional:
    """A bit of the change that keeps its old value where any of its cells is out of reach"""

    def __init__(self, name, old, new, members):
        self.name = name
        self.old = old
        self.new = new
        self.members = members
        self.reasons = []


class Part:
    """One spare of a change cell, with each input pin's source: ("lit", input, positive), ("tie",)
    or ("cell", index of an earlier part)"""

    def __init__(self, owner, index, kind, pins):
        self.owner = owner
        self.index = index
        self.kind = kind
        self.pins = dict(pins)
        self.spare = None

    @property
    def name(self):
        return self.owner.name if len(self.owner.parts) <= 1 else f"{self.owner.name}.{self.index + 1}"

    @property
    def output_pin(self):
        return "QN" if self.kind == "flop" else "Y"


class Change:
    def __init__(self, path):
        self.path = path
        self.title = ""
        self.summary = ""
        self.cap = None
        self.slew_share = None
        self.variables = {}   # name -> ("port", bit) or ("register", rtl name)
        self.vectors = {}     # base name -> list of bit names, bit 0 first
        self.defines = {}
        self.signals = {}
        self.texts = {}
        self.cells = []
        self.checks = []
        self.repeats = []
        self.exchanges = []
        self.optional = []
        self.siblings = []
        self.repeater_spares = []
        self.assumptions = []
        self.options = []
        for number, raw in enumerate(read_text(path).splitlines(), 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            try:
                self._read_line(line, number)
            except (InputError, ValueError, IndexError, KeyError) as error:
                raise InputError(f"{path}:{number}: {error}") from None
        if self.cap is None or self.slew_share is None:
            raise InputError(f"{path}: cap and slew_share must be given")
        known = {cell.name for cell in self.cells} | {exchange.name for exchange in self.exchanges}
        for bit in self.optional:
            unknown = [member for member in bit.members if member not in known]
            if unknown:
                raise InputError(f"{path}: optional {bit.name}: {', '.join(unknown)} is neither a cell nor an exchange")

    def leave_out(self, names):
        """The change without the named optional bits: their cells, exchanges and checks, except those
        that a bit still in the change shares"""
        kept = {member for bit in self.optional if bit.name not in names for member in bit.members}
        gone = {member for bit in self.optional if bit.name in names for member in bit.members} - kept
        nets = {cell.output.net for cell in self.cells if cell.name in gone and cell.output}
        nets |= {exchange.name for exchange in self.exchanges if exchange.name in gone}
        self.cells = [cell for cell in self.cells if cell.name not in gone]
        self.exchanges = [exchange for exchange in self.exchanges if exchange.name not in gone]
        self.checks = [check for check in self.checks if check[0] not in nets]
        self.siblings = [sibling for sibling in self.siblings if sibling[0] not in gone]

    def _read_line(self, line, number):
        word, _, rest = line.partition(" ")
        if word == "title":
            self.title = rest
        elif word == "summary":
            self.summary = rest
        elif word == "cap":
            self.cap = float(rest)
        elif word == "slew_share":
            self.slew_share = float(rest)
        elif word == "var":
            self._read_variable(rest.split())
        elif word in ("define", "signal"):
            name, equals, expression = rest.partition("=")
            if not equals:
                raise InputError(f"{word} needs NAME = EXPRESSION")
            name = name.strip()
            if name in self.defines or name in self.signals or name in self.variables:
                raise InputError(f"{name} is named twice")
            (self.defines if word == "define" else self.signals)[name] = parse(expression)
            self.texts[name] = expression.strip()
        elif word == "cell":
            self._read_cell(rest.split())
        elif word == "check":
            name, equals, expression = rest.partition("=")
            if not equals:
                raise InputError("check needs NET = EXPRESSION")
            self.checks.append((name.strip(), parse(expression), expression.strip(), number))
        elif word == "repeat":
            fields = rest.split()
            self.repeats.append((fields[0], fields[1:]))
        elif word == "exchange":
            name, instance, first, second = rest.split()
            if first == second:
                raise InputError(f"exchange {name}: the two pins are the same")
            self.exchanges.append(Exchange(name, instance, first, second))
        elif word == "optional":
            fields = rest.split()
            if len(fields) < 4 or fields[1] not in ("0", "1") or fields[2] not in ("0", "1"):
                raise InputError("optional needs BIT OLD NEW MEMBER...")
            self.optional.append(Optional(fields[0], int(fields[1]), int(fields[2]), fields[3:]))
        elif word == "repeater_spare":
            self.repeater_spares.extend(rest.split())
        elif word == "sibling":
            fields = rest.split()
            self.siblings.append((fields[0], fields[1]))
        elif word == "assume":
            self.assumptions.append(rest)
        elif word == "option":
            self.options.append(rest)
        else:
            raise InputError(f"unknown statement '{word}'")

    def _read_variable(self, fields):
        name, source, target = fields
        if source not in ("port", "register"):
            raise InputError(f"variable source '{source}' is neither port nor register")
        vector = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
        if not vector:
            self.variables[name] = (source, target)
            return
        base, high, low = vector.group(1), int(vector.group(2)), int(vector.group(3))
        width = high - low + 1
        ranged = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", target)
        bits = []
        for offset in range(width):
            if ranged:
                target_low = int(ranged.group(3))
                bit_target = f"{ranged.group(1)}[{target_low + offset}]"
            else:
                bit_target = f"{target}[{low + offset}]"
            bit_name = f"{base}[{low + offset}]"
            self.variables[bit_name] = (source, bit_target)
            bits.append(bit_name)
        self.vectors[base] = bits

    def _read_cell(self, fields):
        name, kind = fields[0], fields[1]
        if kind not in GATE_FUNCTIONS and kind != "flop":
            raise InputError(f"cell {name}: unknown kind {kind}")
        rest = fields[2:]
        domain = "none"
        if kind == "flop":
            domain = rest.pop(0)
        state = None
        connections = []
        for field in rest:
            pin, equals, value = field.partition("=")
            if not equals or not value:
                raise InputError(f"cell {name}: cannot read '{field}'")
            if pin == "state":
                state = value
                continue
            output = pin in ("Y", "QN", "L")
            connections.append(Connection(pin, value, output))
        if kind == "flop" and not state:
            raise InputError(f"flop {name} needs state=NAME")
        self.cells.append(ChangeCell(name, kind, domain, connections, state))


# spare table

class Spare:
    def __init__(self, fields):
        self.instance, self.cell, self.cluster, self.kind = fields[0:4]
        self.x = float(fields[4])
        self.y = float(fields[5])
        self.orientation = fields[6]
        self.domain = fields[7]


def read_spares(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != SPARE_HEADER:
        raise InputError(f"{path}: the header is not '{' '.join(SPARE_HEADER)}'")
    spares = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(SPARE_HEADER):
            raise InputError(f"{path}:{number}: {len(fields)} fields, not {len(SPARE_HEADER)}")
        try:
            spare = Spare(fields)
        except ValueError:
            raise InputError(f"{path}:{number}: cannot read the position") from None
        if spare.kind not in KINDS:
            raise InputError(f"{path}:{number}: unknown kind {spare.kind}")
        if spare.domain not in ("core_clk", "port_clk", "none"):
            raise InputError(f"{path}:{number}: unknown domain {spare.domain}")
        spares.append(spare)
    names = [spare.instance for spare in spares]
    if len(set(names)) != len(names):
        raise InputError(f"{path}: an instance is listed twice")
    return spares
