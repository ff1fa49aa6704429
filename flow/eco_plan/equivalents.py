"""Ways to build a gate function from spare gates, as a metal change can: joined pins, tied pins,
existing complements and extra inverters"""

from collections import defaultdict
from itertools import product

from logic import evaluate, names_in, parse

GATE_FUNCTIONS = {
    "inv": ("Y", "~A"),
    "buf": ("Y", "A"),
    "nand2": ("Y", "~(A & B)"),
    "nor2": ("Y", "~(A | B)"),
    "and2": ("Y", "A & B"),
    "or2": ("Y", "A | B"),
    "aoi21": ("Y", "~(A1 & A2 | B)"),
    "oai21": ("Y", "~((A1 | A2) & B)"),
    "ao22": ("Y", "A1 & A2 | B1 & B2"),
    "xor2": ("Y", "A ^ B"),
}

TIE = ("tie",)


class Gate:
    def __init__(self, kind):
        self.kind = kind
        self.output, text = GATE_FUNCTIONS[kind]
        self.tree = parse(text)
        self.inputs = tuple(sorted(names_in(self.tree)))

    def table(self, pin_tables, full):
        mask = _Mask(full)
        return evaluate(self.tree, mask, lambda leaf: pin_tables[leaf[1]])


class _Mask:
    def __init__(self, full):
        self.full = full


