#!/usr/bin/env python3
"""Outline of a layout as a table: die, core, pins, M7 bands, supply mesh and bump feeds.

A release's table is written from its LEF abstract, its final DEF and its bump feed points, and
each source is checked against the others on the way, so a table is only written when they agree.
A level without an abstract gives its final DEF and bump feed points alone, and its pins and M7
bands are then the DEF's.
Usage: outline_reference.py --lef ABSTRACT.lef --release NAME --def FINAL.def --bumps BUMPS.toml
       --tech-lef TECH.lef --out TABLE.tsv
       outline_reference.py --level NAME --def FINAL.def --bumps BUMPS.toml --tech-lef TECH.lef
       --out TABLE.tsv
"""

import argparse
import math
import re
import sys
from collections import defaultdict

EDGES = ("south", "east", "north", "west")
MESH_LAYERS = {"M8": "horizontal", "M9": "vertical"}
ROW_HEIGHT = 270


class SourceError(Exception):
    pass


def um(value, dbu):
    return f"{value / dbu:.3f}"


def to_dbu(token, dbu, where):
    scaled = float(token) * dbu
    if abs(scaled - round(scaled)) > 1e-6:
        raise SourceError(f"{where}: {token} is off the {dbu} per um grid")
    return round(scaled)


# DEF statements as lists of tokens, without their ';'. An END line is a statement of its own.
def def_statements(path):
    tokens = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not tokens and words[0] == "END":
                yield words
                continue
            for word in words:
                if word == ";":
                    yield tokens
                    tokens = []
                else:
                    tokens.append(word)
    if tokens:
        raise SourceError(f"{path} ends inside a statement: {' '.join(tokens[:8])}")


# LEF statements, one a line, without their ';'
def lef_statements(path):
    with open(path) as source:
        for line in source:
            words = line.split("#")[0].split()
            if words and words[-1] == ";":
                words.pop()
            if words:
                yield words


def corners(tokens, number_of_points, where):
    values = []
    for token in tokens:
        if token not in ("(", ")"):
            try:
                values.append(int(token))
            except ValueError:
                raise SourceError(f"{where}: '{token}' is not a coordinate") from None
    if len(values) != 2 * number_of_points:
        raise SourceError(f"{where}: {number_of_points} points expected in {' '.join(tokens)}")
    return values


# DEF: die, rows, M7 tracks, pins, M7 blockages and the supply straps on M8 and M9
def read_def(path):
    layout = {"rows": [], "pins": {}, "bands": [], "straps": defaultdict(list), "m7_tracks": None}
    section = None
    net = None
    for tokens in def_statements(path):
        head = tokens[0]
        if section is None:
            if head == "UNITS":
                layout["dbu"] = int(tokens[3])
            elif head == "DIEAREA":
                layout["die"] = tuple(corners(tokens[1:], 2, "DIEAREA"))
            elif head == "ROW":
                x, y, count, step = int(tokens[3]), int(tokens[4]), int(tokens[7]), int(tokens[11])
                layout["rows"].append((x, y, x + count * step))
            elif head == "TRACKS" and tokens[1] == "X" and tokens[-1] == "M7":
                layout["m7_tracks"] = (int(tokens[2]), int(tokens[4]), int(tokens[6]))
            elif head in ("PINS", "BLOCKAGES", "SPECIALNETS"):
                section = head
            elif head in ("COMPONENTS", "NETS", "VIAS", "FILLS", "NONDEFAULTRULES", "GROUPS",
                          "REGIONS", "SCANCHAINS", "PROPERTYDEFINITIONS"):
                section = "skip " + head
            continue
        if head == "END":
            if section.split()[-1] == tokens[1]:
                section = None
            continue
        if section == "PINS":
            read_def_pin(tokens, layout)
        elif section == "BLOCKAGES":
            if tokens[:3] == ["-", "LAYER", "M7"] and tokens[3] == "RECT":
                layout["bands"].append(tuple(corners(tokens[4:], 2, "M7 blockage")))
            elif "M7" in tokens:
                raise SourceError(f"unread M7 blockage: {' '.join(tokens)}")
        elif section == "SPECIALNETS":
            read_def_straps(tokens, layout)
    for key in ("dbu", "die"):
        if key not in layout:
            raise SourceError(f"{path} has no {key.upper()}")
    if not layout["rows"] or not layout["pins"] or not layout["bands"] or layout["m7_tracks"] is None:
        raise SourceError(f"{path} lacks rows, pins, M7 blockages or M7 tracks")
    return layout


