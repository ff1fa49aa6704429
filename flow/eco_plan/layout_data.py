"""Readers for the final netlist, DEF, LEF, Liberty and the kit's wire RC"""

import glob
import gzip
import os
import re


class InputError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def plain_name(name):
    """A netlist or DEF name without its escapes"""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


# netlist

class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}       # bit name -> input or output
        self.instances = {}   # name -> (cell, {pin: net})
        text = read_text(path)
        start = text.find(");")
        if not text.lstrip().startswith(("//", "module")) or start < 0:
            raise InputError(f"{path}: no module header")
        self._read_ports(text[start + 2:])
        self._read_instances(text[start + 2:])

    def _read_ports(self, body):
        for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", body, re.M):
            direction, high, low, name = match.groups()
            if high is None:
                self.ports[name] = direction
                continue
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                self.ports[f"{name}[{bit}]"] = direction

    def _read_instances(self, body):
        header = re.compile(r"(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$", re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
        for statement in body.split(";"):
            statement = re.sub(r"//[^\n]*", "", statement).strip()
            if not statement or statement == "endmodule" or re.match(r"(input|output|inout|wire)\b", statement):
                continue
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
                if not statement:
                    continue
            match = header.fullmatch(statement)
            if not match:
                raise InputError(f"{self.path}: cannot read statement '{statement[:80]}'")
            cell, name, connections = match.groups()
            pins = {}
            for pin_match in connection.finditer(connections):
                pin, value = pin_match.groups()
                if value is None:
                    continue
                if value.startswith("{"):
                    bits = [plain_name(bit) for bit in re.findall(r"\\\S+\s|[^,{}\s]+", value[1:-1])]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = plain_name(value)
            self.instances[plain_name(name)] = (cell, pins)
        if not self.instances:
            raise InputError(f"{self.path}: no instances read")

    def find_register(self, rtl_name):
        """The flop that holds an RTL register, whose name keeps the register's"""
        found = [name for name in self.instances if name == rtl_name or name.startswith(rtl_name + "$")]
        return found


# DEF placement

class Placement:
    def __init__(self, path):
        self.path = path
        self.components = {}  # name -> (cell, x_um, y_um, orientation)
        self.pins = {}        # port bit -> (x_um, y_um)
        self.die = None
        text = read_text(path)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
        die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if not units or not die:
            raise InputError(f"{path}: no UNITS or DIEAREA")
        scale = float(units.group(1))
        self.die = tuple(int(value) / scale for value in die.groups())
        self._read_components(text, scale)
        self._read_pins(text, scale)
        self.rows = []        # (x_start, y, x_end) of each row, um
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
                                 text, re.M):
            x, y, count, step = (int(value) for value in match.groups())
            self.rows.append((x / scale, y / scale, (x + count * step) / scale))
        if not self.rows:
            raise InputError(f"{path}: no ROW statements")

    def _section(self, text, name):
        start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
        end = re.search(rf"^END {name}\b", text, re.M)
        if not start or not end:
            raise InputError(f"{self.path}: no {name} section")
        return text[start.end():end.start()]

    def _read_components(self, text, scale):
        pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
        section = self._section(text, "COMPONENTS")
        for match in pattern.finditer(section):
            name, cell, x, y, orientation = match.groups()
            self.components[plain_name(name)] = (cell, int(x) / scale, int(y) / scale, orientation)
        declared = int(re.search(r"^COMPONENTS\s+(\d+)", text, re.M).group(1))
        if len(self.components) != declared:
            raise InputError(f"{self.path}: {len(self.components)} placed components read of {declared}")

    def _read_pins(self, text, scale):
        for block in self._section(text, "PINS").split(";\n"):
            name = re.search(r"-\s+(\S+)\s+\+\s+NET", block)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
            if name and place:
                self.pins[plain_name(name.group(1))] = (int(place.group(1)) / scale, int(place.group(2)) / scale)


# LEF pins

