#!/usr/bin/env python3
"""LEF abstract of the block against the final DEF, the technology LEF and the kit's tracks."""

import argparse
import re
import sys

CHECK = "abstract_check"
ORIENTS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]


class ParseError(Exception):
    pass


# LEF reading

def lef_tokens(text):
    tokens = []
    for line in text.splitlines():
        for match in re.finditer(r'"[^"]*"|\S+', line):
            token = match.group(0)
            if token.startswith("#"):
                break
            tokens.append(token)
    return tokens


class Tokens:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def done(self):
        return self.position >= len(self.tokens)

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def next(self):
        if self.done():
            raise ParseError(f"{self.source}: unexpected end")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def skip_block(self, name):
        while not self.done():
            if self.next() == "END" and self.peek() == name:
                self.next()
                return
        raise ParseError(f"{self.source}: no END {name}")


def to_dbu(value, dbu, where):
    scaled = float(value) * dbu
    rounded = round(scaled)
    if abs(scaled - rounded) > 1e-6:
        raise ParseError(f"{where}: {value} is off the database grid")
    return rounded


def read_tech(path):
    with open(path) as handle:
        stream = Tokens(lef_tokens(handle.read()), path)
    tech = {"dbu": None, "min_spacing_obs": True, "layers": {}, "order": [], "vias": {}}
    while not stream.done():
        token = stream.next()
        if token == "UNITS":
            while stream.peek() != "END":
                words = stream.statement()
                if words[:2] == ["DATABASE", "MICRONS"]:
                    tech["dbu"] = int(words[2])
            stream.next()
            stream.next()
        elif token == "USEMINSPACING":
            words = stream.statement()
            if words[0] == "OBS":
                tech["min_spacing_obs"] = words[1] == "ON"
        elif token == "LAYER":
            name = stream.next()
            layer = {"type": None, "width": None, "spacing": [], "table": None}
            while not (stream.peek() == "END" and stream.peek(1) == name):
                words = stream.statement()
                if words[0] == "TYPE":
                    layer["type"] = words[1]
                elif words[0] == "WIDTH":
                    layer["width"] = float(words[1])
                elif words[0] == "SPACING" and len(words) == 2:
                    layer["spacing"].append(float(words[1]))
                elif words[0] == "SPACINGTABLE" and words[1] == "PARALLELRUNLENGTH":
                    first_width = words.index("WIDTH")
                    lengths = [float(word) for word in words[2:first_width]]
                    rows = []
                    rest = words[first_width:]
                    step = len(lengths) + 2
                    for start in range(0, len(rest), step):
                        row = rest[start:start + step]
                        if row[0] != "WIDTH" or len(row) != step:
                            raise ParseError(f"{path}: spacing table of {name}")
                        rows.append((float(row[1]), [float(word) for word in row[2:]]))
                    layer["table"] = (lengths, rows)
            stream.next()
            stream.next()
            tech["layers"][name] = layer
            tech["order"].append(name)
        elif token == "VIA":
            name = stream.next()
            if stream.peek() == "DEFAULT" or stream.peek() == "Default":
                stream.next()
            shapes = []
            layer = None
            while not (stream.peek() == "END" and stream.peek(1) == name):
                words = stream.statement()
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    shapes.append((layer, [float(word) for word in words[1:5]]))
            stream.next()
            stream.next()
            tech["vias"][name] = shapes
        elif token in ("PROPERTYDEFINITIONS",):
            stream.skip_block(token)
        elif token in ("VIARULE", "SITE", "NONDEFAULTRULE", "MACRO"):
            stream.skip_block(stream.next())
        elif token == "END":
            stream.next()
        else:
            stream.position -= 1
            stream.statement()
    if tech["dbu"] is None:
        raise ParseError(f"{path}: no database units")
    dbu = tech["dbu"]
    for name, shapes in list(tech["vias"].items()):
        tech["vias"][name] = [(layer, tuple(to_dbu(v, dbu, name) for v in box)) for layer, box in shapes]
    return tech