def read_def_pin(tokens, layout):
    name = tokens[1]
    text = " ".join(tokens)
    direction = re.search(r"\+ DIRECTION (\w+)", text)
    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text)
    shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not direction or not place or not shapes or text.count("+ PORT") > 1:
        raise SourceError(f"unread DEF pin {name}")
    x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
    if orient != "N":
        raise SourceError(f"DEF pin {name} is placed {orient}, only N is read")
    layout["pins"][name] = (direction.group(1), sorted(
        (layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)) for layer, x1, y1, x2, y2 in shapes))


def read_def_straps(tokens, layout):
    if tokens[0] == "-":
        layout["net"] = tokens[1]
    text = " ".join(tokens)
    for layer, width, rest in re.findall(r"(?:ROUTED|NEW) (M8|M9) (\d+) (.*?)(?= NEW |$)", text):
        if width == "0":
            continue
        path = re.fullmatch(r"\+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", rest)
        if not path:
            raise SourceError(f"unread {layer} wire of {layout['net']}: {rest}")
        x1, y1 = int(path.group(1)), int(path.group(2))
        x2 = x1 if path.group(3) == "*" else int(path.group(3))
        y2 = y1 if path.group(4) == "*" else int(path.group(4))
        half = int(width) // 2
        if x1 == x2:
            box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        elif y1 == y2:
            box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        else:
            raise SourceError(f"diagonal {layer} wire of {layout['net']}")
        layout["straps"][(layer, layout["net"])].append(box)


# LEF abstract: size, pins and the M7 obstructions
def read_lef(path, dbu):
    abstract = {"pins": {}, "m7_obstructions": []}
    pin = None
    layer = None
    in_obs = False
    for tokens in lef_statements(path):
        head = tokens[0]
        where = f"{path}: {' '.join(tokens[:4])}"
        if head == "DATABASE" and int(tokens[2]) != dbu:
            raise SourceError(f"{path} has {tokens[2]} units per um, the DEF {dbu}")
        if head == "SIZE":
            abstract["size"] = (to_dbu(tokens[1], dbu, where), to_dbu(tokens[3], dbu, where))
        elif head == "PIN":
            pin = tokens[1]
            abstract["pins"][pin] = [None, []]
        elif head == "OBS":
            in_obs = True
        elif head == "DIRECTION" and pin:
            abstract["pins"][pin][0] = tokens[1]
        elif head == "LAYER":
            layer = tokens[1]
        elif head == "RECT":
            box = tuple(to_dbu(token, dbu, where) for token in tokens[1:5])
            if pin:
                abstract["pins"][pin][1].append((layer,) + box)
            elif in_obs and layer == "M7":
                abstract["m7_obstructions"].append(box)
        elif head == "END":
            if pin and tokens[1:] == [pin]:
                pin = None
            elif in_obs and len(tokens) == 1:
                in_obs = False
        elif head not in ("USE", "PORT", "END", "VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS",
                          "DATABASE", "MACRO", "FOREIGN", "CLASS", "SYMMETRY", "SITE", "ORIGIN"):
            raise SourceError(f"unread LEF statement: {where}")
    if "size" not in abstract or not abstract["pins"]:
        raise SourceError(f"{path} has no SIZE or no PIN")
    return abstract