class CellShapes:
    """Size and pin centres of each cell, in um from its origin"""

    def __init__(self, paths):
        self.sizes = {}
        self.pin_centres = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        text = read_text(path)
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = macro.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            self.sizes[name] = (float(size.group(1)), float(size.group(2)))
            centres = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                rects = [tuple(map(float, rect)) for rect in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                if rects:
                    left = min(rect[0] for rect in rects)
                    bottom = min(rect[1] for rect in rects)
                    right = max(rect[2] for rect in rects)
                    top = max(rect[3] for rect in rects)
                    centres[pin.group(1)] = ((left + right) / 2, (bottom + top) / 2)
            self.pin_centres[name] = centres

    def pin_position(self, cell, pin, x, y, orientation):
        """A pin's centre on the die for a cell placed at x, y in a DEF orientation"""
        if cell not in self.sizes:
            raise InputError(f"no LEF view of cell {cell}")
        base = re.sub(r"\[\d+\]$", "", pin)
        centres = self.pin_centres[cell]
        if pin in centres:
            px, py = centres[pin]
        elif base in centres:
            px, py = centres[base]
        else:
            raise InputError(f"cell {cell} has no pin {pin} in its LEF view")
        width, height = self.sizes[cell]
        placed = {
            "N": (px, py), "S": (width - px, height - py),
            "FN": (width - px, py), "FS": (px, height - py),
            "W": (height - py, px), "E": (py, width - px),
            "FW": (py, px), "FE": (height - py, width - px),
        }
        if orientation not in placed:
            raise InputError(f"unknown orientation {orientation}")
        dx, dy = placed[orientation]
        return (x + dx, y + dy)


# Liberty

class Liberty:
    """Cells of the slow corner, each parsed when first asked for"""

    def __init__(self, paths):
        self.blocks = {}
        self.parsed = {}
        self.default_max_transition = {}
        for path in paths:
            text = read_text(path)
            default = re.search(r"default_max_transition\s*:\s*([\d.]+)", text)
            heads = list(re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text))
            for index, head in enumerate(heads):
                end = heads[index + 1].start() if index + 1 < len(heads) else len(text)
                name = head.group(1)
                if name not in self.blocks:
                    self.blocks[name] = text[head.end():end]
                    if default:
                        self.default_max_transition[name] = float(default.group(1))

    def has(self, cell):
        return cell in self.blocks

    def cell(self, name):
        if name not in self.parsed:
            if name not in self.blocks:
                raise InputError(f"no Liberty view of cell {name}")
            self.parsed[name] = LibertyCell(name, self.blocks[name], self.default_max_transition.get(name))
        return self.parsed[name]


class LibertyCell:
    def __init__(self, name, text, default_max_transition):
        self.name = name
        self.pins = {}
        self.sequential = bool(re.search(r"\n\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(", text))
        self.latch = bool(re.search(r"\n\s*latch\s*\(", text))
        self.ff = None
        groups = parse_groups(text)
        for kind, args, body in groups:
            if kind == "ff":
                self.ff = {"variables": tuple(args)}
                self.ff.update({name: value for name, _, value in body if isinstance(value, str)})
            elif kind == "pin":
                self.pins[args[0]] = self._pin(body, default_max_transition)
            elif kind == "bus" or kind == "bundle":
                for sub_kind, sub_args, sub_body in body:
                    if sub_kind == "pin":
                        self.pins[sub_args[0]] = self._pin(sub_body, default_max_transition)

    def _pin(self, body, default_max_transition):
        pin = {"direction": None, "function": None, "capacitance": 0.0,
               "max_transition": default_max_transition, "max_capacitance": None, "timing": []}
        for kind, args, value in body:
            if kind == "direction":
                pin["direction"] = value
            elif kind == "function":
                pin["function"] = value
            elif kind == "capacitance":
                pin["capacitance"] = float(value)
            elif kind == "max_transition":
                pin["max_transition"] = float(value)
            elif kind == "max_capacitance":
                pin["max_capacitance"] = float(value)
            elif kind == "timing":
                arc = {"related_pin": None, "type": "combinational", "tables": {}}
                for item_kind, item_args, item_value in value:
                    if item_kind == "related_pin":
                        arc["related_pin"] = item_value
                    elif item_kind == "timing_type":
                        arc["type"] = item_value
                    elif item_kind in ("rise_transition", "fall_transition", "cell_rise", "cell_fall",
                                       "rise_constraint", "fall_constraint"):
                        arc["tables"][item_kind] = table(item_value)
                pin["timing"].append(arc)
        return pin

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin["direction"] == "input"]

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin["direction"] == "output"]

    def _worst(self, pin, kinds, first, second, related=None, types=None):
        worst = None
        for arc in self.pins[pin]["timing"]:
            if related is not None and arc["related_pin"] != related:
                continue
            if types is not None and arc["type"] not in types:
                continue
            for kind in kinds:
                if kind in arc["tables"]:
                    value = interpolate(arc["tables"][kind], first, second)
                    worst = value if worst is None else max(worst, value)
        return worst

    def output_slew(self, pin, input_slew, load, related=None):
        """Worst rise or fall transition of an output at an input slew and load, from the tables"""
        worst = self._worst(pin, ("rise_transition", "fall_transition"), input_slew, load, related)
        if worst is None:
            raise InputError(f"{self.name}/{pin} has no transition table" + (f" from {related}" if related else ""))
        return worst

    def delay(self, related, pin, input_slew, load):
        """Worst rise or fall delay from an input or clock pin to an output"""
        worst = self._worst(pin, ("cell_rise", "cell_fall"), input_slew, load, related)
        if worst is None:
            raise InputError(f"{self.name} has no delay table from {related} to {pin}")
        return worst

    def setup(self, pin, clock_pin, data_slew, clock_slew):
        """Worst setup time of a data pin against the rising clock"""
        worst = self._worst(pin, ("rise_constraint", "fall_constraint"), data_slew, clock_slew, clock_pin,
                            ("setup_rising",))
        if worst is None:
            raise InputError(f"{self.name}/{pin} has no setup table against {clock_pin}")
        return worst


