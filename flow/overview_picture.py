# Overview picture of the routed block: macros, logic, M7 bands and the M8/M9 mesh

import argparse
import glob
import hashlib
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

SWAP_ORIENTATIONS = {"E", "W", "FE", "FW"}
PHYSICAL_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SPARE_NAME = re.compile(r"^spare_([cp]\d+)_")
SEGMENT = re.compile(r"(?:ROUTED|NEW) (M8|M9) (\d+) .*?\( (\S+) (\S+) \) \( (\S+) (\S+) \)")
WIRE = re.compile(r"(?:ROUTED|NEW) (M[2-7]) \( (\S+) (\S+) (?:\S+ )?\) \( (\S+) (\S+) (?:\S+ )?\)")


def fail(message):
    print(f"overview_picture: {message}", file=sys.stderr)
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"die": None, "components": [], "bands": [], "straps": [], "wires": {}}
    section = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [int(word) for word in words if word.lstrip("-").isdigit()]
            elif words[0] in ("COMPONENTS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section in ("COMPONENTS", "BLOCKAGES"):
                statement += " " + line.strip()
                if statement.endswith(";"):
                    read_statement(design, section, statement.split())
                    statement = ""
            elif section == "SPECIALNETS":
                segment = SEGMENT.search(line)
                if segment:
                    layer, width, x1, y1, x2, y2 = segment.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    design["straps"].append((layer, int(width), int(x1), int(y1), int(x2), int(y2)))
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                wire = WIRE.search(line)
                if wire:
                    layer, x1, y1, x2, y2 = wire.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    design["wires"].setdefault(net, []).append((int(x1), int(y1), int(x2), int(y2)))
    return design


def read_statement(design, section, words):
    if section == "COMPONENTS":
        for status in ("PLACED", "FIXED"):
            if status in words:
                at = words.index(status)
                x, y, orientation = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                design["components"].append((words[1], words[2], x, y, orientation))
    elif words[1:3] == ["LAYER", "M7"] and "RECT" in words:
        at = words.index("RECT")
        design["bands"].append(tuple(int(words[at + offset]) for offset in (2, 3, 6, 7)))


def add_png_text(path, entries):
    with open(path, "rb") as png:
        data = png.read()
    header_end = 8 + 4 + 4 + 13 + 4
    chunks = b""
    for keyword, text in entries:
        body = keyword.encode("latin-1") + b"\0" + text.encode("latin-1")
        crc = zlib.crc32(b"tEXt" + body)
        chunks += struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", crc)
    with open(path, "wb") as png:
        png.write(data[:header_end] + chunks + data[header_end:])


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--macros", nargs="+", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=600)
parser.add_argument("--change", help="a list of the nets and spares of a metal change, drawn on top")
args = parser.parse_args()

# kit and design
lef_dir = os.path.join(args.platform, "lef")
sizes = read_sizes(sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))))
sizes.update(read_sizes(os.path.join(lef_dir, f"{macro}.lef") for macro in args.macros))
design = read_def(args.def_file)
units = design.get("units", 1000)

if not design["die"]:
    fail(f"no DIEAREA in {args.def_file}")
if not design["bands"]:
    fail(f"no M7 routing blockages in {args.def_file}")
if not {strap[0] for strap in design["straps"]} >= {"M8", "M9"}:
    fail(f"no M8 or no M9 straps in the special nets of {args.def_file}")

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("overview")
layer = {name: layout.layer(number, 0) for number, name in enumerate(
    ["cells", "macro", "spare", "band", "m8", "m9", "die", "text", "change", "used"], start=1)}

# A metal change: its nets' routes, and the spares that it uses, from lines "change NET" and
# "spare NAME"
change_nets = set()
used_spares = set()
if args.change:
    with open(args.change) as listing:
        for line in listing:
            words = line.split()
            if len(words) == 2 and words[0] == "change":
                change_nets.add(words[1].replace("\\", ""))
            elif len(words) == 2 and words[0] == "spare":
                used_spares.add(words[1])