def read_macro(path, name, dbu):
    with open(path) as handle:
        stream = Tokens(lef_tokens(handle.read()), path)
    macro = None
    file_dbu = None
    while not stream.done():
        token = stream.next()
        if token == "UNITS":
            while stream.peek() != "END":
                words = stream.statement()
                if words[:2] == ["DATABASE", "MICRONS"]:
                    file_dbu = int(words[2])
            stream.next()
            stream.next()
        elif token == "MACRO":
            macro_name = stream.next()
            if macro_name != name or macro is not None:
                raise ParseError(f"{path}: unexpected macro {macro_name}")
            macro = {"statements": {}, "pins": {}, "obs": {}, "order": []}
            while not (stream.peek() == "END" and stream.peek(1) == name):
                if stream.peek() == "PIN":
                    stream.next()
                    pin_name = stream.next()
                    pin = {"direction": None, "use": None, "shapes": [], "ports": 0}
                    while not (stream.peek() == "END" and stream.peek(1) == pin_name):
                        if stream.peek() == "PORT":
                            stream.next()
                            pin["ports"] += 1
                            layer = None
                            while stream.peek() != "END":
                                words = stream.statement()
                                if words[0] == "LAYER":
                                    layer = words[1]
                                    if len(words) > 2:
                                        raise ParseError(f"{path}: pin {pin_name} layer options {words}")
                                elif words[0] == "RECT" and layer and len(words) == 5:
                                    pin["shapes"].append((layer, tuple(to_dbu(v, dbu, pin_name) for v in words[1:])))
                                else:
                                    raise ParseError(f"{path}: pin {pin_name}: cannot read {' '.join(words)}")
                            stream.next()
                        else:
                            words = stream.statement()
                            if words[0] == "DIRECTION":
                                pin["direction"] = " ".join(words[1:])
                            elif words[0] == "USE":
                                pin["use"] = words[1]
                            else:
                                pin.setdefault("other", []).append(" ".join(words))
                    stream.next()
                    stream.next()
                    if pin_name in macro["pins"]:
                        raise ParseError(f"{path}: pin {pin_name} twice")
                    macro["pins"][pin_name] = pin
                    macro["order"].append(pin_name)
                elif stream.peek() == "OBS":
                    stream.next()
                    layer = None
                    while stream.peek() != "END":
                        words = stream.statement()
                        if words[0] == "LAYER":
                            layer = words[1]
                            if len(words) > 2:
                                macro.setdefault("obs_options", []).append(" ".join(words))
                            macro["obs"].setdefault(layer, [])
                        elif words[0] == "RECT" and layer and len(words) == 5:
                            macro["obs"][layer].append(tuple(to_dbu(v, dbu, "OBS " + layer) for v in words[1:]))
                        else:
                            raise ParseError(f"{path}: OBS: cannot read {' '.join(words)}")
                    stream.next()
                else:
                    words = stream.statement()
                    macro["statements"][words[0]] = words[1:]
            stream.next()
            stream.next()
        elif token == "END":
            if stream.peek() == "LIBRARY":
                stream.next()
        else:
            stream.position -= 1
            stream.statement()
    if macro is None:
        raise ParseError(f"{path}: no macro {name}")
    if file_dbu is not None and dbu % file_dbu:
        raise ParseError(f"{path}: database units {file_dbu} against the technology's {dbu}")
    return macro


def read_tracks(path, layer, dbu):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["make_tracks", layer]:
                options = dict(zip(words[2::2], words[3::2]))
                return to_dbu(options["-x_offset"], dbu, path), to_dbu(options["-x_pitch"], dbu, path)
    raise ParseError(f"{path}: no tracks for {layer}")


# DEF reading

def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        raise ParseError(f"DEF: no {name} section")
    return int(match.group(1)), match.group(2)


def points(words, start):
    """Reads ( x y [ext] ) at words[start]; returns the point and the next index."""
    if words[start] != "(":
        raise ParseError(f"DEF: expected a point at {' '.join(words[start:start + 6])}")
    end = words.index(")", start)
    return words[start + 1:end], end + 1