def parse_groups(text):
    """Liberty groups and attributes as (name, arguments, body or value)"""
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', text, re.S)
    position = 0

    def group_body():
        nonlocal position
        items = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return items
            name = token
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                position += 1
                value = tokens[position].strip('"')
                position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                items.append((name, [], value))
            elif position < len(tokens) and tokens[position] == "(":
                position += 1
                args = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    items.append((name, args, group_body()))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    items.append((name, args, None))
            else:
                if token == ";":
                    continue
        return items

    return group_body()


def table(items):
    values = {}
    for kind, args, _ in items:
        if kind in ("index_1", "index_2", "values"):
            numbers = [float(number) for arg in args for number in arg.replace("\\", " ").split(",") if number.strip()]
            values[kind] = numbers
    slews = values["index_1"]
    loads = values.get("index_2", [0.0])
    rows = [values["values"][row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]
    return (slews, loads, rows)


def interpolate(lookup, slew, load):
    slews, loads, rows = lookup

    def bracket(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        index = 0
        while index < len(axis) - 2 and value > axis[index + 1]:
            index += 1
        return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])

    row_low, row_high, row_weight = bracket(slews, slew)
    column_low, column_high, column_weight = bracket(loads, load)

    def along_load(row):
        return rows[row][column_low] + (rows[row][column_high] - rows[row][column_low]) * column_weight

    low = along_load(row_low)
    high = along_load(row_high)
    return low + (high - low) * row_weight


def slow_corner_libraries(lib_dir):
    """The slow-corner files that the flow reads, the older release where a group has two"""
    paths = []
    for vt in ("LVT", "SLVT", "RVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*")))
            if not found:
                raise InputError(f"no {group} {vt} slow-corner Liberty in {lib_dir}")
            paths.append(found[0])
    return paths


# wire RC

def signal_wire_rc(set_rc_path):
    """Resistance (kohm/um) and capacitance (fF/um) of the platform's signal wire estimate"""
    text = read_text(set_rc_path)
    match = re.search(r"set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text)
    if not match:
        raise InputError(f"{set_rc_path}: no set_wire_rc -signal line")
    return float(match.group(1)), float(match.group(2))


def layer_rc(set_rc_path):
    text = read_text(set_rc_path)
    layers = {}
    for match in re.finditer(r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text):
        layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return layers


def sdc_max_transition(paths):
    """The tightest set_max_transition in the constraint files, or None where they set none"""
    found = []
    for path in paths:
        for line in read_text(path).splitlines():
            line = line.split("#", 1)[0]
            match = re.match(r"\s*set_max_transition\s+(?:-\S+\s+)*([\d.]+)", line)
            if match:
                found.append(float(match.group(1)))
    return min(found) if found else None


# timing of the layout

class SetupTiming:
    """Setup slack, late arrival, slew and data clocks at each pin, with the clocks and bounds that
    the timing run read"""

    def __init__(self, table_path, sdc_path):
        self.path = table_path
        self.pins = {}
        lines = [line for line in read_text(table_path).splitlines() if not line.startswith("#")]
        if not lines or lines[0].split("\t") != ["pin", "slack", "arrival", "slew", "clocks"]:
            raise InputError(f"{table_path}: the header is not 'pin slack arrival slew clocks'")
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != 5:
                raise InputError(f"{table_path}: line {number} has {len(fields)} fields, not 5")
            try:
                slack, arrival, slew = (None if value == "-" else float(value) for value in fields[1:4])
            except ValueError:
                raise InputError(f"{table_path}: cannot read line {number}") from None
            clocks = frozenset() if fields[4] == "-" else frozenset(fields[4].split(","))
            self.pins[fields[0]] = (slack, arrival, slew, clocks)
        if not self.pins:
            raise InputError(f"{table_path}: no pins")
        self._read_constraints(sdc_path)

    def _read_constraints(self, path):
        text = re.sub(r"\\\n\s*", " ", read_text(path))
        self.periods, self.sources, self.uncertainty, self.bounds = {}, {}, {}, {}
        self.late_derate = 1.0
        for line in text.splitlines():
            clock = re.match(r"create_clock -name (\S+) -period ([\d.]+).*\[get_ports \{(\S+)\}\]", line)
            if clock:
                self.periods[clock.group(1)] = float(clock.group(2))
                self.sources[clock.group(3)] = clock.group(1)
            uncertainty = re.match(r"set_clock_uncertainty -setup ([\d.]+) (\S+)$", line)
            if uncertainty:
                self.uncertainty[uncertainty.group(2)] = float(uncertainty.group(1))
            bound = re.match(r"set_max_delay -ignore_clock_latency -from \[get_clocks \{(\S+)\}\] "
                             r"-to \[get_clocks \{(\S+)\}\] ([\d.]+)$", line)
            if bound:
                self.bounds[(bound.group(1), bound.group(2))] = float(bound.group(3))
            derate = re.match(r"set_timing_derate -late ([\d.]+)$", line)
            if derate:
                self.late_derate = float(derate.group(1))
        if not self.periods:
            raise InputError(f"{path}: no clock")

    def pin(self, name):
        if name not in self.pins:
            raise InputError(f"{name} is not in the timing table {self.path}")
        return self.pins[name]