# Bump feed points as sign-off reads them, with the bump array from the file's header
def read_bumps(path):
    with open(path) as source:
        text = source.read()
    header = re.search(r"^# (\d+) x (\d+) bumps at a (\d+) um pitch, .* (\d+) um pads\.$", text, re.M)
    if not header:
        raise SourceError(f"{path} has no bump array line")
    feeds = []
    net = None
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#") or line in ("[power]", "]"):
            continue
        start = re.fullmatch(r"sources\.(VDD|VSS) = \[", line)
        point = re.fullmatch(r'\["M9", (\d+\.\d{3}), (\d+\.\d{3})\],', line)
        if start:
            net = start.group(1)
        elif point and net:
            feeds.append((net, point.group(1), point.group(2)))
        else:
            raise SourceError(f"{path}: unread line '{line}'")
    columns, rows, pitch, pad = (int(value) for value in header.groups())
    return feeds, columns, rows, pitch, pad


# Bumps along one edge of a grid centred on the die: one in the middle, or the middle between two,
# whichever puts fewer pads over the die
def centred_count(length, pitch, pad):
    reach = length / 2 + pad / 2
    odd = 1 + 2 * math.floor(reach / pitch - 1e-9)
    even = 2 * (math.floor((reach - pitch / 2) / pitch - 1e-9) + 1) if reach > pitch / 2 else 0
    return even if 0 < even < odd else odd


# The bumps over the die and the feed point on each strap of a bump's net under its pad, worked
# out as the bump source script does
def bump_feeds(layout, pitch, pad):
    dbu = layout["dbu"]
    die_lx, die_ly, die_ux, die_uy = (value / dbu for value in layout["die"])
    origin_x = (die_lx + die_ux - (centred_count(die_ux - die_lx, pitch, pad) - 1) * pitch) / 2
    origin_y = (die_ly + die_uy - (centred_count(die_uy - die_ly, pitch, pad) - 1) * pitch) / 2
    first_column = math.ceil((die_lx - pad / 2 - origin_x) / pitch + 1e-9)
    last_column = math.floor((die_ux + pad / 2 - origin_x) / pitch - 1e-9)
    first_row = math.ceil((die_ly - pad / 2 - origin_y) / pitch + 1e-9)
    last_row = math.floor((die_uy + pad / 2 - origin_y) / pitch - 1e-9)
    bumps, feeds = [], []
    for column in range(first_column, last_column + 1):
        for row in range(first_row, last_row + 1):
            net = "VSS" if (column + row) % 2 else "VDD"
            x = origin_x + column * pitch
            y = origin_y + row * pitch
            pad_box = (max(die_lx, x - pad / 2), max(die_ly, y - pad / 2),
                       min(die_ux, x + pad / 2), min(die_uy, y + pad / 2))
            bumps.append((net, f"{x:.3f}", f"{y:.3f}", f"{pad:.3f}"))
            for strap in layout["straps"][("M9", net)]:
                lx, ly, ux, uy = (max(strap[0] / dbu, pad_box[0]), max(strap[1] / dbu, pad_box[1]),
                                  min(strap[2] / dbu, pad_box[2]), min(strap[3] / dbu, pad_box[3]))
                if lx < ux and ly < uy:
                    feeds.append((net, f"{(lx + ux) / 2:.3f}", f"{(ly + uy) / 2:.3f}"))
    return bumps, feeds


def edge_of(box, die):
    layer, x1, y1, x2, y2 = box
    touches = [edge for edge, hit in zip(EDGES, (y1 <= die[1], x2 >= die[2], y2 >= die[3], x1 <= die[0])) if hit]
    return touches[0] if len(touches) == 1 else None