class Enumerator:
    """Implementations of one truth table over a few inputs.

    A literal is (input, positive). An implementation is a tuple of cells, the last one driving the
    output, and a cell is (kind, ((pin, source), ...)) with source ("lit", input, positive), TIE or
    ("cell", index of an earlier cell). A tied pin keeps the spare's own tie, which is low.
    """

    def __init__(self, count, literals, kinds):
        self.size = 1 << count
        self.full = (1 << self.size) - 1
        self.gates = {kind: Gate(kind) for kind in kinds}
        variables = [self.variable(index) for index in range(count)]
        self.sources = [(("lit", index, positive), variables[index] if positive else variables[index] ^ self.full)
                        for index, positive in literals]
        self.sources.append((TIE, 0))
        self.literal_tables = {table for source, table in self.sources}
        self.one = self._single_cells()

    def variable(self, index):
        value = 0
        for bit in range(self.size):
            if (bit >> index) & 1:
                value |= 1 << bit
        return value

    def _essential(self, gate, pins, tables, output):
        """Every connected pin changes the output somewhere, so no input is wired for nothing"""
        for pin, source in pins:
            if source == TIE:
                continue
            flipped = dict(tables)
            flipped[pin] = tables[pin] ^ self.full
            if gate.table(flipped, self.full) == output:
                return False
        return True

    def _single_cells(self):
        found = defaultdict(dict)
        for kind, gate in self.gates.items():
            for choice in product(range(len(self.sources)), repeat=len(gate.inputs)):
                sources = [self.sources[index] for index in choice]
                if all(source == TIE for source, _ in sources):
                    continue
                tables = {pin: table for pin, (_, table) in zip(gate.inputs, sources)}
                output = gate.table(tables, self.full)
                if output in (0, self.full):
                    continue
                pins = tuple((pin, source) for pin, (source, _) in zip(gate.inputs, sources))
                if not self._essential(gate, pins, tables, output):
                    continue
                key = (kind, tuple(sorted(source for _, source in pins)))
                found[output].setdefault(key, (kind, pins))
        return {table: list(cells.values()) for table, cells in found.items()}

    def _outer(self, kinds, fixed=None):
        """Assignments of an outer gate whose pins take literals, the tie or the inner cell H"""
        inner = ("H",)
        for kind in kinds:
            gate = self.gates[kind]
            choices = [source for source, _ in self.sources] + [inner]
            if fixed is not None:
                choices.append(("G",))
            for picked in product(choices, repeat=len(gate.inputs)):
                if inner not in picked or (fixed is not None and ("G",) not in picked):
                    continue
                if all(source in (TIE, inner, ("G",)) for source in picked) and fixed is None \
                        and kind not in ("inv", "buf"):
                    continue
                yield kind, gate, tuple(zip(gate.inputs, picked))

    def _pin_tables(self, pins, inner_table, fixed_table):
        tables = {}
        for pin, source in pins:
            if source == ("H",):
                tables[pin] = inner_table
            elif source == ("G",):
                tables[pin] = fixed_table
            else:
                tables[pin] = next(table for known, table in self.sources if known == source)
        return tables

    def _solve(self, target, kinds, fixed_table=None):
        """(outer kind, outer pins, inner table) with outer(inner) equal to the target"""
        for kind, gate, pins in self._outer(kinds, fixed_table):
            low = gate.table(self._pin_tables(pins, 0, fixed_table), self.full)
            high = gate.table(self._pin_tables(pins, self.full, fixed_table), self.full)
            if low == 0 and high == self.full:
                continue
            care = low ^ high
            if (low & ~care) != (target & ~care):
                continue
            wanted = ~(target ^ high) & care & self.full
            for table in self.one:
                if (table & care) != wanted or table in self.literal_tables or table == fixed_table:
                    continue
                tables = self._pin_tables(pins, table, fixed_table)
                if self._essential(gate, [(pin, source) for pin, source in pins if source[0] == "lit"], tables,
                                   target):
                    yield kind, pins, table

    def implementations(self, target):
        found = {}

        def add(cells):
            key = tuple((kind, tuple(sorted(source for _, source in pins))) for kind, pins in cells)
            if key not in found and self._irredundant(cells):
                found[key] = cells

        for cell in self.one.get(target, ()):
            add((cell,))
        small = [kind for kind in self.gates if len(self.gates[kind].inputs) <= 3 and kind != "buf"]
        two = [kind for kind in ("nand2", "nor2", "and2", "or2") if kind in self.gates]
        for kind, pins, table in self._solve(target, small):
            for inner in self.one[table]:
                add((inner, (kind, self._link(pins, {"H": 0}))))
        if "inv" in self.gates:
            inverted = target ^ self.full
            for kind, pins, table in self._solve(inverted, small):
                for inner in self.one[table]:
                    add((inner, (kind, self._link(pins, {"H": 0})), ("inv", (("A", ("cell", 1)),))))
        for first in list(self.one):
            if first in self.literal_tables:
                continue
            for kind, pins, table in self._solve(target, two, fixed_table=first):
                if table < first:
                    continue
                for inner in self.one[first]:
                    for other in self.one[table]:
                        add((inner, other, (kind, self._link(pins, {"G": 0, "H": 1}))))
        return sorted(found.values(), key=lambda cells: (len(cells), [cell[0] for cell in cells]))

    def _irredundant(self, cells):
        """Each source of each cell, its joined pins taken together, matters at either stuck value"""
        literal = {source: table for source, table in self.sources}

        def lookup(index, positive):
            return literal[("lit", index, positive)]

        target = cell_table(cells, lookup, self.full)
        for position, (kind, pins) in enumerate(cells):
            for source in {source for _, source in pins if source != TIE}:
                for stuck in (0, self.full):
                    changed = list(cells)
                    changed[position] = (kind, tuple((pin, ("const", stuck) if known == source else known)
                                                     for pin, known in pins))
                    if cell_table(changed, lookup, self.full) == target:
                        return False
        return True

    @staticmethod
    def _link(pins, indices):
        return tuple((pin, ("cell", indices[source[0]]) if source[0] in indices else source) for pin, source in pins)


def cell_table(cells, literal_table, full):
    """Truth table of an implementation's output, given each literal's table"""
    outputs = []
    for kind, pins in cells:
        gate = Gate(kind)
        tables = {}
        for pin, source in pins:
            if source == TIE:
                tables[pin] = 0
            elif source[0] == "const":
                tables[pin] = source[1]
            elif source[0] == "cell":
                tables[pin] = outputs[source[1]]
            else:
                tables[pin] = literal_table(source[1], source[2])
        outputs.append(gate.table(tables, full))
    return outputs[-1]
