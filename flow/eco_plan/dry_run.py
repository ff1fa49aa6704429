#!/usr/bin/env python3
"""Maps a metal-only change onto the spare cells of a final layout and writes the plan as a report"""

import argparse
import fnmatch
import math
import os
import re
import sys
from collections import defaultdict
from itertools import product

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from change import Change, Part, read_spares
from equivalents import GATE_FUNCTIONS, TIE, Enumerator, Gate
from layout_data import (CellShapes, InputError, Liberty, Netlist, Placement, SetupTiming, layer_rc, read_text,
                         sdc_max_transition, signal_wire_rc, slow_corner_libraries)
from logic import Cones, Space, View, evaluate, forward_closure, names_in, parse, refs_in
from report import write_report

FLOP_PINS = {"D", "SE", "SI", "CLK", "QN"}
LN9 = math.log(9.0)
# Spares tried for each gate of a cell built from several, nearest first
CANDIDATES = 4


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def spanning_length(points):
    """Length of a Manhattan minimum spanning tree over the points"""
    if len(points) < 2:
        return 0.0
    left = list(points[1:])
    total = 0.0
    nearest = [manhattan(point, points[0]) for point in left]
    while left:
        index = min(range(len(left)), key=nearest.__getitem__)
        total += nearest[index]
        added = left.pop(index)
        nearest.pop(index)
        nearest = [min(distance, manhattan(point, added)) for distance, point in zip(nearest, left)]
    return total


def short_name(name):
    return name.split("$", 1)[0]


def pin_label(text):
    name, _, pin = text.rpartition("/")
    return f"{short_name(name)}/{pin}" if name else short_name(text)