def def_via(words, tech, dbu):
    """Shapes of one via of the VIAS section, by layer, relative to its origin."""
    options = {}
    shapes = []
    index = 0
    while index < len(words):
        if words[index] != "+":
            raise ParseError(f"DEF via: {' '.join(words)}")
        key = words[index + 1]
        index += 2
        if key == "RECT":
            layer = words[index]
            low, index = points(words, index + 1)
            high, index = points(words, index)
            shapes.append((layer, (int(low[0]), int(low[1]), int(high[0]), int(high[1]))))
            continue
        values = []
        while index < len(words) and words[index] != "+":
            values.append(words[index])
            index += 1
        if key == "MASK":
            continue
        if key not in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
            raise ParseError(f"DEF via: option {key}")
        options[key] = values
    if options:
        cut_x, cut_y = (int(v) for v in options["CUTSIZE"])
        space_x, space_y = (int(v) for v in options["CUTSPACING"])
        rows, columns = (int(v) for v in options.get("ROWCOL", ["1", "1"]))
        bottom_x, bottom_y, top_x, top_y = (int(v) for v in options["ENCLOSURE"])
        origin_x, origin_y = (int(v) for v in options.get("ORIGIN", ["0", "0"]))
        offsets = [int(v) for v in options.get("OFFSET", ["0", "0", "0", "0"])]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        bottom, cut, top = options["LAYERS"]
        for layer, enclose_x, enclose_y, shift_x, shift_y in (
                (bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                (top, top_x, top_y, offsets[2], offsets[3])):
            half_x = width // 2 + enclose_x
            half_y = height // 2 + enclose_y
            x = origin_x + shift_x
            y = origin_y + shift_y
            shapes.append((layer, (x - half_x, y - half_y, x + half_x, y + half_y)))
    return shapes


def route_shapes(words, start, tech, vias, widths, special):
    """Shapes of one routed path from words[start] (the layer); returns them and the next index."""
    shapes = []
    layer = words[start]
    index = start + 1
    width = widths.get(layer, tech["layers"].get(layer, {}).get("width"))
    if special:
        width = int(words[index])
        index += 1
    elif width is not None and not isinstance(width, int):
        width = round(width * tech["dbu"])
    previous = None
    while index < len(words):
        word = words[index]
        if word in ("NEW", ";"):
            break
        if word == "+":
            if special and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            break
        if word == "TAPER":
            width = round(tech["layers"][layer]["width"] * tech["dbu"])
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            if word == "TAPERRULE":
                raise ParseError("DEF: TAPERRULE is not read")
            index += 2
        elif word == "VIRTUAL":
            point, index = points(words, index + 1)
            previous = (int(point[0]), int(point[1]))
        elif word == "(":
            point, index = points(words, index)
            x = previous[0] if point[0] == "*" else int(point[0])
            y = previous[1] if point[1] == "*" else int(point[1])
            if previous is not None and len(point) >= 2:
                half = width // 2
                extend = 0 if special else half
                if x == previous[0]:
                    shapes.append((layer, (x - half, min(y, previous[1]) - extend, x + half, max(y, previous[1]) + extend)))
                elif y == previous[1]:
                    shapes.append((layer, (min(x, previous[0]) - extend, y - half, max(x, previous[0]) + extend, y + half)))
                else:
                    raise ParseError(f"DEF: diagonal wire at {x} {y}")
            previous = (x, y)
        elif word == "RECT":
            low = [int(v) for v in words[index + 2:index + 6]]
            if words[index + 1] != "(" or words[index + 6] != ")":
                raise ParseError("DEF: RECT patch")
            shapes.append((layer, (previous[0] + low[0], previous[1] + low[1], previous[0] + low[2], previous[1] + low[3])))
            index += 7
        elif word in vias:
            index += 1
            if index < len(words) and words[index] in ORIENTS:
                if words[index] != "N":
                    raise ParseError(f"DEF: via {word} turned {words[index]}")
                index += 1
            count_x = count_y = 1
            step_x = step_y = 0
            if index < len(words) and words[index] == "DO":
                count_x, count_y = int(words[index + 1]), int(words[index + 3])
                step_x, step_y = int(words[index + 5]), int(words[index + 6])
                index += 7
            for column in range(count_x):
                for row in range(count_y):
                    x = previous[0] + column * step_x
                    y = previous[1] + row * step_y
                    for via_layer, box in vias[word]:
                        shapes.append((via_layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
            metals = [via_layer for via_layer, _ in vias[word] if via_layer in tech["layers"]
                      and tech["layers"][via_layer]["type"] == "ROUTING" and via_layer != layer]
            if len(metals) == 1 and not special:
                layer = metals[0]
                width = widths.get(layer, round(tech["layers"][layer]["width"] * tech["dbu"]))
        else:
            raise ParseError(f"DEF: cannot read '{word}' in a route near {' '.join(words[max(0, index - 8):index + 4])}")
    return shapes, index


def read_def(path, tech):
    with open(path) as handle:
        text = handle.read()
    design = {}
    header = text[:text.index("\nCOMPONENTS ")]
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", header, re.M)
    if not match:
        raise ParseError("DEF: no units")
    design["dbu"] = int(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", header, re.M)
    if not match:
        raise ParseError("DEF: no rectangular die area")
    design["die"] = tuple(int(v) for v in match.groups())
    design["tracks"] = {}
    for axis, start, count, step, layers in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER ([^;]+);", header, re.M):
        for layer in layers.split():
            design["tracks"].setdefault((axis, layer), set()).update(int(start) + k * int(step) for k in range(int(count)))

    vias = {name: shapes for name, shapes in tech["vias"].items()}
    _, via_text = section(text, "VIAS")
    for statement in via_text.split(";"):
        words = statement.split()
        if words:
            vias[words[1]] = def_via(words[2:], tech, design["dbu"])

    rules = {}
    _, rule_text = section(text, "NONDEFAULTRULES")
    for statement in rule_text.split(";"):
        words = statement.split()
        if words:
            widths = {}
            for found in re.finditer(r"\+ LAYER (\S+) WIDTH (\d+)", statement):
                widths[found.group(1)] = int(found.group(2))
            rules[words[1]] = widths

    pins = {}
    count, pin_text = section(text, "PINS")
    for statement in pin_text.split(";"):
        words = statement.split()
        if not words:
            continue
        name = words[1]
        pin = {"net": None, "special": False, "direction": None, "use": None, "shapes": []}
        ports = [[]]
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise ParseError(f"DEF pin {name}: {' '.join(words[index:index + 4])}")
            key = words[index + 1]
            index += 2
            if key == "PORT":
                ports.append([])
                continue
            values = []
            while index < len(words) and words[index] != "+":
                values.append(words[index])
                index += 1
            if key == "NET":
                pin["net"] = values[0]
            elif key == "SPECIAL":
                pin["special"] = True
            elif key == "DIRECTION":
                pin["direction"] = values[0]
            elif key == "USE":
                pin["use"] = values[0]
            elif key in ("LAYER", "PLACED", "FIXED", "COVER"):
                ports[-1].append((key, values))
            else:
                raise ParseError(f"DEF pin {name}: option {key}")
        for port in ports:
            layers = [values for key, values in port if key == "LAYER"]
            places = [(key, values) for key, values in port if key != "LAYER"]
            if not layers:
                continue
            if len(places) != 1:
                raise ParseError(f"DEF pin {name}: a port without one placement")
            _, place = places[0]
            origin_x, origin_y = int(place[1]), int(place[2])
            turn = ORIENTS[place[4]]
            for values in layers:
                if len(values) != 9 or values[1] != "(":
                    raise ParseError(f"DEF pin {name}: layer shape {' '.join(values)}")
                corners = [turn(int(values[2]), int(values[3])), turn(int(values[6]), int(values[7]))]
                xs = [origin_x + corner[0] for corner in corners]
                ys = [origin_y + corner[1] for corner in corners]
                pin["shapes"].append((values[0], (min(xs), min(ys), max(xs), max(ys))))
        pins[name] = pin
    if len(pins) != count:
        raise ParseError(f"DEF: {len(pins)} pins read of {count}")
    design["pins"] = pins

    blockages = []
    _, blockage_text = section(text, "BLOCKAGES")
    for statement in blockage_text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[1] != "LAYER":
            continue
        layer = words[2]
        for found in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            blockages.append((layer, tuple(int(v) for v in found.groups())))
        if "POLYGON" in words:
            raise ParseError("DEF: blockage polygon")
    design["blockages"] = blockages

    shapes = {}
    supply = {}
    count, special_text = section(text, "SPECIALNETS")
    read = 0
    for statement in special_text.split(";"):
        words = statement.split()
        if not words:
            continue
        read += 1
        name = words[1]
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
                start = index + 1 if word != "SHIELD" else index + 2
                found, index = route_shapes(words, start, tech, vias, {}, True)
                for layer, box in found:
                    shapes.setdefault(layer, []).append(box)
                    supply.setdefault((name, layer), []).append(box)
            elif word == "+" and words[index + 1] in ("RECT", "POLYGON"):
                raise ParseError(f"DEF special net {name}: {words[index + 1]} is not read")
            else:
                index += 1
    if read != count:
        raise ParseError(f"DEF: {read} special nets read of {count}")
    design["supply"] = supply

    count, net_text = section(text, "NETS")
    read = 0
    for statement in net_text.split(";"):
        words = statement.split()
        if not words:
            continue
        read += 1
        widths = {}
        if "NONDEFAULTRULE" in words:
            rule = words[words.index("NONDEFAULTRULE") + 1]
            if rule not in rules:
                raise ParseError(f"DEF net {words[1]}: unknown rule {rule}")
            widths = rules[rule]
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and words[index - 1] == "+" or word == "NEW":
                found, index = route_shapes(words, index + 1, tech, vias, widths, False)
                for layer, box in found:
                    shapes.setdefault(layer, []).append(box)
            else:
                index += 1
    if read != count:
        raise ParseError(f"DEF: {read} nets read of {count}")
    for pin in pins.values():
        for layer, box in pin["shapes"]:
            shapes.setdefault(layer, []).append(box)
    design["shapes"] = shapes
    return design


# spacing rules

def spacing(tech, layer, width, length):
    rules = tech["layers"][layer]
    if rules["table"]:
        lengths, rows = rules["table"]
        value = None
        for row_width, values in rows:
            if width > row_width * tech["dbu"] or value is None:
                column = 0
                for position, run in enumerate(lengths):
                    if length > run * tech["dbu"]:
                        column = position
                value = values[column]
        return round(value * tech["dbu"])
    return round(max(rules["spacing"]) * tech["dbu"])


def obstruction_spacing(tech, layer, box):
    """Spacing that a wire of minimum width keeps to an obstruction beside it over its whole height."""
    if tech["min_spacing_obs"]:
        return spacing(tech, layer, 0, 0)
    width = min(box[2] - box[0], box[3] - box[1])
    return spacing(tech, layer, width, box[3] - box[1])


# checks

class Report:
    def __init__(self):
        self.failures = 0
        self.lines = 0

    def item(self, name, passed, detail):
        self.lines += 1
        if not passed:
            self.failures += 1
        print(f"{CHECK}: {name:<16} {detail}  {'PASS' if passed else 'FAIL'}", flush=True)


def microns(value, dbu):
    return f"{value / dbu:.3f}"


def box_text(box, dbu):
    return "(" + " ".join(microns(v, dbu) for v in box) + ")"


def inside(box, frame):
    return frame[0] <= box[0] and frame[1] <= box[1] and box[2] <= frame[2] and box[3] <= frame[3]


def spans_overlap(a, b):
    return a[0] < b[1] and b[0] < a[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--macro", default="unst_bpu")
    parser.add_argument("--abstract-log", required=True)
    parser.add_argument("--facts", required=True)
    parser.add_argument("--pins", required=True)
    arguments = parser.parse_args()
    report = Report()

    try:
        tech = read_tech(arguments.tech)
        dbu = tech["dbu"]
        macro = read_macro(arguments.lef, arguments.macro, dbu)
        design = read_def(arguments.def_file, tech)
        track_offset, track_pitch = read_tracks(arguments.tracks, "M7", dbu)
        with open(arguments.abstract_log) as handle:
            logged = re.findall(r"^abstract: M7 open in (\d+) bands, (\d+) of (\d+) tracks free end to end$", handle.read(), re.M)
        if not logged:
            raise ParseError(f"{arguments.abstract_log}: no line of the M7 bands")
    except (OSError, ParseError, ValueError, KeyError, IndexError) as error:
        print(f"{CHECK}: inputs           cannot read: {error}  FAIL")
        print(f"{CHECK}: FAIL, the inputs could not be read")
        return 1
    if design["dbu"] != dbu:
        report.item("units", False, f"DEF {design['dbu']} per micron, technology {dbu}")

    # outline
    die = design["die"]
    size = macro["statements"].get("SIZE", [])
    width = to_dbu(size[0], dbu, "SIZE") if len(size) == 3 else None
    height = to_dbu(size[2], dbu, "SIZE") if len(size) == 3 else None
    origin = macro["statements"].get("ORIGIN", ["0", "0"])
    foreign = macro["statements"].get("FOREIGN", [])
    outline_ok = (width == die[2] - die[0] and height == die[3] - die[1]
                  and [to_dbu(v, dbu, "ORIGIN") for v in origin] == [-die[0], -die[1]]
                  and macro["statements"].get("CLASS") == ["BLOCK"] and foreign[:1] == [arguments.macro])
    report.item("outline", outline_ok,
                f"SIZE {' '.join(size)} um, CLASS {' '.join(macro['statements'].get('CLASS', []))}, "
                f"die {box_text(die, dbu)} um, symmetry {' '.join(macro['statements'].get('SYMMETRY', ['none']))}")
    if width is None:
        print(f"{CHECK}: FAIL, the abstract has no SIZE")
        return 1
    shift_x, shift_y = -die[0], -die[1]

    def local(box):
        return (box[0] + shift_x, box[1] + shift_y, box[2] + shift_x, box[3] + shift_y)

    # signal pins
    def_signal = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    lef_signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    problems = []
    for name in sorted(set(def_signal) - set(lef_signal)):
        problems.append(f"{name} missing from the LEF")
    for name in sorted(set(lef_signal) - set(def_signal)):
        problems.append(f"{name} not in the DEF")
    layers_used = {}
    for name in sorted(set(def_signal) & set(lef_signal)):
        expected = def_signal[name]
        found = lef_signal[name]
        if found["direction"] != expected["direction"]:
            problems.append(f"{name} is {found['direction']} in the LEF, {expected['direction']} in the DEF")
        if found["use"] != (expected["use"] or "SIGNAL"):
            problems.append(f"{name} USE {found['use']}, {expected['use']} in the DEF")
        want = sorted((layer, local(box)) for layer, box in expected["shapes"])
        have = sorted(found["shapes"])
        if want != have:
            problems.append(f"{name} {' '.join(layer + box_text(box, dbu) for layer, box in have)} in the LEF, "
                            f"{' '.join(layer + box_text(box, dbu) for layer, box in want)} in the DEF")
        for layer, box in have:
            layers_used[layer] = layers_used.get(layer, 0) + 1
            on_edge = box[0] == 0 or box[1] == 0 or box[2] == width or box[3] == height
            if not on_edge:
                problems.append(f"{name} lies off the block's edge")
    directions = {}
    for pin in lef_signal.values():
        directions[pin["direction"]] = directions.get(pin["direction"], 0) + 1
    report.item("signal pins", not problems and bool(def_signal),
                "; ".join(problems[:4]) + (f" and {len(problems) - 4} more" if len(problems) > 4 else "") if problems else
                f"{len(lef_signal)} of {len(def_signal)}, " +
                ", ".join(f"{count} {direction.lower()}" for direction, count in sorted(directions.items())) +
                ", on " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers_used.items())) +
                ", each name, direction and rectangle as in the DEF")

    # supply pins
    routing = [name for name in tech["order"] if tech["layers"][name]["type"] == "ROUTING"]
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(name)
        expected = design["pins"].get(name)
        if pin is None or expected is None:
            report.item(f"{name} pin", False, f"missing from the {'LEF' if pin is None else 'DEF'}")
            continue
        problems = []
        if pin["use"] != use or pin["direction"] != expected["direction"]:
            problems.append(f"USE {pin['use']} DIRECTION {pin['direction']}")
        have = sorted(pin["shapes"])
        want = sorted((layer, local(box)) for layer, box in expected["shapes"])
        if have != want:
            problems.append("shapes differ from the DEF's pin")
        pin_layers = sorted({layer for layer, _ in have})
        net_shapes = {(layer, local(box)) for layer in pin_layers for box in design["supply"].get((name, layer), [])}
        if not set(have) <= net_shapes:
            problems.append(f"shapes that are no strap of the special net on {'/'.join(pin_layers)}")
        outside = [box for layer, box in net_shapes
                   if not any(layer == pin_layer and inside(box, pin_box) for pin_layer, pin_box in have)]
        if outside:
            problems.append(f"{len(outside)} shapes of the special net on {'/'.join(pin_layers)} outside the pin, "
                            f"such as {box_text(outside[0], dbu)}")
        carried = sorted({layer for (net, layer) in design["supply"] if net == name and layer in routing},
                         key=lambda layer: tech["order"].index(layer))
        report.item(f"{name} pin", not problems,
                    "; ".join(problems) if problems else
                    f"USE {use}, {len(have)} straps on {'/'.join(pin_layers)} as the DEF's pin, holding all {len(net_shapes)} of the net's shapes there; "
                    f"the net's shapes on {' '.join(layer for layer in carried if layer not in pin_layers)} lie under the OBS")

    # obstructions below M7 and above it
    die_box = (0, 0, width, height)
    used = sorted({layer for layer, boxes in design["shapes"].items() if boxes and layer in routing}, key=routing.index)
    problems = []
    for layer in used:
        if layer == "M7":
            continue
        if macro["obs"].get(layer) != [die_box]:
            problems.append(f"{layer} {' '.join(box_text(box, dbu) for box in macro['obs'].get(layer, [])) or 'not blocked'}")
    other = sorted(set(macro["obs"]) - set(routing))
    report.item("obstructions", not problems,
                "; ".join(problems) if problems else
                f"{' '.join(layer for layer in used if layer != 'M7')} each one rectangle over the die; "
                f"also {' '.join(other) or 'no other layers'}" +
                (f"; options {'; '.join(macro.get('obs_options', []))}" if macro.get("obs_options") else ""))

    # M7 bands of the layout
    m7 = tech["layers"]["M7"]
    half = round(m7["width"] * dbu) // 2
    min_spacing = spacing(tech, "M7", 0, 0)
    bands = sorted(local(box) for layer, box in design["blockages"] if layer == "M7")
    metal = [local(box) for box in design["shapes"].get("M7", [])]
    def_tracks = sorted(x + shift_x for x in design["tracks"].get(("X", "M7"), []) if die[0] <= x <= die[2])
    layout_free = 0
    for x in def_tracks:
        wire = (x - half, x + half)
        in_band = any(band[0] <= wire[0] and wire[1] <= band[2] and band[1] <= 0 and band[3] >= height for band in bands)
        if not in_band:
            continue
        clear = True
        for box in metal:
            keep = spacing(tech, "M7", min(box[2] - box[0], box[3] - box[1]), box[3] - box[1])
            if box[0] < wire[1] + keep and box[2] > wire[0] - keep:
                clear = False
                break
        layout_free += clear

    # open bands of the abstract
    obs = sorted(macro["obs"].get("M7", []))
    problems = []
    gaps = []
    edge = 0
    for box in obs:
        if box[1] != 0 or box[3] != height:
            problems.append(f"M7 OBS {box_text(box, dbu)} does not run the die's height")
        if box[0] > edge:
            gaps.append((edge, box[0]))
        elif box[0] < edge:
            problems.append(f"M7 OBS {box_text(box, dbu)} overlaps the one before")
        edge = max(edge, box[2])
    if edge < width:
        gaps.append((edge, width))
    widening = []
    for band in bands:
        holding = [gap for gap in gaps if gap[0] <= band[0] and band[2] <= gap[1]]
        if len(holding) != 1:
            problems.append(f"band {microns(band[0], dbu)} to {microns(band[2], dbu)} um is not open")
            continue
        widening.extend((band[0] - holding[0][0], holding[0][1] - band[2]))
    if len(gaps) != len(bands):
        problems.append(f"{len(gaps)} open bands for {len(bands)} bands of the layout")
    intruders = []
    for gap in gaps:
        for box in metal:
            if spans_overlap((box[0], box[2]), gap):
                intruders.append(f"{box_text(box, dbu)} in the open band from {microns(gap[0], dbu)} um")
    nearest = None
    for band in bands:
        for box in metal:
            distance = max(band[0] - box[2], box[0] - band[2])
            if distance >= 0 and (nearest is None or distance < nearest):
                nearest = distance

    # free tracks of the kit's grid in the open bands
    kit_tracks = [x for x in range(track_offset, width + 1, track_pitch)]
    lef_free = 0
    keeps = set()
    for x in kit_tracks:
        wire = (x - half, x + half)
        clear = True
        for box in obs:
            keep = obstruction_spacing(tech, "M7", box)
            keeps.add(keep)
            if box[0] < wire[1] + keep and box[2] > wire[0] - keep:
                clear = False
                break
        lef_free += clear
    logged_bands, logged_free, logged_total = (int(v) for v in logged[-1])

    report.item("M7 open bands", not problems and not intruders,
                "; ".join(problems + intruders[:3]) if problems or intruders else
                f"{len(gaps)} for {len(bands)} bands of the layout, each widened by "
                f"{'/'.join(microns(v, dbu) for v in sorted(set(widening)))} um a side; "
                f"no block metal in them, the nearest {microns(nearest, dbu)} um outside a band")
    report.item("M7 free tracks", lef_free == layout_free == logged_free and len(kit_tracks) == len(def_tracks) == logged_total,
                f"LEF {lef_free} of {len(kit_tracks)} (kit grid {microns(track_offset, dbu)} + k x {microns(track_pitch, dbu)} um, "
                f"{'/'.join(microns(v, dbu) for v in sorted(keeps))} um from the OBS, USEMINSPACING OBS {'ON' if tech['min_spacing_obs'] else 'OFF'}); "
                f"layout {layout_free} of {len(def_tracks)}; abstract log {logged_free} of {logged_total}")

    with open(arguments.facts, "w") as handle:
        handle.write(f"width {width}\nheight {height}\nsignal_pins {len(lef_signal)}\nbands {len(bands)}\n"
                     f"free_tracks {layout_free}\ntracks {len(def_tracks)}\nobs_spacing {max(keeps)}\n"
                     f"min_spacing {min_spacing}\n")
    with open(arguments.pins, "w") as handle:
        for name, pin in sorted(def_signal.items()):
            handle.write(" ".join([name] + [f"{layer} {' '.join(str(v) for v in local(box))}" for layer, box in pin["shapes"]]) + "\n")
    print(f"{CHECK}: compared {report.lines} items against {arguments.def_file}, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