# macros, and the logic as tiles of eight rows that hold cells
die = db.Box(*design["die"])
tile = int(2.16 * units)
columns = die.width() // tile + 1
rows = die.height() // tile + 1
used = [[0.0] * columns for _ in range(rows)]
macros = []
clusters = {}
for name, cell, x, y, orientation in design["components"]:
    if cell not in sizes:
        fail(f"no LEF size for {cell}")
    width, height = (int(round(size * units)) for size in sizes[cell])
    if orientation in SWAP_ORIENTATIONS:
        width, height = height, width
    if cell in args.macros:
        macros.append(db.Box(x, y, x + width, y + height))
        continue
    if PHYSICAL_CELLS.match(cell):
        continue
    if name in used_spares:
        top.shapes(layer["used"]).insert(db.Box(x, y, x + width, y + height).enlarged(int(units), int(units)))
    cluster = SPARE_NAME.match(name)
    if cluster:
        box = db.Box(x, y, x + width, y + height)
        clusters[cluster.group(1)] = clusters[cluster.group(1)] + box if cluster.group(1) in clusters else box
    for row in range((y - die.bottom) // tile, (y + height - 1 - die.bottom) // tile + 1):
        for column in range((x - die.left) // tile, (x + width - 1 - die.left) // tile + 1):
            left, bottom = die.left + column * tile, die.bottom + row * tile
            overlap_x = min(x + width, left + tile) - max(x, left)
            overlap_y = min(y + height, bottom + tile) - max(y, bottom)
            used[row][column] += overlap_x * overlap_y / (tile * tile)

for row in range(rows):
    for column in range(columns):
        if used[row][column] > 0.05:
            left, bottom = die.left + column * tile, die.bottom + row * tile
            top.shapes(layer["cells"]).insert(db.Box(left, bottom, left + tile, bottom + tile))
for box in macros:
    top.shapes(layer["macro"]).insert(box)

# Spare clusters are about 2 um across, so each is drawn at least 3 um wide to be seen.
least = int(3 * units)
for box in clusters.values():
    grow_x = max(0, least - box.width()) // 2
    grow_y = max(0, least - box.height()) // 2
    top.shapes(layer["spare"]).insert(box.enlarged(grow_x, grow_y))
if not macros or top.shapes(layer["cells"]).is_empty():
    fail(f"no macro or no standard cell placed in {args.def_file}")

# M7 bands and the mesh, each strap drawn as its centre line
for band in design["bands"]:
    top.shapes(layer["band"]).insert(db.Box(*band))
for strap_layer, width, x1, y1, x2, y2 in design["straps"]:
    top.shapes(layer[strap_layer.lower()]).insert(db.Edge(x1, y1, x2, y2))
top.shapes(layer["die"]).insert(die)
drawn = 0
for net in sorted(change_nets):
    for x1, y1, x2, y2 in design["wires"].get(net, []):
        top.shapes(layer["change"]).insert(db.Edge(x1, y1, x2, y2))
        drawn += 1
if args.change and (not drawn or len(used_spares) == 0):
    fail(f"no route or no spare of the change in {args.change} found in {args.def_file}")

# legend below the die, with three short lines for a strap
legend = [
    ("macro", "SRAM macro", 0, 0),
    ("cells", "standard cells", 1, 0),
    ("m8", "M8 strap (horizontal)", 2, 0),
    ("band", "M7 band, free for the chip's routes", 0, 1),
    ("spare", "spare cell cluster", 0, 2),
    ("m9", "M9 strap (vertical)", 2, 1),
]
if args.change:
    legend += [("change", "route of the metal change", 2, 2), ("used", "spare used by the change", 1, 2)]
swatch = int(4 * units)
for name, label, column, row in legend:
    left = die.left + column * die.width() // 3
    bottom = die.bottom - int((7 + 6 * row) * units)
    for step in range(3):
        offset = swatch * (2 * step + 1) // 6
        if name == "m8":
            line = db.Edge(left, bottom + offset, left + swatch, bottom + offset)
            top.shapes(layer[name]).insert(line)
        elif name in ("m9", "change"):
            line = db.Edge(left + offset, bottom, left + offset, bottom + swatch)
            top.shapes(layer[name]).insert(line)
    if name not in ("m8", "m9", "change"):
        top.shapes(layer[name]).insert(db.Box(left, bottom, left + swatch, bottom + swatch))
    text = db.Text(label, db.Trans(left + int(5.5 * units), bottom + swatch // 2))
    text.valign = db.Text.VAlignCenter
    top.shapes(layer["text"]).insert(text)

# drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#202020")
view.set_config("default-text-size", "3.2")
view.set_config("text-font", "0")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

# The text layer is drawn in white, because the viewer marks each text's origin with a dot in
# that colour. The labels take the text colour of the view.
colours = {
    "cells": (0xd4eac8, 0xd4eac8, 0, 0),
    "macro": (0x9aa0a8, 0x505860, 0, 1),
    "band": (0xff8c00, 0xff8c00, 6, 2),
    "spare": (0x006d2c, 0x006d2c, 0, 1),
    "m8": (0xd01c8b, 0xd01c8b, 1, 1),
    "m9": (0x2050e0, 0x2050e0, 1, 1),
    "die": (0x000000, 0x000000, 1, 2),
    "text": (0xffffff, 0xffffff, 1, 1),
    "change": (0xe31a1c, 0xe31a1c, 1, 2),
    "used": (0xe31a1c, 0xe31a1c, 0, 1),
}
for name, (fill, frame, pattern, line_width) in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer[name]).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)

frame = db.Box(die.left, die.bottom - int(22 * units), die.right, die.top)
frame = frame.enlarged(int(2 * units))
height = round(args.width * frame.height() / frame.width())
target = frame.to_dtype(layout.dbu)
view.save_image_with_options(args.png, args.width, height, 1, 1, 1, target, False)

# generator and layout, named in the file
with open(args.def_file, "rb") as def_file:
    def_sum = hashlib.sha256(def_file.read()).hexdigest()
add_png_text(args.png, [
    ("Software", "flow/overview_picture.py"),
    ("Source", f"{args.def_file} sha256 {def_sum}"),
])
print(f"overview_picture: {args.png} {args.width}x{height}, {len(macros)} macros, {len(clusters)} spare groups, "
      f"{len(design['bands'])} M7 bands, {len(design['straps'])} straps")
