"""Boolean expressions, netlist cones and their truth tables"""

import re

from layout_data import InputError

# Cones are compared over every assignment of their inputs, so the count of inputs is bounded.
MAX_INPUTS = 22

TOKEN = re.compile(r"\s*(?:(net:\S+)|(\d+'[bhd][0-9a-fA-F_]+)|([A-Za-z_][\w$.]*(?:\[\d+\])?)|(==|[~!&*|+^?:()01]))")


def tokenize(text):
    tokens = []
    position = 0
    text = text.rstrip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise InputError(f"cannot read expression at '{text[position:]}'")
        reference, constant, name, operator = match.groups()
        if reference:
            tokens.append(("ref", reference[4:]))
        elif constant:
            tokens.append(("number", constant))
        elif name:
            tokens.append(("name", name))
        else:
            tokens.append(("op", operator))
        position = match.end()
    return tokens


def parse(text):
    """An expression in Verilog or Liberty operators as a tree of tuples"""
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take(expected=None):
        nonlocal position
        token = peek()
        if expected is not None and token != ("op", expected):
            raise InputError(f"expected '{expected}' in '{text}'")
        position += 1
        return token

    def ternary():
        condition = either()
        if peek() == ("op", "?"):
            take()
            high = ternary()
            take(":")
            low = ternary()
            return ("mux", condition, high, low)
        return condition

    def binary(operators, kind, below):
        def rule():
            left = below()
            while peek()[0] == "op" and peek()[1] in operators:
                take()
                left = (kind, left, below())
            return left
        return rule

    def unary():
        if peek()[0] == "op" and peek()[1] in ("~", "!"):
            take()
            return ("not", unary())
        return primary()

    def primary():
        kind, value = take()
        if (kind, value) == ("op", "("):
            inner = ternary()
            take(")")
            return inner
        if kind == "op" and value in ("0", "1"):
            return ("const", int(value))
        if kind == "ref":
            return ("ref", value)
        if kind == "name":
            if peek() == ("op", "=="):
                take()
                number_kind, number = take()
                if number_kind != "number":
                    raise InputError(f"expected a sized constant after == in '{text}'")
                return ("equals", value, verilog_number(number))
            return ("name", value)
        raise InputError(f"cannot read '{text}'")

    either = binary(("|", "+"), "or", binary(("^",), "xor", binary(("&", "*"), "and", unary)))
    tree = ternary()
    if position != len(tokens):
        raise InputError(f"unread text after an expression in '{text}'")
    return tree


def verilog_number(text):
    width, rest = text.split("'")
    base = {"b": 2, "h": 16, "d": 10}[rest[0]]
    return int(width), int(rest[1:].replace("_", ""), base)


def names_in(tree):
    kind = tree[0]
    if kind in ("name", "equals"):
        return {tree[1]}
    if kind in ("const", "ref"):
        return set()
    return set().union(*(names_in(child) for child in tree[1:]))


def refs_in(tree):
    kind = tree[0]
    if kind == "ref":
        return {tree[1]}
    if kind in ("name", "equals", "const"):
        return set()
    return set().union(*(refs_in(child) for child in tree[1:]))


class Space:
    """Truth tables over a list of inputs, one bit per assignment"""

    def __init__(self, keys):
        self.keys = sorted(set(keys))
        if len(self.keys) > MAX_INPUTS:
            raise InputError(f"a cone has {len(self.keys)} inputs, more than the {MAX_INPUTS} that are enumerated")
        self.size = 1 << len(self.keys)
        self.full = (1 << self.size) - 1
        self.index = {key: position for position, key in enumerate(self.keys)}

    def variable(self, key):
        position = self.index[key]
        period = 1 << (position + 1)
        block = ((1 << (1 << position)) - 1) << (1 << position)
        repeats = self.size // period
        return block * (((1 << (period * repeats)) - 1) // ((1 << period) - 1))

    def assignment(self, bit):
        return {key: (bit >> position) & 1 for position, key in enumerate(self.keys)}


def evaluate(tree, space, lookup):
    kind = tree[0]
    if kind == "const":
        return space.full if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], space, lookup) ^ space.full
    if kind == "and":
        return evaluate(tree[1], space, lookup) & evaluate(tree[2], space, lookup)
    if kind == "or":
        return evaluate(tree[1], space, lookup) | evaluate(tree[2], space, lookup)
    if kind == "xor":
        return evaluate(tree[1], space, lookup) ^ evaluate(tree[2], space, lookup)
    if kind == "mux":
        condition = evaluate(tree[1], space, lookup)
        high = evaluate(tree[2], space, lookup)
        low = evaluate(tree[3], space, lookup)
        return (condition & high) | ((condition ^ space.full) & low)
    return lookup(tree)