def median_point(points):
    xs = sorted(point[0] for point in points)
    ys = sorted(point[1] for point in points)
    return (xs[(len(xs) - 1) // 2], ys[(len(ys) - 1) // 2])


class Source:
    """What an input of the change connects to: existing nets that all carry it, or a net of the change"""

    def __init__(self, kind, label, nets=(), net=None):
        self.kind = kind
        self.label = label
        self.nets = list(nets)
        self.net = net

    @property
    def key(self):
        return ("new", self.net) if self.kind == "new" else ("nets", tuple(sorted(self.nets)))


class Plan:
    def __init__(self, args, left_out=None):
        self.args = args
        self.failures = []
        platform = args.platform
        self.netlist = Netlist(args.netlist)
        self.placement = Placement(args.def_file)
        self.change = Change(args.change)
        self.left_out = dict(left_out or {})
        unknown = set(self.left_out) - {bit.name for bit in self.change.optional}
        if unknown:
            raise InputError(f"{', '.join(sorted(unknown))} is not an optional bit of the change")
        self.change.leave_out(self.left_out)
        self.spares = read_spares(args.spares)
        self.timing = SetupTiming(args.slack, args.slack_constraints)
        self.shapes = CellShapes(sorted(
            os.path.join(platform, "lef", name) for name in os.listdir(os.path.join(platform, "lef"))
            if re.fullmatch(r"asap7sc7p5t_28_(L|R|SL)_1x_\d+a?\.lef", name)))
        self.liberty = Liberty(slow_corner_libraries(os.path.join(platform, "lib", "NLDM")))
        self.wire_resistance, self.wire_capacitance, self.wire_source = self.signal_wire(platform, args.flow_settings)
        self.sdc_limit = sdc_max_transition(args.sdc)
        self.original = View(self.netlist, self.liberty)
        self.members = defaultdict(list)
        for name, (cell, pins) in self.netlist.instances.items():
            for pin, net in pins.items():
                self.members[net].append((name, pin))
        self.loads = defaultdict(list)
        for net, members in self.members.items():
            for name, pin in members:
                if not self.original.is_output(self.netlist.instances[name][0], pin):
                    self.loads[net].append((name, pin))
        self.keys = {}
        self.found = {}
        self.point_cache = {}

    def signal_wire(self, platform, flow_settings):
        """The signal wire estimate of the layout flow: its own setting, or else the platform's"""
        set_rc = os.path.join(platform, "setRC.tcl")
        for line in read_text(flow_settings).splitlines():
            line = line.split("#", 1)[0]
            values = re.search(r"set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if values:
                return float(values.group(1)), float(values.group(2)), f"set in ``{flow_settings}``"
            layer = re.search(r"set_wire_rc\s+-signal\s+-layer\s+(\S+)", line)
            if layer:
                layers = layer_rc(set_rc)
                if layer.group(1) not in layers:
                    raise InputError(f"{flow_settings}: layer {layer.group(1)} has no RC in {set_rc}")
                return layers[layer.group(1)] + (f"of {layer.group(1)}, as ``{flow_settings}`` sets it",)
        resistance, capacitance = signal_wire_rc(set_rc)
        return resistance, capacitance, f"the platform's mean, which ``{flow_settings}`` keeps for signals"

    # names and positions

    def instance(self, text):
        if text in self.netlist.instances:
            return text
        found = self.netlist.find_register(text)
        if len(found) > 1:
            # A flop with set and reset keeps its own tie cell, whose name starts with the flop's
            found = [name for name in found if self.liberty.has(self.netlist.instances[name][0])
                     and self.liberty.cell(self.netlist.instances[name][0]).sequential]
        if len(found) != 1:
            raise InputError(f"instance {text} is {'not in the netlist' if not found else 'ambiguous'}")
        return found[0]

    def pin_reference(self, text):
        instance_text, slash, pin = text.rpartition("/")
        if not slash:
            raise InputError(f"'{text}' is not INSTANCE/PIN")
        name = self.instance(instance_text)
        if self.original.pin_net(name, pin) is None:
            raise InputError(f"pin {name}/{pin} is not in the netlist or not connected")
        return name, pin

    def position(self, name, pin):
        if name not in self.placement.components:
            raise InputError(f"instance {name} is not placed in {self.args.def_file}")
        cell, x, y, orientation = self.placement.components[name]
        return self.shapes.pin_position(cell, pin, x, y, orientation)

    def net_points(self, net):
        if net in self.point_cache:
            return self.point_cache[net]
        points = [self.position(name, pin) for name, pin in self.members.get(net, ())]
        if net in self.netlist.ports:
            if net not in self.placement.pins:
                raise InputError(f"port {net} has no pin in {self.args.def_file}")
            points.append(self.placement.pins[net])
        if not points:
            raise InputError(f"net {net} has no placed pin")
        self.point_cache[net] = points
        return points

    def net_pins(self, net):
        """Each placed pin of an existing net with its point, a port as (None, bit)"""
        found = [((name, pin), self.position(name, pin)) for name, pin in self.members.get(net, ())]
        if net in self.netlist.ports:
            found.append(((None, net), self.placement.pins[net]))
        return found

    def source_points(self, source):
        return [point for net in source.nets for point in self.net_points(net)]

    def spare_position(self, spare, pin):
        return self.shapes.pin_position(spare.cell, pin, spare.x, spare.y, spare.orientation)

    def pin_capacitance(self, cell, pin):
        return self.liberty.cell(cell).pins[pin]["capacitance"]

    # variables and expressions

    def resolve_variables(self):
        for name, (source, target) in self.change.variables.items():
            if source == "port":
                if self.netlist.ports.get(target) != "input":
                    raise InputError(f"variable {name}: {target} is not an input port")
                self.keys[name] = ("port", target)
            else:
                instance = self.instance(target)
                if not self.liberty.cell(self.netlist.instances[instance][0]).sequential:
                    raise InputError(f"variable {name}: {instance} is not a register")
                self.keys[name] = ("state", instance)

    def expand(self, tree):
        """An expression with every name replaced by its inputs or its definition"""
        kind = tree[0]
        if kind == "name":
            name = tree[1]
            if name in self.keys:
                return ("key", self.keys[name])
            if name in self.change.defines:
                return self.expand(self.change.defines[name])
            if name in self.change.signals:
                return self.expand(self.change.signals[name])
            raise InputError(f"'{name}' is not a variable, definition or signal")
        if kind == "equals":
            base, (width, value) = tree[1], tree[2]
            bits = self.change.vectors.get(base)
            if bits is None or len(bits) != width:
                raise InputError(f"'{base}' is not a vector of {width} bits")
            result = ("const", 1)
            for index, bit in enumerate(bits):
                literal = ("key", self.keys[bit])
                result = ("and", result, literal if (value >> index) & 1 else ("not", literal))
            return result
        if kind == "ref":
            name, pin = self.pin_reference(tree[1])
            return ("ref", self.original.pin_net(name, pin))
        if kind == "const":
            return tree
        return (kind,) + tuple(self.expand(child) for child in tree[1:])

    def expression_keys(self, tree, original_cones):
        kind = tree[0]
        if kind == "key":
            return {tree[1]}
        if kind == "ref":
            return set(original_cones.support(tree[1]))
        if kind == "const":
            return set()
        return set().union(*(self.expression_keys(child, original_cones) for child in tree[1:]))

    def expression_table(self, tree, space, original_cones, memo):
        def leaf(node):
            if node[0] == "key":
                return space.variable(node[1])
            if node[0] == "ref":
                return original_cones.table(node[1], space, memo)
            raise InputError(f"unexpected term {node}")
        return evaluate(tree, space, leaf)

    # existing signals

    def find_signals(self):
        for name, tree in self.change.signals.items():
            expanded = self.expand(tree)
            if refs_in(expanded):
                raise InputError(f"signal {name} may name only variables")
            keys = self.expression_keys(expanded, None)
            space = Space(keys)
            target = self.expression_table(expanded, space, None, {})
            known = forward_closure(self.original, self.loads, keys, space)
            nets = sorted(net for net, table in known.items() if table == target)
            complements = sorted(net for net, table in known.items() if table == target ^ space.full)
            if not nets:
                hint = f" (its complement is on {', '.join(complements[:3])})" if complements else ""
                raise InputError(f"signal {name}: no net of the netlist computes it{hint}")
            self.found[name] = {"nets": nets, "complements": complements, "inputs": len(space.keys)}

    def complement_nets(self, net):
        """Nets of the netlist that carry the complement of a net, found over its cone's inputs"""
        cones = Cones(self.original)
        try:
            keys = cones.support(net)
            space = Space(keys)
        except InputError:
            return []
        table = cones.table(net, space, {})
        known = forward_closure(self.original, self.loads, keys, space)
        return sorted(other for other, value in known.items() if value == table ^ space.full)

    def moved_pins(self):
        """Existing pins that the change moves onto its own nets"""
        moved = set()
        for cell in self.change.cells:
            connection = cell.output
            if connection.take:
                moved.add(connection.take)
            if connection.take_loads:
                moved.update(self.loads[self.original.pin_net(*connection.take_loads)])
        return moved

    def behind_moved_pin(self, net, depth=0):
        """A net whose logic passes through a pin that the change moves, and so changes with it"""
        driver = self.original.driver(net)
        if driver is None or depth > 400:
            return False
        name, pin = driver
        cell = self.liberty.cell(self.netlist.instances[name][0])
        if cell.sequential:
            return False
        for input_pin in cell.inputs():
            if (name, input_pin) in self.moved or self.behind_moved_pin(self.original.pin_net(name, input_pin),
                                                                        depth + 1):
                return True
        return False

    # spares

    def check_spare_table(self):
        for spare in self.spares:
            if spare.kind == "tielo":
                continue
            if spare.cell not in self.shapes.sizes or not self.liberty.has(spare.cell):
                raise InputError(f"spare {spare.instance}: no LEF or Liberty view of {spare.cell}")
            cell = self.liberty.cell(spare.cell)
            if spare.kind == "flop":
                if not cell.sequential or not FLOP_PINS <= set(cell.pins) or cell.pins["QN"]["function"] != "IQN":
                    raise InputError(f"spare {spare.instance}: {spare.cell} is not a scan flop with QN")
                if spare.domain not in ("core_clk", "port_clk"):
                    raise InputError(f"spare {spare.instance}: a flop needs a clock domain")
                continue
            gate = Gate(spare.kind)
            if cell.sequential or gate.output not in cell.pins or sorted(cell.inputs()) != sorted(gate.inputs):
                raise InputError(f"spare {spare.instance}: {spare.cell} does not have the pins of a {spare.kind}")
            space = Space([("pin", pin) for pin in gate.inputs])
            lookup = lambda leaf: space.variable(("pin", leaf[1]))
            if evaluate(parse(cell.pins[gate.output]["function"]), space, lookup) != evaluate(gate.tree, space, lookup):
                raise InputError(f"spare {spare.instance}: {spare.cell} is not a {spare.kind}")

    def tie_value(self, name, pin):
        net = self.netlist.instances[name][1].get(pin)
        driver = self.original.driver(net) if net else None
        if not driver:
            return None
        function = self.liberty.cell(self.netlist.instances[driver[0]][0]).pins[driver[1]]["function"]
        return function if function in ("0", "1") else None

    def check_part_in_layout(self, part):
        """A chosen spare is in the netlist and DEF as the table says, with its inputs tied and its outputs
        open, and each pin that the change leaves alone tied low"""
        spare = part.spare
        problems = []
        entry = self.netlist.instances.get(spare.instance)
        placed = self.placement.components.get(spare.instance)
        if entry is None or placed is None:
            return [f"{spare.instance} is not in the netlist and DEF"]
        if entry[0] != spare.cell or placed[0] != spare.cell:
            problems.append(f"{spare.instance} is not a {spare.cell}")
        moved = abs(placed[1] - spare.x) > 0.0005 or abs(placed[2] - spare.y) > 0.0005
        if moved or placed[3] != spare.orientation:
            problems.append(f"{spare.instance} is placed at ({placed[1]}, {placed[2]}) {placed[3]}, "
                            f"not as the table says")
        cell = self.liberty.cell(spare.cell)
        for pin in cell.inputs():
            if spare.kind == "flop" and pin != "D":
                continue
            tie = self.tie_value(spare.instance, pin)
            if tie is None:
                problems.append(f"{spare.instance}/{pin} is not tied")
            elif part.pins.get(pin) == TIE and tie != "0":
                problems.append(f"{spare.instance}/{pin} is tied high, and the plan keeps it on a low tie")
        for pin in cell.outputs():
            net = entry[1].get(pin)
            for name, load_pin in self.loads.get(net, ()) if net else ():
                if not (spare.kind == "flop" and self.is_scan_load(name, load_pin)):
                    problems.append(f"{spare.instance}/{pin} drives {name}/{load_pin}")
        if spare.kind == "flop" and self.clock_port(spare.instance) != spare.domain:
            problems.append(f"{spare.instance} is clocked from {self.clock_port(spare.instance)}, not {spare.domain}")
        return problems

    def clock_port(self, name):
        """The clock port behind a flop, through buffers, inverters and clock gates"""
        net = self.original.pin_net(name, "CLK")
        for _ in range(64):
            if net is None or self.netlist.ports.get(net) == "input":
                return net
            driver = self.original.driver(net)
            if driver is None:
                return None
            cell = self.liberty.cell(self.netlist.instances[driver[0]][0])
            if cell.pins[driver[1]]["function"] in ("A", "!A"):
                net = self.original.pin_net(driver[0], "A")
            elif cell.sequential and "CLK" in cell.pins and cell.pins[driver[1]]["function"] is None:
                net = self.original.pin_net(driver[0], "CLK")
            else:
                return None
        return None

    def is_scan_load(self, name, pin, depth=0):
        """A scan input, or a buffer or lockup latch that leads only to scan inputs and scan outputs"""
        cell_name = self.netlist.instances[name][0]
        if not self.liberty.has(cell_name):
            return False
        cell = self.liberty.cell(cell_name)
        if cell.sequential and pin == "SI":
            return True
        through = cell.latch or (not cell.sequential and all(cell.pins[output]["function"] in ("A", "!A")
                                                              for output in cell.outputs()))
        if not through or depth > 4:
            return False
        outputs = [self.original.pin_net(name, output) for output in cell.outputs()]
        loads = [load for net in outputs if net for load in self.loads.get(net, ())]
        ports = [net for net in outputs if net in self.netlist.ports]
        if not loads and not ports:
            return False
        return all(port.startswith("scan_out") for port in ports) and \
            all(self.is_scan_load(load[0], load[1], depth + 1) for load in loads)

    # sources of the change

    def resolve_connections(self):
        outputs = {}
        for cell in self.change.cells:
            if cell.output is None:
                raise InputError(f"cell {cell.name} has no output")
            connection = cell.output
            if connection.net in outputs:
                raise InputError(f"net {connection.net} has two drivers")
            outputs[connection.net] = cell
            if connection.take:
                connection.take = self.pin_reference(connection.take)
            if connection.take_loads:
                connection.take_loads = self.pin_reference(connection.take_loads)
        self.driver_cell = outputs
        for cell in self.change.cells:
            for connection in cell.connections:
                if connection.output:
                    continue
                if connection.source == "pin":
                    connection.reference = self.pin_reference(connection.reference)
                    name, pin = connection.reference
                    label = f"{name.split('$', 1)[0]}/{pin}"
                    connection.origin = Source("nets", label, [self.original.pin_net(name, pin)])
                elif connection.source == "port":
                    if self.netlist.ports.get(connection.reference) != "input":
                        raise InputError(f"cell {cell.name}: {connection.reference} is not an input port")
                    if connection.reference not in self.placement.pins:
                        raise InputError(f"port {connection.reference} has no pin in the DEF")
                    connection.origin = Source("nets", connection.reference, [connection.reference])
                elif connection.reference in outputs:
                    connection.source = "new"
                    connection.origin = Source("new", connection.reference, net=connection.reference)
                elif connection.reference in self.found:
                    connection.source = "signal"
                    connection.origin = Source("nets", connection.reference,
                                               self.found[connection.reference]["nets"])
                else:
                    raise InputError(f"cell {cell.name}: '{connection.reference}' is neither a new net nor a signal")

    def resolve_exchanges(self):
        """Each exchange's register, and the nets that its set and reset pins trade"""
        names = {cell.name for cell in self.change.cells} | {cell.output.net for cell in self.change.cells}
        seen = set()
        for exchange in self.change.exchanges:
            if exchange.name in names or exchange.name in seen:
                raise InputError(f"exchange {exchange.name}: the name is taken")
            seen.add(exchange.name)
            exchange.instance = self.instance(exchange.instance)
            cell = self.liberty.cell(self.netlist.instances[exchange.instance][0])
            ff = cell.ff
            if ff is None or ff["variables"][0] not in ("IQ", "IQN"):
                raise InputError(f"exchange {exchange.name}: {exchange.instance} is not a flop that the checks read")
            controls = set()
            for key in ("clear", "preset"):
                if key in ff:
                    controls |= names_in(parse(ff[key]))
            for pin in exchange.pins:
                if pin not in controls:
                    raise InputError(f"exchange {exchange.name}: {pin} is not a set or reset pin of "
                                     f"{cell.name}")
            for pin in exchange.pins:
                self.pin_reference(f"{exchange.instance}/{pin}")
            exchange.nets = tuple(self.original.pin_net(exchange.instance, pin) for pin in exchange.pins)
            if exchange.nets[0] == exchange.nets[1]:
                raise InputError(f"exchange {exchange.name}: both pins are on {exchange.nets[0]}")

    def repeated_far(self):
        """The cells that take each repeated net through its repeaters"""
        self.far = {}
        for net, patterns in self.change.repeats:
            if net not in self.driver_cell:
                raise InputError(f"repeat {net}: no cell drives it")
            group = {cell.name for cell in self.change.cells
                     if any(fnmatch.fnmatch(cell.name, pattern) for pattern in patterns)
                     and any(not connection.output and connection.source == "new" and connection.reference == net
                             for connection in cell.connections)}
            if not group:
                raise InputError(f"repeat {net}: no load matches {' '.join(patterns)}")
            self.far[net] = group

    def is_far(self, cell, net):
        return cell.name in self.far.get(net, ())

    # functions and their implementations

    def downstream(self, cell):
        """Cells whose logic depends on a cell's output, not counting paths through flops"""
        found = set()
        work = [cell]
        while work:
            current = work.pop()
            if current.kind == "flop" and current is not cell:
                continue
            for other in self.change.cells:
                if other.name in found:
                    continue
                if any(not connection.output and connection.source == "new"
                       and connection.reference == current.output.net for connection in other.connections):
                    found.add(other.name)
                    work.append(other)
        return found

    def complement_of(self, source, cell, blocked):
        """A source that carries the complement, where the netlist or the change has one"""
        if source.kind == "new":
            if self.is_far(cell, source.net):
                return None
            for other in self.change.cells:
                if other.kind != "inv" or other.name in blocked or other is cell:
                    continue
                origin = next(connection.origin for connection in other.connections if not connection.output)
                if origin.key == source.key:
                    return Source("new", other.output.net, net=other.output.net)
            driver = self.driver_cell[source.net]
            if driver.kind == "inv" and driver is not cell:
                return next(connection.origin for connection in driver.connections if not connection.output)
            return None
        if source.label in self.found:
            nets = self.found[source.label]["complements"]
        else:
            nets = self.complement_nets(source.nets[0])
        nets = [net for net in nets if not self.behind_moved_pin(net)]
        for other in self.change.cells:
            if other.kind == "inv" and other.name not in blocked and other is not cell:
                origin = next(connection.origin for connection in other.connections if not connection.output)
                if origin.key == source.key and not nets:
                    return Source("new", other.output.net, net=other.output.net)
        if not nets:
            return None
        label = next((name for name, found in self.found.items() if sorted(found["nets"]) == sorted(nets)),
                     f"~{source.label}")
        return Source("nets", label, nets)

    def build_functions(self):
        kinds = sorted({spare.kind for spare in self.spares} & set(GATE_FUNCTIONS))
        cache = {}
        for cell in self.change.cells:
            if cell.kind == "flop":
                origin = next(connection.origin for connection in cell.connections if connection.pin == "D")
                cell.variables = [(origin, None)]
                cell.implementations = [(("flop", (("D", ("lit", 0, True)),)),)]
                continue
            blocked = self.downstream(cell) | {cell.name}
            literal_of = {}
            for connection in cell.connections:
                if connection.output:
                    continue
                origin = connection.origin
                for index, (positive, negative) in enumerate(cell.variables):
                    if positive.key == origin.key:
                        literal_of[connection.pin] = (index, True)
                        break
                    if negative is not None and negative.key == origin.key:
                        literal_of[connection.pin] = (index, False)
                        break
                else:
                    cell.variables.append((origin, self.complement_of(origin, cell, blocked)))
                    literal_of[connection.pin] = (len(cell.variables) - 1, True)
            count = len(cell.variables)
            literals = [(index, True) for index in range(count)]
            literals += [(index, False) for index, (_, negative) in enumerate(cell.variables) if negative is not None]
            enumerator_key = (count, tuple(literals))
            if enumerator_key not in cache:
                cache[enumerator_key] = Enumerator(count, literals, kinds)
            enumerator = cache[enumerator_key]
            gate = Gate(cell.kind)
            variables = [enumerator.variable(index) for index in range(count)]
            tables = {pin: variables[index] if positive else variables[index] ^ enumerator.full
                      for pin, (index, positive) in literal_of.items()}
            cell.target = gate.table(tables, enumerator.full)
            found = [cells for cells in enumerator.implementations(cell.target) if not self.inverter_pair(cells)]
            # A port must meet a buffer or an inverter before any other logic, as the sign-off
            # electrical check asks, so a cell on a port is built from those alone.
            if any(connection.source == "port" for connection in cell.connections if not connection.output):
                found = [cells for cells in found if all(kind in ("buf", "inv") for kind, _ in cells)]
            # A buffer is a spare buffer. A gate with a tied input has an arc for each state of that
            # input, and a timer that does not take the tie as a constant gives the slowest output
            # slew of them, which the layout tool and its timing models do not. On the path from
            # rp_wdata[3] an XOR2 so made the flat timing 3.3 ps slower than the hand-off model.
            if cell.kind == "buf":
                found = [cells for cells in found if all(kind == "buf" for kind, _ in cells)]
            if not found:
                raise InputError(f"cell {cell.name}: no spare gates build its function")
            cell.implementations = found

    @staticmethod
    def inverter_pair(cells):
        """Two inverters in series behind another gate, which only add delay"""
        if len(cells) < 3:
            return False
        for kind, pins in cells:
            if kind == "inv" and pins[0][1][0] == "cell" and cells[pins[0][1][1]][0] == "inv":
                return True
        return False

    def literal_source(self, cell, source):
        positive, negative = cell.variables[source[1]]
        return positive if source[2] else negative

    def make_parts(self, cell, implementation):
        return [Part(cell, index, kind, pins) for index, (kind, pins) in enumerate(implementation)]

    # mapping onto spares

    def consumers(self, include_far=False):
        found = defaultdict(list)
        for cell in self.active_cells():
            for part in cell.parts:
                for pin, source in part.pins.items():
                    if source != TIE and source[0] == "lit":
                        origin = self.literal_source(cell, source)
                        if origin.kind == "new" and (include_far or not self.is_far(cell, origin.net)):
                            found[origin.net].append((part, pin))
        return found

    def active_cells(self):
        return [cell for cell in self.change.cells if not cell.dropped and cell.parts]

    def cell_edges(self, cell, consumers, outward=True):
        """Connections of a cell's parts as (part, pin, target), a target being ("points", label, points)
        or ("part", part, pin)"""
        edges = []
        for part in cell.parts:
            for pin, source in part.pins.items():
                if source == TIE:
                    continue
                if source[0] == "cell":
                    driver = cell.parts[source[1]]
                    edges.append((part, pin, ("part", driver, driver.output_pin)))
                    continue
                origin = self.literal_source(cell, source)
                if origin.kind == "nets":
                    edges.append((part, pin, ("points", origin.label, self.source_points(origin))))
                elif not self.is_far(cell, origin.net):
                    driver = self.driver_cell[origin.net].parts
                    if driver:
                        edges.append((part, pin, ("part", driver[-1], driver[-1].output_pin)))
        last = cell.parts[-1]
        connection = cell.output
        if connection.take:
            name, pin = connection.take
            edges.append((last, last.output_pin, ("points", f"{name.split('$', 1)[0]}/{pin}",
                                                  [self.position(name, pin)])))
        if connection.take_loads:
            name, pin = connection.take_loads
            edges.append((last, last.output_pin, ("points", f"loads of {name.split('$', 1)[0]}/{pin}",
                                                  [self.position(name, pin)])))
        if outward:
            for part, pin in consumers.get(connection.net, ()):
                edges.append((part, pin, ("part", last, last.output_pin)))
        return edges

    def edge_length(self, edge):
        part, pin, target = edge
        if part.spare is None:
            return None
        here = self.spare_position(part.spare, pin)
        if target[0] == "points":
            return min(manhattan(here, point) for point in target[2])
        if target[1].spare is None:
            return None
        return manhattan(here, self.spare_position(target[1].spare, target[2]))

    def cost(self, edges, parts=0):
        lengths = [length for length in map(self.edge_length, edges) if length is not None]
        return (sum(length > self.change.cap for length in lengths), parts, round(sum(lengths), 6))

    def anchor(self, cell, consumers):
        """Where a cell would sit: the median of what it connects to that has a place"""
        fixed, spread = [], []
        for connection in cell.connections:
            if connection.output:
                continue
            origin = connection.origin
            if origin.kind == "nets":
                spread.append(self.source_points(origin))
            elif not self.is_far(cell, origin.net):
                driver = self.driver_cell[origin.net].parts
                if driver and driver[-1].spare is not None:
                    fixed.append(self.spare_position(driver[-1].spare, driver[-1].output_pin))
        for target in (cell.output.take, cell.output.take_loads):
            if target:
                fixed.append(self.position(*target))
        for part, pin in consumers.get(cell.output.net, ()):
            if part.spare is not None:
                fixed.append(self.spare_position(part.spare, pin))
        if not fixed and not spread:
            return ((self.placement.die[0] + self.placement.die[2]) / 2, (self.placement.die[1] + self.placement.die[3]) / 2)
        start = median_point(fixed or [point for points in spread for point in points])
        for points in spread:
            fixed.append(min(points, key=lambda point: manhattan(point, start)))
        return median_point(fixed)

    def candidates(self, part):
        # Spares kept for the repeaters are not offered to the change's cells
        return [spare for spare in self.free.values() if spare.kind == part.kind
                and spare.instance not in self.change.repeater_spares
                and (part.kind != "flop" or spare.domain == part.owner.domain)]

    def choose(self, cell, consumers):
        """The implementation and spares of a cell with the least cost, the rest of the plan held"""
        anchor = self.anchor(cell, consumers)
        best = None
        for implementation in cell.implementations:
            parts = self.make_parts(cell, implementation)
            saved = cell.parts
            cell.parts = parts
            edges = self.cell_edges(cell, consumers)
            if len(parts) == 1:
                options = [[spare] for spare in self.candidates(parts[0])]
            else:
                near = [sorted(self.candidates(part), key=lambda spare: (manhattan((spare.x, spare.y), anchor),
                                                                         spare.instance))[:CANDIDATES]
                        for part in parts]
                options = [list(choice) for choice in product(*near)
                           if len({spare.instance for spare in choice}) == len(choice)]
            for choice in options:
                for part, spare in zip(parts, choice):
                    part.spare = spare
                score = self.cost(edges, len(parts)) + (tuple(spare.instance for spare in choice),)
                if best is None or score < best[0]:
                    best = (score, implementation, choice)
            cell.parts = saved
        if best is None:
            kinds = sorted({kind for implementation in cell.implementations for kind, _ in implementation})
            raise InputError(f"no free spare for {cell.name} (kinds {', '.join(kinds)})")
        return best

    def place(self, cell, implementation, choice):
        cell.parts = self.make_parts(cell, implementation)
        for part, spare in zip(cell.parts, choice):
            part.spare = spare
            del self.free[spare.instance]

    def release(self, cell):
        for part in cell.parts:
            if part.spare is not None:
                self.free[part.spare.instance] = part.spare
        saved = cell.parts
        cell.parts = []
        return saved

    def restore(self, cell, parts):
        cell.parts = parts
        for part in parts:
            del self.free[part.spare.instance]

    def assign_spares(self):
        """Cells placed one at a time, then moved while any move or trade lowers the cost"""
        self.free = {spare.instance: spare for spare in self.spares if spare.kind != "tielo"}
        for name in self.change.repeater_spares:
            if name not in self.free or self.free[name].kind != "buf":
                raise InputError(f"repeater_spare {name} is not a spare buffer of the table")
        waiting = list(self.change.cells)

        def known(cell):
            count = sum(1 for connection in cell.connections if not connection.output and (
                connection.origin.kind == "nets" or (self.driver_cell[connection.origin.net].parts
                                                     and not self.is_far(cell, connection.origin.net))))
            consumers = self.consumers()
            count += sum(1 for part, _ in consumers.get(cell.output.net, ()))
            return count + bool(cell.output.take or cell.output.take_loads)

        while waiting:
            cell = max(waiting, key=lambda item: (known(item), -waiting.index(item)))
            _, implementation, choice = self.choose(cell, self.consumers())
            self.place(cell, implementation, choice)
            waiting.remove(cell)
        self.improve()
        for _ in range(len(self.change.cells)):
            if not self.drop_unused():
                break
            self.improve()

    def improve(self):
        for _ in range(30):
            improved = False
            for cell in self.active_cells():
                consumers = self.consumers()
                before = self.cost(self.cell_edges(cell, consumers), len(cell.parts)) + \
                    (tuple(part.spare.instance for part in cell.parts),)
                saved = self.release(cell)
                score, implementation, choice = self.choose(cell, consumers)
                if score < before:
                    self.place(cell, implementation, choice)
                    improved = True
                else:
                    self.restore(cell, saved)
            parts = [part for cell in self.active_cells() for part in cell.parts]
            for first in parts:
                for second in parts:
                    if first.owner is second.owner or first.kind != second.kind or first.spare.instance >= \
                            second.spare.instance or (first.kind == "flop" and first.owner.domain != second.owner.domain):
                        continue
                    consumers = self.consumers()
                    edges = self.cell_edges(first.owner, consumers) + self.cell_edges(second.owner, consumers)
                    before = self.cost(edges)
                    first.spare, second.spare = second.spare, first.spare
                    if self.cost(edges) < before:
                        improved = True
                    else:
                        first.spare, second.spare = second.spare, first.spare
            if not improved:
                return

    def drop_unused(self):
        """A gate whose output nothing takes any more goes back to the spares"""
        consumers = self.consumers(include_far=True)
        dropped = False
        for cell in self.active_cells():
            if cell.kind == "flop" or cell.output.take or cell.output.take_loads or consumers.get(cell.output.net):
                continue
            self.release(cell)
            cell.dropped = True
            dropped = True
        return dropped

    # electrical estimates

    def slew_limit(self, driver_cell, driver_pin, load_pins):
        limits = [self.liberty.cell(driver_cell).pins[driver_pin]["max_transition"]]
        limits += [self.liberty.cell(cell).pins[pin]["max_transition"] for cell, pin in load_pins]
        if self.sdc_limit is not None:
            limits.append(self.sdc_limit)
        return min(limit for limit in limits if limit is not None)

    def elmore(self, length, load_capacitance):
        return self.wire_resistance * length * (self.wire_capacitance * length / 2 + load_capacitance)

    def estimate(self, driver_cell, driver_pin, points, load_capacitance, input_slew=None):
        """Far-end slew (ps) and capacitance (fF) of a net over a spanning tree of its pins"""
        length = spanning_length(points)
        total = self.wire_capacitance * length + load_capacitance
        cell = self.liberty.cell(driver_cell)
        driven = cell.output_slew(driver_pin, self.target_slew if input_slew is None else input_slew, total)
        return length, math.sqrt(driven ** 2 + (LN9 * self.elmore(length, load_capacitance)) ** 2), total

    def longest_segment(self, driver_cell, driver_pin, load_cell, load_pin):
        """Longest two-pin net from a driver to one load within the slew target"""
        capacitance = self.pin_capacitance(load_cell, load_pin)
        low, high = 0.0, 2000.0
        for _ in range(40):
            middle = (low + high) / 2
            _, slew, total = self.estimate(driver_cell, driver_pin, [(0.0, 0.0), (middle, 0.0)], capacitance)
            limit = self.liberty.cell(driver_cell).pins[driver_pin]["max_capacitance"]
            if slew <= self.target_slew and (limit is None or total <= limit):
                low = middle
            else:
                high = middle
        return low

    def fits(self, driver_cell, driver_pin, driver_point, loads):
        points = [driver_point] + [load[0] for load in loads]
        length, slew, total = self.estimate(driver_cell, driver_pin, points, sum(load[1] for load in loads))
        limit = self.liberty.cell(driver_cell).pins[driver_pin]["max_capacitance"]
        return slew <= self.target_slew and (limit is None or total <= limit)

    # repeaters

    def plan_repeaters(self):
        """Spare buffers on each repeated net, taken from its far loads back towards its driver"""
        self.segments = []
        self.repeaters = []
        buffers = sorted({spare.cell for spare in self.spares if spare.kind == "buf"})
        if not buffers:
            raise InputError("the spare table has no buffer")
        self.segment_cell = buffers[0]
        self.segment_length = self.longest_segment(self.segment_cell, "Y", self.segment_cell, "A")
        target = self.target_slew
        self.target_slew = self.limit
        self.segment_at_limit = self.longest_segment(self.segment_cell, "Y", self.segment_cell, "A")
        self.target_slew = target
        consumers = self.consumers(include_far=True)
        for net in self.far:
            driver_part = self.driver_cell[net].parts[-1]
            driver = (driver_part.spare.cell, driver_part.output_pin,
                      self.spare_position(driver_part.spare, driver_part.output_pin), driver_part.name)
            loads, near = [], []
            for part, pin in consumers.get(net, ()):
                load = (self.spare_position(part.spare, pin), self.pin_capacitance(part.spare.cell, pin), (part, pin))
                (loads if self.is_far(part.owner, net) else near).append(load)
            if loads:
                self._drive(net, net, driver, near, loads)
            else:
                self.segments.append({"root": net, "name": net, "driver": driver, "loads": near})

    def _drive(self, root, name, driver, near, loads, depth=0):
        driver_cell, driver_pin, driver_point, _ = driver
        if self.fits(driver_cell, driver_pin, driver_point, near + loads):
            self.segments.append({"root": root, "name": name, "driver": driver, "loads": near + loads})
            return
        if depth > 12:
            raise InputError(f"repeat {root}: no set of free spare buffers drives its loads within the bound")
        if near and not self.fits(driver_cell, driver_pin, driver_point, near):
            # Near loads that the driver cannot reach alone are repeated with the far ones
            near, loads = [], near + loads

        # Loads are split until each group has a free buffer that drives it, and each group then takes
        # the buffer nearest the driver, so that every stage covers as much of the way as it can.
        groups, stages = [loads], []
        while groups:
            group = groups.pop()
            usable = [spare for spare in self.free.values() if spare.kind == "buf"
                      and spare.instance not in {chosen.instance for chosen, _ in stages}
                      and self.fits(spare.cell, "Y", self.spare_position(spare, "Y"), group)]
            if usable:
                chosen = min(usable, key=lambda spare: (manhattan(self.spare_position(spare, "A"), driver_point),
                                                        spare.instance))
                stages.append((chosen, group))
                continue
            if len(group) == 1:
                owner, pin = group[0][2]
                label = owner["name"] if isinstance(owner, dict) else owner.name
                raise InputError(f"repeat {root}: no free spare buffer reaches {label}/{pin}")
            spread = [max(load[0][axis] for load in group) - min(load[0][axis] for load in group) for axis in (0, 1)]
            ordered = sorted(group, key=lambda load: load[0][0 if spread[0] >= spread[1] else 1])
            half = len(ordered) // 2
            groups += [ordered[:half], ordered[half:]]
        inputs = []
        for chosen, group in stages:
            del self.free[chosen.instance]
            number = len([item for item in self.repeaters if item["root"] == root]) + 1
            repeater = {"root": root, "number": number, "spare": chosen, "net": f"{root}_{number}",
                        "name": f"{root} repeater {number}"}
            self.repeaters.append(repeater)
            inputs.append((self.spare_position(chosen, "A"), self.pin_capacitance(chosen.cell, "A"), (repeater, "A")))
            self.segments.append({"root": root, "name": repeater["net"], "loads": group,
                                  "driver": (chosen.cell, "Y", self.spare_position(chosen, "Y"), repeater["name"])})
        self._drive(root, name, driver, near, inputs, depth + 1)

    # the netlist after the change

    def build_changed_view(self):
        self.alias = {}
        changed, added = {}, {}
        repeated_net_of = {}
        for segment in self.segments:
            for load in segment["loads"]:
                owner, pin = load[2]
                key = (owner["name"] if isinstance(owner, dict) else owner.name, pin)
                repeated_net_of[key] = segment["name"]
        on_layout = not self.args.spares_outside_layout
        ties = sorted({spare.cell for spare in self.spares if spare.kind == "tielo"})
        self.tie_cell = ties[0] if ties else None
        if not on_layout and self.tie_cell is None:
            raise InputError("the spare table has no tie cell")

        def attach(spare, pin, net):
            if on_layout:
                changed[(spare.instance, pin)] = net
            else:
                added.setdefault(spare.instance, (spare.cell, {}))[1][pin] = net

        for cell in self.active_cells():
            last = cell.parts[-1]
            existing = self.netlist.instances.get(last.spare.instance, (None, {}))[1].get(last.output_pin)
            kept = existing if on_layout and existing and self.loads.get(existing) else None
            self.alias[cell.output.net] = kept or f"eco:{cell.output.net}"
            for part in cell.parts[:-1]:
                self.alias[f"{cell.name}_{part.index + 1}"] = f"eco:{cell.name}_{part.index + 1}"
        for segment in self.segments:
            if segment["name"] != segment["root"]:
                self.alias[segment["name"]] = f"eco:{segment['name']}"
        self.part_nets = {}
        for cell in self.active_cells():
            for part in cell.parts:
                nets = {}
                for pin, source in part.pins.items():
                    if source == TIE:
                        if not on_layout:
                            # A spare from the table alone gets a tie cell of its own
                            tie = f"eco_tie_{part.spare.instance}"
                            added[tie] = (self.tie_cell, {"L": f"eco:{tie}"})
                            attach(part.spare, pin, f"eco:{tie}")
                        continue
                    if source[0] == "cell":
                        net = self.alias[f"{cell.name}_{source[1] + 1}"]
                    else:
                        origin = self.literal_source(cell, source)
                        if origin.kind == "nets":
                            here = self.spare_position(part.spare, pin)
                            net = min(origin.nets, key=lambda copy: (
                                min(manhattan(here, point) for point in self.net_points(copy)), copy))
                        else:
                            net = self.alias[repeated_net_of.get((part.name, pin), origin.net)]
                    nets[pin] = net
                    attach(part.spare, pin, net)
                net = self.alias[cell.output.net] if part is cell.parts[-1] else \
                    self.alias[f"{cell.name}_{part.index + 1}"]
                nets[part.output_pin] = net
                attach(part.spare, part.output_pin, net)
                self.part_nets[part.name] = nets
            connection = cell.output
            net = self.alias[connection.net]
            if connection.take:
                changed[connection.take] = net
            if connection.take_loads:
                old = self.original.pin_net(*connection.take_loads)
                if old in self.netlist.ports and not old.startswith("scan_out"):
                    raise InputError(f"{connection.take_loads[0]}/{connection.take_loads[1]} drives port "
                                     f"{old}, which cannot move")
                for name, pin in self.loads[old]:
                    if not self.is_scan_load(name, pin):
                        changed[(name, pin)] = net
        for repeater in self.repeaters:
            upstream = next(segment["name"] for segment in self.segments
                            if any(load[2][0] is repeater for load in segment["loads"]))
            repeater["upstream"] = upstream
            attach(repeater["spare"], "A", self.alias[upstream])
            attach(repeater["spare"], "Y", self.alias[repeater["net"]])
        for exchange in self.change.exchanges:
            for pin, net in zip(exchange.pins, reversed(exchange.nets)):
                if (exchange.instance, pin) in changed:
                    raise InputError(f"exchange {exchange.name}: {exchange.instance}/{pin} is changed twice")
                changed[(exchange.instance, pin)] = net
        self.changed_pins = changed
        self.changed = View(self.netlist, self.liberty, base=self.original, changed_pins=changed, added=added)

    # function checks

    def run_checks(self):
        for cell in self.active_cells():
            if cell.kind == "flop":
                self.keys[cell.state] = ("state", cell.parts[0].spare.instance)
        checked = {name for name, _, _, _ in self.change.checks}
        for cell in self.active_cells():
            connection = cell.output
            if cell.kind == "flop":
                origin = next(item for item in cell.connections if item.pin == "D")
                if origin.reference not in checked:
                    raise InputError(f"the D net {origin.reference} of {cell.name} has no check")
            if (connection.take or connection.take_loads) and connection.net not in checked:
                raise InputError(f"net {connection.net}, which takes over existing pins, has no check")
        exchanges = {exchange.name: exchange for exchange in self.change.exchanges}
        for name in exchanges:
            if name not in checked:
                raise InputError(f"exchange {name} has no check")
        original_cones = Cones(self.original)
        changed_cones = Cones(self.changed)
        names = {key: name for name, key in self.keys.items()}

        def example(space, difference):
            bit = (difference & -difference).bit_length() - 1
            return ", ".join(f"{names.get(key, key[1])}={value}" for key, value in space.assignment(bit).items())

        self.check_results = []
        for name, tree, text, number in self.change.checks:
            expanded = self.expand(tree)
            if name in exchanges:
                exchange = exchanges[name]
                keys = set(self.control_keys(exchange, changed_cones)) | self.expression_keys(expanded, original_cones)
                space = Space(keys)
                got = self.forced_table(exchange, changed_cones, space, {})
            elif name in self.alias:
                net = self.alias[name]
                keys = set(changed_cones.support(net)) | self.expression_keys(expanded, original_cones)
                space = Space(keys)
                got = changed_cones.table(net, space, {})
            else:
                raise InputError(f"check on line {number}: {name} is neither a new net nor an exchange")
            wanted = self.expression_table(expanded, space, original_cones, {})
            failure = None if got == wanted else example(space, got ^ wanted)
            self.check_results.append((name, text, len(space.keys), failure))
            if failure:
                self.failures.append(f"check {name} = {text} fails at {failure}")

        # No input of a spare that the change takes is left without a driver
        spares = [(part.spare, part.name) for cell in self.active_cells() for part in cell.parts]
        spares += [(repeater["spare"], repeater["name"]) for repeater in self.repeaters]
        for spare, name in spares:
            for pin in self.liberty.cell(spare.cell).inputs():
                net = self.changed.pin_net(spare.instance, pin)
                if net is None or (self.changed.driver(net) is None and self.netlist.ports.get(net) != "input"):
                    self.failures.append(f"{spare.instance}/{pin} of {name} is left floating")
        self.floating_checked = len(spares)

        # Each cell, however built, must compute its own gate's function of the nets it names
        self.cell_checks = []
        for cell in self.active_cells():
            if cell.kind == "flop":
                continue
            output = self.alias[cell.output.net]
            keys = set(changed_cones.support(output))
            for net in self.named_nets(cell):
                keys |= set(changed_cones.support(net))
            space = Space(keys)
            memo = {}
            got = changed_cones.table(output, space, memo)
            wanted = self.cell_table(cell, changed_cones, space, memo)
            failure = None if got == wanted else example(space, got ^ wanted)
            self.cell_checks.append((cell, len(space.keys), failure))
            if failure:
                self.failures.append(f"{cell.name} does not compute its {cell.kind} function, at {failure}")

    def control_keys(self, exchange, cones):
        ff = self.liberty.cell(self.netlist.instances[exchange.instance][0]).ff
        keys = {("state", exchange.instance)}
        for key in ("clear", "preset"):
            for pin in names_in(parse(ff[key])) if key in ff else ():
                keys |= cones.support(self.changed.pin_net(exchange.instance, pin))
        return keys

    def forced_table(self, exchange, cones, space, memo):
        """A register's value once its set and reset pins have acted, its stored state where neither
        is asserted"""
        name = exchange.instance
        ff = self.liberty.cell(self.netlist.instances[name][0]).ff
        full = space.full

        def control(key):
            if key not in ff:
                return 0
            return evaluate(parse(ff[key]), space,
                            lambda leaf: cones.table(self.changed.pin_net(name, leaf[1]), space, memo))

        clear, preset = control("clear"), control("preset")
        both = clear & preset
        if both:
            value = {"L": 0, "H": full}.get(ff.get("clear_preset_var1"))
            if value is None:
                raise InputError(f"exchange {exchange.name}: {name} has no fixed value under both set and reset")
            both &= value
        # The checks take a flop's state as the value behind QN, so IQN holds its complement
        inverted = ff["variables"][0] == "IQN"
        state = space.variable(("state", name))
        held = state ^ full if inverted else state
        value = both | (preset & ~clear & full) | (held & ~clear & ~preset & full)
        return value ^ full if inverted else value

    def named_nets(self, cell):
        """The nets that a cell's function names, through any cell that no build uses"""
        nets = []
        for connection in cell.connections:
            if connection.output:
                continue
            origin = connection.origin
            if origin.kind == "nets":
                nets.append(origin.nets[0])
            elif self.driver_cell[origin.net].dropped:
                nets += self.named_nets(self.driver_cell[origin.net])
            else:
                nets.append(self.alias[origin.net])
        return nets

    def cell_table(self, cell, cones, space, memo):
        """A cell's own gate function of the nets it names, a dropped cell's net by its own function"""
        tables = {}
        for connection in cell.connections:
            if connection.output:
                continue
            origin = connection.origin
            if origin.kind == "nets":
                tables[connection.pin] = cones.table(origin.nets[0], space, memo)
            elif self.driver_cell[origin.net].dropped:
                tables[connection.pin] = self.cell_table(self.driver_cell[origin.net], cones, space, memo)
            else:
                tables[connection.pin] = cones.table(self.alias[origin.net], space, memo)
        return evaluate(Gate(cell.kind).tree, space, lambda leaf: tables[leaf[1]])

    # nets after the change

    def driving_cell_of_inputs(self):
        for path in self.args.sdc:
            match = re.search(r"set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s+\[all_inputs -no_clocks\]",
                              read_text(path))
            if match:
                return match.group(1), match.group(2)
        raise InputError("no set_driving_cell for the inputs in the constraints")

    def point_of(self, name, pin):
        if name in self.by_spare:
            return self.spare_position(self.by_spare[name], pin)
        return self.position(name, pin)

    def net_table(self):
        """Every net that the change makes or touches, with its pins, length and slew after the change"""
        self.by_spare = {part.spare.instance: part.spare for cell in self.active_cells() for part in cell.parts}
        self.by_spare.update({repeater["spare"].instance: repeater["spare"] for repeater in self.repeaters})
        self.part_of_spare = {part.spare.instance: part for cell in self.active_cells() for part in cell.parts}
        members = defaultdict(set)
        touched = set()
        for (name, pin), net in self.changed_pins.items():
            members[net].add((name, pin))
            touched.add(net)
            old = self.original.pin_net(name, pin)
            if old is not None and old != net:
                touched.add(old)
        for name, (cell, pins) in self.changed.added.items():
            for pin, net in pins.items():
                members[net].add((name, pin))
                touched.add(net)
        roots = {}
        for cell in self.active_cells():
            if cell.output.take_loads:
                roots[self.alias[cell.output.net]] = self.position(*cell.output.take_loads)
        self.port_driver = None
        rows = []
        for net in sorted(touched):
            pins = set(members.get(net, ()))
            for name, pin in self.members.get(net, ()):
                if (name, pin) not in self.changed_pins or self.changed_pins[(name, pin)] == net:
                    pins.add((name, pin))
            driver = self.changed.driver(net)
            load_pins = [(name, pin) for name, pin in sorted(pins) if (name, pin) != driver]
            driver_function = driver and self.liberty.cell(self.changed.cell(driver[0])).pins[driver[1]]["function"]
            if driver_function in ("0", "1"):
                continue
            if driver is None and not load_pins and net not in self.netlist.ports:
                continue
            points = [self.point_of(name, pin) for name, pin in sorted(pins)]
            if net in roots:
                points.append(roots[net])
            load_cells = [(self.changed.cell(name), pin) for name, pin in load_pins]
            capacitance = sum(self.pin_capacitance(cell, pin) for cell, pin in load_cells)
            if driver is None:
                if self.netlist.ports.get(net) != "input":
                    raise InputError(f"net {net} has no driver after the change")
                self.port_driver = self.port_driver or self.driving_cell_of_inputs()
                driver_cell, driver_pin = self.port_driver
                points.append(self.placement.pins[net])
                driver_label = f"port {net}"
            else:
                driver_cell, driver_pin = self.changed.cell(driver[0]), driver[1]
                driver_label = f"{driver[0]}/{driver[1]}"
            length, slew, total = self.estimate(driver_cell, driver_pin, points, capacitance)
            limit = self.slew_limit(driver_cell, driver_pin, load_cells)
            new = net.startswith("eco:") or (driver is not None and driver[0] in self.by_spare)
            bound = limit * self.change.slew_share if new else limit
            max_capacitance = self.liberty.cell(driver_cell).pins[driver_pin]["max_capacitance"]
            good = slew <= bound and (max_capacitance is None or total <= max_capacitance)
            before = set(self.members.get(net, ()))
            rows.append({"net": net, "new": new, "driver": driver_label, "driver_pin": driver,
                         "driver_cell": (driver_cell, driver_pin), "loads": load_pins, "length": length,
                         "slew": slew, "bound": bound, "capacitance": total, "load_capacitance": capacitance,
                         "good": good, "added": sorted(pins - before), "removed": sorted(before - pins)})
            if not good:
                self.failures.append(f"net {net}: estimated slew {slew:.0f} ps against {bound:.0f} ps, "
                                     f"{total:.1f} fF")
        self.nets = rows
        self.net_rows = {row["net"]: row for row in rows}

    # timing

    def time_paths(self):
        """Arrival through the change from each start, and the delay it adds at each pin where it meets
        the layout's own timing"""
        timing = self.timing
        derate = timing.late_derate
        self.path_rows = []
        self.tap_rows = []
        arrivals = {}       # instance -> {start: (arrival, slew, path)} at its output
        starts = {}

        def sta_name(name, pin):
            return pin if name is None else f"{name}/{pin}"

        def clock_of(part):
            port = part.spare.domain
            clock = timing.sources.get(port)
            if clock is None:
                raise InputError(f"no clock is created on {port} in {self.args.slack_constraints}")
            return clock

        def input_arrivals(instance, pin):
            """Arrival and slew at an input pin of a spare, by start"""
            net = self.changed.pin_net(instance, pin)
            driver = self.changed.driver(net)
            here = self.point_of(instance, pin)
            capacitance = self.pin_capacitance(self.changed.cell(instance), pin)
            if driver is not None and driver[0] in self.by_spare:
                row = self.net_rows[net]
                delay = derate * self.elmore(row["length"], row["load_capacitance"])
                wire_slew = LN9 * self.elmore(row["length"], row["load_capacitance"])
                return {start: (arrival + delay, math.sqrt(slew ** 2 + wire_slew ** 2), path)
                        for start, (arrival, slew, path) in arrivals[driver[0]].items()}
            pins = [(key, point) for key, point in self.net_pins(net) if key != (instance, pin)
                    and key not in self.changed_pins]
            timed = [(key, point) for key, point in pins
                     if timing.pin(sta_name(*key))[1] is not None]
            if not timed:
                raise InputError(f"no pin of net {net}, which {instance}/{pin} joins, has a timed arrival")
            key, point = min(timed, key=lambda item: manhattan(item[1], here))
            _, arrival, slew, clocks = timing.pin(sta_name(*key))
            branch = manhattan(point, here)
            delay = derate * self.elmore(branch, capacitance)
            start = ("tap", net)
            starts[start] = {"label": self.tap_label(net), "clocks": clocks, "arrival": arrival,
                             "slack": self.net_slack(net)[0]}
            wire_slew = LN9 * self.elmore(branch, capacitance)
            return {start: (arrival + delay, math.sqrt((slew or self.target_slew) ** 2 + wire_slew ** 2), ())}

        order = self.timing_order()
        ends = []
        for kind, item in order:
            if kind == "repeater":
                instance, name, cell_name = item["spare"].instance, item["name"], item["spare"].cell
                inputs, output = ["A"], "Y"
            else:
                part = item
                instance, name, cell_name = part.spare.instance, part.name, part.spare.cell
                output = part.output_pin
                inputs = [pin for pin, source in part.pins.items() if source != TIE]
            library_cell = self.liberty.cell(cell_name)
            out_net = self.changed.pin_net(instance, output)
            load = self.net_rows[out_net]["capacitance"]
            if kind == "part" and part.kind == "flop":
                clock_pin = self.clock_pin_name(part)
                _, clock_arrival, clock_slew, _ = timing.pin(clock_pin)
                if clock_arrival is None:
                    raise InputError(f"{clock_pin} has no clock arrival in the timing table")
                delay = derate * library_cell.delay("CLK", output, clock_slew, load)
                slew = library_cell.output_slew(output, clock_slew, load, "CLK")
                start = ("flop", name)
                starts[start] = {"label": f"{name} ({instance})", "clocks": frozenset([clock_of(part)]),
                                 "arrival": clock_arrival, "launch": clock_arrival}
                arrivals[instance] = {start: (clock_arrival + delay, slew, ((name, clock_arrival, clock_arrival + delay),))}
                ends.append(part)
                continue
            result = {}
            for pin in inputs:
                for start, (arrival, slew, path) in input_arrivals(instance, pin).items():
                    delay = derate * library_cell.delay(pin, output, slew, load)
                    out_slew = library_cell.output_slew(output, slew, load, pin)
                    value = (arrival + delay, out_slew, path + ((name, arrival, arrival + delay),))
                    if start not in result or value[0] > result[start][0]:
                        result[start] = value
            arrivals[instance] = result

        # ends: spare flops of the change
        for part in ends:
            by_start = input_arrivals(part.spare.instance, "D")
            clock = clock_of(part)
            _, clock_arrival, clock_slew, _ = timing.pin(self.clock_pin_name(part))
            library_cell = self.liberty.cell(part.spare.cell)
            for start, (arrival, slew, path) in by_start.items():
                setup = library_cell.setup("D", "CLK", slew, clock_slew)
                origin = starts[start]
                launch_clocks = origin["clocks"]
                if launch_clocks == {clock}:
                    required = clock_arrival + timing.periods[clock] - timing.uncertainty.get(clock, 0.0) - setup
                    reference = required - origin["arrival"]
                    added = arrival - origin["arrival"]
                    note = f"{clock} to {clock}"
                elif len(launch_clocks) == 1 and "launch" in origin \
                        and (next(iter(launch_clocks)), clock) in timing.bounds:
                    launch = next(iter(launch_clocks))
                    bound = timing.bounds[(launch, clock)]
                    reference = bound - setup
                    added = arrival - origin["launch"]
                    note = f"{launch} to {clock}, bound {bound:.0f} ps"
                elif "launch" not in origin and origin["slack"] is not None:
                    # A net that carries several clocks already reaches registers of this one, within
                    # its slack, so the new path is held to that slack as if it ended beside them.
                    reference = origin["slack"]
                    added = arrival - origin["arrival"]
                    note = f"{', '.join(sorted(launch_clocks))} to {clock}, slack of the tapped net"
                else:
                    raise InputError(f"the path from {origin['label']} to {part.name} crosses from "
                                     f"{', '.join(sorted(launch_clocks)) or 'no clock'} to {clock}, "
                                     f"which the estimate does not time")
                self.path_row(origin["label"], f"{part.name}/D", path + ((f"{part.name}/D", arrival, arrival),),
                              added, reference, note, {clock}, new_end=True, start_arrival=origin["arrival"])

        # ends: existing pins that the change drives
        for cell in self.active_cells():
            last = cell.parts[-1]
            if cell.kind == "flop" or not (cell.output.take or cell.output.take_loads):
                continue
            net = self.alias[cell.output.net]
            row = self.net_rows[net]
            delay = derate * self.elmore(row["length"], row["load_capacitance"])
            for name, pin in row["loads"]:
                if name in self.by_spare:
                    continue
                slack, old_arrival, old_slew, clocks = timing.pin(sta_name(name, pin))
                group = f"{cell.output.take[0].split('$', 1)[0]}/{cell.output.take[1]}" if cell.output.take else \
                    f"loads of {cell.output.take_loads[0].split('$', 1)[0]}/{cell.output.take_loads[1]}"
                wire_slew = LN9 * self.elmore(row["length"], row["load_capacitance"])
                for start, (arrival, out_slew, path) in arrivals[last.spare.instance].items():
                    origin = starts[start]
                    if slack is None:
                        self.path_row(origin["label"], group, path, None, None, "no setup check before the change",
                                      clocks, pin=f"{name}/{pin}")
                        continue
                    if not origin["clocks"] <= clocks:
                        raise InputError(f"the path from {origin['label']} to {name}/{pin} starts on "
                                         f"{', '.join(sorted(origin['clocks']))}, which does not reach that pin "
                                         f"before the change, so the estimate does not time it")
                    new_slew = math.sqrt(out_slew ** 2 + wire_slew ** 2)
                    beyond = derate * self.slew_penalty(name, pin, old_slew, new_slew)
                    added = arrival + delay + beyond - old_arrival
                    self.path_row(origin["label"], group, path + ((f"{name}/{pin}", arrival, arrival + delay),),
                                  added, slack, "slack through the pin", clocks | origin["clocks"], pin=f"{name}/{pin}",
                                  start_arrival=origin["arrival"], old_arrival=old_arrival, beyond=beyond,
                                  slews=(old_slew, new_slew))

        # existing nets that gain loads, timed at their driver
        for row in self.nets:
            if row["new"] or not row["added"]:
                continue
            driver = row["driver_pin"]
            driver_cell, driver_pin = row["driver_cell"]
            original_points = [point for _, point in self.net_pins(row["net"])]
            original_loads = sum(self.pin_capacitance(self.netlist.instances[name][0], pin)
                                 for name, pin in self.loads.get(row["net"], ()))
            old_length = spanning_length(original_points)
            old_total = self.wire_capacitance * old_length + original_loads
            if driver is None:
                input_slew = self.target_slew
            else:
                slews = [timing.pin(f"{driver[0]}/{pin}")[2] for pin in self.liberty.cell(driver_cell).inputs()
                         if f"{driver[0]}/{pin}" in timing.pins]
                input_slew = max([slew for slew in slews if slew is not None] or [self.target_slew])
            library_cell = self.liberty.cell(driver_cell)
            before = self.worst_delay(library_cell, driver_pin, input_slew, old_total)
            after = self.worst_delay(library_cell, driver_pin, input_slew, row["capacitance"])
            added = derate * ((after - before) + self.wire_resistance * old_length *
                              (row["capacitance"] - old_total))
            # A net that had no load before the change has no path for the added load to delay
            slack, clocks = self.net_slack(row["net"])
            if not self.loads.get(row["net"]):
                slack = None
            margin = self.setup_margin(clocks)
            left = None if slack is None else slack - added
            self.tap_rows.append({"net": row["net"], "driver": row["driver"], "added": added, "slack": slack,
                                  "left": left, "margin": margin, "good": left is None or left >= margin,
                                  "parts": [self.part_of_spare[name].name for name, _ in row["added"]
                                            if name in self.part_of_spare]})
            if left is not None and left < margin:
                self.failures.append(f"net {row['net']}: the added load delays its paths by {added:.1f} ps, which "
                                     f"leaves {left:.0f} ps of its {slack:.0f} ps slack, under {margin:.0f} ps")

    def clock_pin_name(self, part):
        """The timed clock pin of a spare flop, or for a spare from the table alone, that of the nearest
        register on its clock"""
        name = f"{part.spare.instance}/CLK"
        if name in self.timing.pins or not self.args.spares_outside_layout:
            return name
        here = (part.spare.x, part.spare.y)
        registers = sorted((manhattan(here, self.placement.components[instance][1:3]), instance)
                           for instance, (cell, pins) in self.netlist.instances.items()
                           if "CLK" in pins and instance in self.placement.components
                           and f"{instance}/CLK" in self.timing.pins)
        for _, instance in registers[:200]:
            if self.clock_port(instance) == part.spare.domain:
                return f"{instance}/CLK"
        raise InputError(f"no timed register on {part.spare.domain} near {part.spare.instance}")

    def net_slack(self, net):
        """Worst setup slack of the paths through an existing net, with their clocks"""
        source = self.original.driver(net)
        if source is not None:
            slack, _, _, clocks = self.timing.pin(f"{source[0]}/{source[1]}")
            return slack, clocks
        # The table's slack at an input port of a bus is the negated arrival, not that of its paths, so
        # the port takes the worst slack of its loads instead.
        loads = [self.timing.pin(f"{name}/{pin}") for name, pin in self.loads.get(net, ())
                 if f"{name}/{pin}" in self.timing.pins]
        slacks = [row[0] for row in loads if row[0] is not None]
        clocks = frozenset().union(*(row[3] for row in loads)) if loads else self.timing.pin(net)[3]
        return (min(slacks) if slacks else None), clocks

    def setup_margin(self, clocks):
        """Least setup slack left after the change: the constraints' setup uncertainty, counted again"""
        values = [self.timing.uncertainty[clock] for clock in clocks if clock in self.timing.uncertainty]
        if not values:
            values = list(self.timing.uncertainty.values())
        if not values:
            raise InputError(f"no setup uncertainty in {self.args.slack_constraints}")
        return max(values)

    def existing_load(self, net):
        """Capacitance of an existing net, wire and pins, over a spanning tree of its placed pins"""
        points = [point for _, point in self.net_pins(net)]
        pins = sum(self.pin_capacitance(self.netlist.instances[name][0], pin) for name, pin in self.loads.get(net, ()))
        return self.wire_capacitance * spanning_length(points) + pins

    def slew_penalty(self, name, pin, old_slew, new_slew):
        """Delay or setup time that a cell of the layout gains beyond a pin whose input slew grows"""
        if old_slew is None or new_slew <= old_slew:
            return 0.0
        library_cell = self.liberty.cell(self.netlist.instances[name][0])
        worst = 0.0
        for output in library_cell.outputs():
            related = {arc["related_pin"] for arc in library_cell.pins[output]["timing"]
                       if arc["type"] == "combinational"}
            if pin not in related:
                continue
            load = self.existing_load(self.original.pin_net(name, output))
            worst = max(worst, library_cell.delay(pin, output, new_slew, load)
                        - library_cell.delay(pin, output, old_slew, load))
        checks = [arc for arc in library_cell.pins[pin]["timing"] if arc["type"] == "setup_rising"]
        if checks:
            clock_pin = checks[0]["related_pin"]
            clock_slew = self.timing.pin(f"{name}/{clock_pin}")[2] or self.target_slew
            worst = max(worst, library_cell.setup(pin, clock_pin, new_slew, clock_slew)
                        - library_cell.setup(pin, clock_pin, old_slew, clock_slew))
        return worst

    def worst_delay(self, library_cell, pin, input_slew, load):
        related = {arc["related_pin"] for arc in library_cell.pins[pin]["timing"] if arc["type"] == "combinational"}
        if not related:
            return 0.0
        return max(library_cell.delay(name, pin, input_slew, load) for name in related)

    def tap_label(self, net):
        for name, found in self.found.items():
            if net in found["nets"]:
                return f"{name} ({net})"
        for name, found in self.found.items():
            if net in found["complements"]:
                return f"~{name} ({net})"
        if net in self.netlist.ports:
            return f"port {net}"
        driver = self.original.driver(net)
        return f"{driver[0].split('$', 1)[0]}/{driver[1]} ({net})" if driver else net

    def path_row(self, start, end, path, added, slack, note, clocks, new_end=False, pin=None, start_arrival=None,
                 old_arrival=None, beyond=0.0, slews=None):
        margin = self.setup_margin(clocks)
        left = None if added is None else slack - added
        self.path_rows.append({"start": start, "end": end, "pin": pin, "path": path, "added": added,
                               "start_arrival": start_arrival, "old_arrival": old_arrival, "beyond": beyond,
                               "slews": slews, "slack": slack, "left": left, "margin": margin,
                               "good": left is None or left >= margin, "note": note, "new_end": new_end})

    def timing_order(self):
        """Spares of the change in the order that signals pass through them, flops first"""
        items = {}
        for cell in self.active_cells():
            for part in cell.parts:
                items[part.spare.instance] = ("part", part)
        for repeater in self.repeaters:
            items[repeater["spare"].instance] = ("repeater", repeater)
        done, order = set(), []

        def visit(instance, trail):
            if instance in done:
                return
            if instance in trail:
                raise InputError(f"the change has a loop through {instance} without a flop")
            kind, item = items[instance]
            if not (kind == "part" and item.kind == "flop"):
                pins = ["A"] if kind == "repeater" else [pin for pin, source in item.pins.items() if source != TIE]
                for pin in pins:
                    driver = self.changed.driver(self.changed.pin_net(instance, pin))
                    if driver is not None and driver[0] in items:
                        visit(driver[0], trail | {instance})
            done.add(instance)
            order.append(items[instance])

        for instance in sorted(items, key=lambda name: (items[name][0] != "part" or items[name][1].kind != "flop",
                                                        name)):
            visit(instance, frozenset())
        return order

    # reach

    def judge_reach(self):
        cap = self.change.cap
        consumers = self.consumers()
        self.cell_rows = []
        self.out_of_reach = []
        bad_nets = {row["net"] for row in self.nets if not row["good"]}
        bad_paths = defaultdict(list)
        for row in self.path_rows:
            if not row["good"]:
                for name, _, _ in row["path"][:-1]:
                    bad_paths[name].append(row)
        for row in self.tap_rows:
            if not row["good"]:
                for name in row["parts"]:
                    bad_paths[name].append(row)
        for cell in self.active_cells():
            edges = self.cell_edges(cell, consumers)
            for part in cell.parts:
                distances = []
                for edge in edges:
                    if edge[0] is part:
                        label = edge[2][1] if edge[2][0] == "points" else edge[2][1].name
                        distances.append((edge[1], label, self.edge_length(edge)))
                    elif edge[2][0] == "part" and edge[2][1] is part:
                        distances.append((part.output_pin, edge[0].name, self.edge_length(edge)))
                reasons = []
                far = [distance for _, _, distance in distances if distance > cap]
                if far:
                    reasons.append(max(far))
                if set(self.part_nets[part.name].values()) & bad_nets:
                    reasons.append("slew")
                if bad_paths.get(part.name):
                    reasons.append("timing")
                self.cell_rows.append({"cell": cell, "part": part, "distances": distances, "reasons": reasons})
            rows = [row for row in self.cell_rows if row["cell"] is cell]
            distances = [reason for row in rows for reason in row["reasons"] if isinstance(reason, float)]
            reasons = [f"{max(distances):.1f} um"] if distances else []
            reasons += sorted({reason for row in rows for reason in row["reasons"] if isinstance(reason, str)})
            for row in rows:
                row["reasons"] = [f"{reason:.1f} um" if isinstance(reason, float) else reason
                                  for reason in row["reasons"]]
            cell.reasons = reasons
            if reasons:
                self.out_of_reach.append(cell)
                self.failures.append(f"{cell.name} on {', '.join(part.spare.instance for part in cell.parts)} is out "
                                     f"of reach: {', '.join(reasons)}")
        for repeater in self.repeaters:
            reasons = []
            if self.alias[repeater["net"]] in bad_nets:
                reasons.append("slew")
            if bad_paths.get(repeater["name"]):
                reasons.append("timing")
            repeater["reasons"] = reasons
            if reasons:
                self.failures.append(f"{repeater['name']} on {repeater['spare'].instance} is out of reach: "
                                     f"{', '.join(reasons)}")
        for (start, end), rows in self.grouped_paths().items():
            over = [row for row in rows if not row["good"]]
            if over:
                worst = min(over, key=lambda row: row["left"])
                pins = f", {len(over)} of {len(rows)} pins under it" if len(rows) > 1 else ""
                self.failures.append(f"path {start} to {end}: {worst['added']:.0f} ps added leaves {worst['left']:.0f} "
                                     f"ps of slack at {pin_label(worst['pin'] or worst['end'])}, under "
                                     f"{worst['margin']:.0f} ps{pins}")

    def failed_bits(self):
        """Optional bits with a cell out of reach, each with those cells, their spares and reasons"""
        found = {}
        for bit in self.change.optional:
            cells = [(cell.name, ", ".join(part.spare.instance for part in cell.parts), ", ".join(cell.reasons))
                     for cell in self.out_of_reach if cell.name in bit.members]
            if cells:
                found[bit.name] = cells
        return found

    def grouped_paths(self):
        groups = defaultdict(list)
        for row in self.path_rows:
            groups[(row["start"], row["end"])].append(row)
        return groups

    def ideal_points(self):
        """Where each cell would sit with a spare everywhere: the median of what it connects, in rounds"""
        ideal = {cell.name: self.spare_position(cell.parts[-1].spare, cell.parts[-1].output_pin)
                 for cell in self.active_cells()}
        consumers = self.consumers()
        for _ in range(20):
            moved = 0.0
            for cell in self.active_cells():
                here = ideal[cell.name]
                points = []
                for connection in cell.connections:
                    if connection.output:
                        continue
                    origin = connection.origin
                    if origin.kind == "nets":
                        points.append(min(self.source_points(origin), key=lambda point: manhattan(here, point)))
                    elif not self.is_far(cell, origin.net) and origin.net in self.driver_cell \
                            and self.driver_cell[origin.net].name in ideal:
                        points.append(ideal[self.driver_cell[origin.net].name])
                for target in (cell.output.take, cell.output.take_loads):
                    if target:
                        points.append(self.position(*target))
                for part, _ in consumers.get(cell.output.net, ()):
                    points.append(ideal[part.owner.name])
                ideal[cell.name] = median_point(points)
                moved += manhattan(here, ideal[cell.name])
            if moved < 0.01:
                break
        return ideal

    def shortage(self):
        """Groups of cells out of reach, the clusters near each, and a lattice pitch that would serve them"""
        cap = self.change.cap
        ideal = self.ideal_points()
        centres = self.grid["centres"]
        groups = []
        for cell in self.out_of_reach:
            if not any(reason.endswith(" um") for reason in cell.reasons):
                continue
            point = ideal[cell.name]
            near = [group for group in groups if any(manhattan(point, other) <= cap for other in group["points"])]
            merged = {"points": [point], "cells": [cell]}
            for group in near:
                merged["points"] += group["points"]
                merged["cells"] = group["cells"] + merged["cells"]
                groups.remove(group)
            groups.append(merged)
        for group in groups:
            point = median_point(group["points"])
            kinds = defaultdict(int)
            for cell in group["cells"]:
                kinds[cell.kind if cell.kind != "flop" else f"flop ({cell.domain})"] += 1
            needed = max(kinds.values())
            group.update({"point": point, "kinds": dict(kinds), "needed": needed,
                          "within": sum(manhattan(point, centre) <= cap for centre in centres),
                          "pitch": self.lattice_pitch(needed, cap)})
        self.groups = groups

    @staticmethod
    def lattice_pitch(count, radius):
        """The widest square lattice pitch that puts at least count points within a Manhattan radius of any
        point"""
        best = None
        pitch = 2.0
        while pitch <= 2 * radius:
            steps = 8
            worst = None
            for i in range(steps):
                for j in range(steps):
                    x, y = pitch * i / steps, pitch * j / steps
                    reach = int(radius / pitch) + 2
                    inside = sum(1 for a in range(-reach, reach + 1) for b in range(-reach, reach + 1)
                                 if abs(a * pitch - x) + abs(b * pitch - y) <= radius)
                    worst = inside if worst is None else min(worst, inside)
            if worst >= count:
                best = pitch
            pitch += 0.5
        return best

    # grid

    def grid_figures(self):
        clusters = defaultdict(list)
        for spare in self.spares:
            if spare.kind not in ("flop", "tielo"):
                clusters[spare.cluster].append((spare.x, spare.y))
        centres = [(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                   for points in clusters.values()]
        if len(centres) < 2:
            raise InputError("the spare table has fewer than two clusters of gates")
        samples = []
        for x0, y0, x1 in self.placement.rows[::4]:
            x = x0
            while x <= x1:
                distances = sorted(manhattan((x, y0), centre) for centre in centres)
                samples.append(((x, y0), distances[0], distances[1],
                                sum(distance <= self.change.cap for distance in distances)))
                x += 2.0
        worst = max(samples, key=lambda sample: sample[1])
        spacing = sorted(min(manhattan(centre, other) for other in centres if other is not centre)
                         for centre in centres)

        def middle(values):
            values = sorted(values)
            return values[len(values) // 2]

        self.grid = {"clusters": len(centres), "centres": centres, "worst": worst[1], "worst_point": worst[0],
                     "spacing": middle(spacing),
                     "second_median": middle(sample[2] for sample in samples),
                     "second_worst": max(sample[2] for sample in samples),
                     "within_median": middle(sample[3] for sample in samples),
                     "within_least": min(sample[3] for sample in samples)}

    # siblings

    def sibling_buffers(self):
        self.sibling_rows = []
        for cell_name, register in self.change.siblings:
            name = self.instance(register)
            chain = []
            net = self.original.pin_net(name, "D")
            while True:
                driver = self.original.driver(net)
                if driver is None:
                    break
                cell = self.netlist.instances[driver[0]][0]
                if self.liberty.cell(cell).pins[driver[1]]["function"] != "A":
                    break
                chain.append(driver[0])
                net = self.original.pin_net(driver[0], "A")
            self.sibling_rows.append((cell_name, name, chain))

    # the run

    def run(self):
        self.resolve_variables()
        self.check_spare_table()
        limits = [pin["max_transition"] for spare_cell in {spare.cell for spare in self.spares if spare.kind != "tielo"}
                  for pin in self.liberty.cell(spare_cell).pins.values()
                  if pin["direction"] == "input" and pin["max_transition"] is not None]
        if self.sdc_limit is not None:
            limits.append(self.sdc_limit)
        self.limit = min(limits)
        self.target_slew = self.limit * self.change.slew_share
        self.find_signals()
        self.resolve_connections()
        self.resolve_exchanges()
        self.repeated_far()
        self.moved = self.moved_pins()
        self.build_functions()
        self.assign_spares()
        self.plan_repeaters()
        if not self.args.spares_outside_layout:
            problems = [problem for cell in self.active_cells() for part in cell.parts
                        for problem in self.check_part_in_layout(part)]
            problems += [problem for repeater in self.repeaters
                         for problem in self.check_part_in_layout(RepeaterSpare(repeater["spare"]))]
            if problems:
                raise InputError("spares not as the table says: " + "; ".join(problems[:6]))
        self.build_changed_view()
        self.run_checks()
        self.net_table()
        self.time_paths()
        margins = sorted({row["margin"] for row in self.path_rows + self.tap_rows}) or [self.setup_margin(())]
        self.margin_text = f"{margins[0]:g} ps" if len(margins) == 1 else "the capturing clock's setup uncertainty"
        self.grid_figures()
        self.judge_reach()
        self.shortage()
        self.sibling_buffers()


    # connection list

    def connection_rows(self):
        """Each pin whose net changes, by its netlist names, a net of the change named eco_NET"""
        if self.args.spares_outside_layout:
            raise InputError("a connection list needs spares that are in the layout")

        def listed(net):
            if not net.startswith("eco:"):
                return net
            name = "eco_" + net[4:]
            if name in self.members or name in self.netlist.ports:
                raise InputError(f"net {name} of the change is already in the netlist")
            return name

        # An open output of a spare has no net before the change, listed as "-"
        rows = []
        for (name, pin), net in sorted(self.changed_pins.items()):
            old = self.original.pin_net(name, pin)
            if old is None and pin not in self.liberty.cell(self.netlist.instances[name][0]).outputs():
                raise InputError(f"input {name}/{pin} has no net in the netlist")
            if old != net:
                rows.append((name, pin, old or "-", listed(net)))
        return rows


def write_connections(path, rows):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path + ".new", "w") as handle:
        handle.write("instance\tpin\tnet_before\tnet_after\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    os.replace(path + ".new", path)


class RepeaterSpare:
    """A spare buffer on a repeated net, seen as a part with both pins in use"""

    def __init__(self, spare):
        self.spare = spare
        self.kind = "buf"
        self.pins = {"A": ("repeated",)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--sdc", action="append", required=True)
    parser.add_argument("--slack", required=True, help="setup slack table of the layout")
    parser.add_argument("--slack-constraints", required=True, help="the constraints as the timing run read them")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--flow-settings", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--connections", help="where to write the pins whose nets change, for a plan that passes")
    parser.add_argument("--layout", default="the final layout", help="the layout, as the report names it")
    parser.add_argument("--note", default="", help="a paragraph for the report, such as why it is a draft")
    parser.add_argument("--spares-outside-layout", action="store_true",
                        help="take the spares from the table alone, for a table that is not the layout's")
    args = parser.parse_args()
    # The report gives the layout's name and the note as prose, so the command line shows neither.
    words = sys.argv[1:]
    shown = [word for index, word in enumerate(words)
             if word not in ("--note", "--layout") and (index == 0 or words[index - 1] not in ("--note", "--layout"))]
    argv_text = " ".join(["flow/eco_plan/dry_run.py"] + shown)
    if args.connections and os.path.exists(args.connections):
        os.remove(args.connections)

    # An optional bit with a cell out of reach is left out, and the plan is made again without it.
    left_out = {}
    try:
        while True:
            plan = Plan(args, left_out)
            plan.run()
            failed = plan.failed_bits()
            if not failed:
                break
            left_out.update(failed)
        rows = plan.connection_rows() if args.connections else []
    except InputError as error:
        print(f"dry_run: {error}  FAIL")
        return 1
    plan.connections = rows
    write_report(plan, args.report, argv_text)
    for bit in plan.change.optional:
        if bit.name in left_out:
            reasons = "; ".join(f"{cell} on {spares} is out of reach: {why}" for cell, spares, why in left_out[bit.name])
            print(f"dry_run: {bit.name} keeps its old value {bit.old}: {reasons}")
    for failure in plan.failures:
        print(f"dry_run: {failure}  FAIL")
    used = sum(len(cell.parts) for cell in plan.active_cells()) + len(plan.repeaters)
    if plan.failures:
        print(f"dry_run: FAIL, {len(plan.failures)} problem{'s' if len(plan.failures) > 1 else ''}, see {args.report}")
        return 1
    if args.connections:
        write_connections(args.connections, rows)
    changed = len(plan.change.optional) - len(left_out)
    bits = f", {changed} of {len(plan.change.optional)} optional bits changed" if plan.change.optional else ""
    listed = f", {len(rows)} pins in {args.connections}" if args.connections else ""
    print(f"dry_run: PASS, {used} spares within reach, {len(plan.check_results) + len(plan.cell_checks)} function "
          f"checks hold{bits}{listed}, {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