def main():
    parser = argparse.ArgumentParser()
    for option in ("--def", "--bumps", "--tech-lef", "--out"):
        parser.add_argument(option, required=True)
    for option in ("--lef", "--release", "--level"):
        parser.add_argument(option)
    arguments = parser.parse_args()
    if bool(arguments.lef) != bool(arguments.release) or bool(arguments.release) == bool(arguments.level):
        parser.error("give --lef with --release, or --level alone")

    layout = read_def(arguments.__dict__["def"])
    dbu = layout["dbu"]
    abstract = read_lef(arguments.lef, dbu) if arguments.lef else None
    feeds, columns, rows, pitch, pad = read_bumps(arguments.bumps)
    m7_width = None
    layer = None
    for tokens in lef_statements(arguments.tech_lef):
        if tokens[0] == "LAYER" and len(tokens) == 2:
            layer = tokens[1]
        elif tokens[0] == "WIDTH" and layer == "M7" and m7_width is None:
            m7_width = to_dbu(tokens[1], dbu, "M7 width")
    if m7_width is None:
        raise SourceError(f"{arguments.tech_lef} gives no M7 width")

    # die and core
    die = layout["die"]
    if die[:2] != (0, 0):
        raise SourceError(f"the DEF's die {die} does not start at the origin")
    if abstract and die[2:] != abstract["size"]:
        raise SourceError(f"the DEF's die {die} is not the abstract's size {abstract['size']}")
    core = (min(row[0] for row in layout["rows"]), min(row[1] for row in layout["rows"]),
            max(row[2] for row in layout["rows"]), max(row[1] for row in layout["rows"]) + ROW_HEIGHT)
    if any((row[1] - core[1]) % ROW_HEIGHT for row in layout["rows"]):
        raise SourceError("the rows are not on one grid of cell rows")

    # pins, the abstract's against the DEF's
    if abstract:
        if set(abstract["pins"]) != set(layout["pins"]):
            raise SourceError(f"pins differ: {sorted(set(abstract['pins']) ^ set(layout['pins']))[:5]}")
        for name, (direction, shapes) in abstract["pins"].items():
            if (direction, sorted(shapes)) != layout["pins"][name]:
                raise SourceError(f"pin {name} differs between the abstract and the DEF")
    pins = []
    for name, (direction, shapes) in layout["pins"].items():
        for shape in shapes:
            edge = edge_of(shape, die) if direction != "INOUT" else "inside"
            if edge is None:
                raise SourceError(f"pin {name} is on no edge, or on two")
            pins.append([edge, name, direction] + list(shape))
    for edge in EDGES:
        along = 4 if edge in ("south", "north") else 5
        on_edge = sorted((pin for pin in pins if pin[0] == edge), key=lambda pin: pin[along])
        for order, pin in enumerate(on_edge, 1):
            pin.insert(1, order)
    supply = sorted((pin for pin in pins if pin[0] == "inside"), key=lambda pin: (pin[1], pin[4], pin[5]))
    for order, pin in enumerate(supply, 1):
        pin.insert(1, order)
    pins.sort(key=lambda pin: (("south", "east", "north", "west", "inside").index(pin[0]), pin[1]))

    # M7 bands, from edge to edge, each inside one opening of the abstract's M7 obstruction
    bands = sorted(layout["bands"])
    if abstract:
        obstructions = sorted(abstract["m7_obstructions"])
        openings = [(left[2], right[0]) for left, right in zip(obstructions, obstructions[1:])]
        if len(openings) != len(bands):
            raise SourceError(f"{len(bands)} M7 blockages in the DEF and {len(openings)} openings in the abstract")
    start, count, step = layout["m7_tracks"]
    tracks = [start + index * step for index in range(count)]
    band_rows = []
    for index, (x1, y1, x2, y2) in enumerate(bands, 1):
        if (y1, y2) != (die[1], die[3]) or x1 >= x2:
            raise SourceError(f"M7 band {index} does not run from edge to edge")
        if abstract and not openings[index - 1][0] <= x1 < x2 <= openings[index - 1][1]:
            raise SourceError(f"M7 band {index} is not open in the abstract from edge to edge")
        inside = sum(1 for x in tracks if x - m7_width // 2 >= x1 and x + m7_width // 2 <= x2)
        band_rows.append(["band", index, um(x1, dbu), um(x2, dbu), inside])

    # supply mesh
    mesh_rows = []
    for (layer, net), boxes in sorted(layout["straps"].items()):
        horizontal = MESH_LAYERS[layer] == "horizontal"
        centres = sorted((box[1] + box[3]) // 2 if horizontal else (box[0] + box[2]) // 2 for box in boxes)
        widths = {(box[3] - box[1]) if horizontal else (box[2] - box[0]) for box in boxes}
        spans = {(box[0], box[2]) if horizontal else (box[1], box[3]) for box in boxes}
        steps = {b - a for a, b in zip(centres, centres[1:])}
        if len(widths) != 1 or len(steps) != 1 or len(spans) != 1:
            raise SourceError(f"the {layer} straps of {net} are not one even mesh")
        span = spans.pop()
        mesh_rows.append(["mesh", layer, net, MESH_LAYERS[layer], um(widths.pop(), dbu), um(steps.pop(), dbu),
                          um(centres[0], dbu), len(centres), um(span[0], dbu), um(span[1], dbu)])
    if {row[1] for row in mesh_rows} != set(MESH_LAYERS) or len(mesh_rows) != 4:
        raise SourceError("the DEF has no VDD and VSS straps on both M8 and M9")

    # bump feed points, the file's against the DEF's straps
    bumps, worked_out = bump_feeds(layout, pitch, pad)
    if sorted(worked_out) != sorted(feeds):
        raise SourceError(f"the feed points of {arguments.bumps} are not those of the DEF's M9 straps")
    if len(bumps) != columns * rows:
        raise SourceError(f"{len(bumps)} bumps over the die, the bump file has {columns} x {rows}")

    if abstract:
        heading = [
            f"# Generated by flow/scripts/outline_reference.py from release {arguments.release}'s abstract, "
            "final DEF and bump feed points; write it with make outline_reference.",
            f"# The outline of release {arguments.release} that a drop-in must keep, in um. Pins are numbered "
            "along each edge from west to east or from south to north.",
        ]
    else:
        heading = [
            f"# Generated by flow/scripts/outline_reference.py from {arguments.level}'s final DEF and bump "
            f"feed points; write it with make outline_reference LEVEL={arguments.level}.",
            f"# The outline of {arguments.level} that its later layouts must keep, in um. Pins are numbered "
            "along each edge from west to east or from south to north.",
        ]
    lines = heading + [
        "# die\tx1\ty1\tx2\ty2",
        "\t".join(["die"] + [um(value, dbu) for value in die]),
        "# core\tx1\ty1\tx2\ty2",
        "\t".join(["core"] + [um(value, dbu) for value in core]),
        "# pin\tedge\torder\tname\tdirection\tlayer\tx1\ty1\tx2\ty2",
    ]
    for edge, order, name, direction, layer, *box in pins:
        lines.append("\t".join(["pin", edge, str(order), name, direction, layer] + [um(v, dbu) for v in box]))
    lines.append("# band\tindex\tx1\tx2\tfree tracks")
    lines += ["\t".join(str(field) for field in row) for row in band_rows]
    lines.append("# mesh\tlayer\tnet\tdirection\twidth\tpitch\tfirst centre\tstraps\tfrom\tto")
    lines += ["\t".join(str(field) for field in row) for row in mesh_rows]
    lines.append("# bump\tnet\tx\ty\tpad")
    lines += ["\t".join(("bump",) + bump) for bump in bumps]
    lines.append("# feed\tnet\tx\ty")
    lines += ["\t".join(("feed",) + feed) for feed in sorted(feeds, key=lambda f: (f[0], float(f[1]), float(f[2])))]
    with open(arguments.out, "w") as table:
        table.write("\n".join(lines) + "\n")
    print(f"outline_reference: {arguments.out}: {len(pins)} pin shapes, {len(band_rows)} M7 bands "
          f"({sum(row[4] for row in band_rows)} free tracks), {len(mesh_rows)} mesh layers, "
          f"{len(bumps)} bumps with {len(feeds)} feed points")


if __name__ == "__main__":
    try:
        main()
    except (SourceError, OSError, ValueError, IndexError) as error:
        print(f"outline_reference: {error}", file=sys.stderr)
        sys.exit(1)