class View:
    """Connectivity of the netlist, or of the netlist after a change, seen from each net's driver"""

    def __init__(self, netlist, liberty, base=None, changed_pins=None, added=None):
        self.netlist = netlist
        self.liberty = liberty
        self.added = dict(added or {})
        self.changed_pins = dict(changed_pins or {})
        if base is None:
            self.drivers = {}
            for name, (cell, pins) in netlist.instances.items():
                for pin, net in pins.items():
                    if self.is_output(cell, pin):
                        self.drivers[net] = (name, pin)
        else:
            self.drivers = dict(base.drivers)
            for (name, pin), net in self.changed_pins.items():
                cell = self.cell(name)
                if self.is_output(cell, pin):
                    old = self._original_pins(name).get(pin)
                    if old is not None and self.drivers.get(old) == (name, pin):
                        del self.drivers[old]
                    self.drivers[net] = (name, pin)
            for name, (cell, pins) in self.added.items():
                for pin, net in pins.items():
                    if self.is_output(cell, pin):
                        self.drivers[net] = (name, pin)

    def is_output(self, cell, pin):
        if not self.liberty.has(cell):
            return False
        base = re.sub(r"\[\d+\]$", "", pin)
        entry = self.liberty.cell(cell).pins.get(pin) or self.liberty.cell(cell).pins.get(base)
        return entry is not None and entry["direction"] == "output"

    def _original_pins(self, name):
        if name in self.netlist.instances:
            return self.netlist.instances[name][1]
        return self.added.get(name, (None, {}))[1]

    def cell(self, name):
        if name in self.added:
            return self.added[name][0]
        return self.netlist.instances[name][0]

    def pin_net(self, name, pin):
        if (name, pin) in self.changed_pins:
            return self.changed_pins[(name, pin)]
        return self._original_pins(name).get(pin)

    def driver(self, net):
        return self.drivers.get(net)


class Cones:
    """Support and truth table of a net in one view, cut at registers, ports and cells without logic"""

    def __init__(self, view):
        self.view = view
        self.trees = {}
        self.supports = {}

    def function_tree(self, cell, pin):
        if (cell, pin) not in self.trees:
            function = self.view.liberty.cell(cell).pins[pin]["function"]
            self.trees[(cell, pin)] = parse(function) if function else None
        return self.trees[(cell, pin)]

    def cut(self, net):
        """The input that a net stands for, with its polarity, or None where logic drives it"""
        driver = self.view.driver(net)
        if driver is None:
            if self.view.netlist.ports.get(net) == "input":
                return ("port", net), False
            return ("net", net), False
        name, pin = driver
        cell = self.view.cell(name)
        if not self.view.liberty.has(cell):
            return ("pin", f"{name}/{pin}"), False
        library_cell = self.view.liberty.cell(cell)
        function = library_cell.pins[pin]["function"]
        if library_cell.sequential:
            if function == "IQN":
                return ("state", name), True
            if function == "IQ":
                return ("state", name), False
            return ("pin", f"{name}/{pin}"), False
        if function is None:
            return ("pin", f"{name}/{pin}"), False
        return None, False

    def support(self, net, depth=0):
        if net in self.supports:
            return self.supports[net]
        if depth > 400:
            raise InputError(f"the cone of {net} is deeper than 400 cells")
        key, _ = self.cut(net)
        if key is not None:
            found = frozenset([key])
        else:
            name, pin = self.view.driver(net)
            tree = self.function_tree(self.view.cell(name), pin)
            found = frozenset()
            for input_pin in names_in(tree):
                input_net = self.view.pin_net(name, input_pin)
                if input_net is None:
                    raise InputError(f"{name}/{input_pin} is not connected")
                found |= self.support(input_net, depth + 1)
                if len(found) > 4 * MAX_INPUTS:
                    raise InputError(f"the cone of {net} has more than {4 * MAX_INPUTS} inputs")
        self.supports[net] = found
        return found

    def table(self, net, space, memo):
        if net in memo:
            return memo[net]
        key, inverted = self.cut(net)
        if key is not None:
            if key not in space.index:
                raise InputError(f"{net} depends on {key[1]}, which the comparison does not enumerate")
            value = space.variable(key)
            result = value ^ space.full if inverted else value
        else:
            name, pin = self.view.driver(net)
            tree = self.function_tree(self.view.cell(name), pin)
            result = evaluate(tree, space, lambda leaf: self._pin_table(name, leaf, space, memo))
        memo[net] = result
        return result

    def _pin_table(self, name, leaf, space, memo):
        if leaf[0] != "name":
            raise InputError(f"unexpected term in the function of {name}")
        return self.table(self.view.pin_net(name, leaf[1]), space, memo)


def key_nets(view, key):
    """The nets that carry an input, each with its polarity"""
    kind, name = key
    if kind == "port":
        return [(name, False)]
    if kind == "state":
        cell = view.liberty.cell(view.cell(name))
        found = []
        for pin in cell.outputs():
            net = view.pin_net(name, pin)
            function = cell.pins[pin]["function"]
            if net is not None and function in ("IQN", "IQ"):
                found.append((net, function == "IQN"))
        return found
    return []


def forward_closure(view, loads, keys, space):
    """Truth table of every net whose cone lies within the given inputs and the tie cells"""
    known = {}
    work = []
    for key in keys:
        for net, inverted in key_nets(view, key):
            value = space.variable(key)
            known[net] = value ^ space.full if inverted else value
            work.append(net)
    for net, (name, pin) in view.drivers.items():
        cell = view.cell(name)
        if view.liberty.has(cell):
            function = view.liberty.cell(cell).pins[pin]["function"]
            if function in ("0", "1"):
                known[net] = space.full if function == "1" else 0
                work.append(net)
    cones = Cones(view)
    visited = set()
    while work:
        net = work.pop()
        for name, _ in loads.get(net, ()):
            if name in visited:
                continue
            cell = view.cell(name)
            if not view.liberty.has(cell) or view.liberty.cell(cell).sequential:
                continue
            library_cell = view.liberty.cell(cell)
            inputs = [view.pin_net(name, pin) for pin in library_cell.inputs()]
            if any(input_net not in known for input_net in inputs):
                continue
            visited.add(name)
            for pin in library_cell.outputs():
                net_out = view.pin_net(name, pin)
                tree = cones.function_tree(cell, pin)
                if net_out is None or tree is None or net_out in known:
                    continue
                known[net_out] = evaluate(tree, space, lambda leaf: known[view.pin_net(name, leaf[1])])
                work.append(net_out)
    return known
