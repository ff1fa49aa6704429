# Layer-by-layer comparison of two GDS files of the block, for the masks that a metal-only change
# alters. Run as: klayout -zz -rd old_gds=A -rd new_gds=B -rd report=TSV -r mask_compare.py

import os
import sys

import pya

# The signal routing of the change: vias from V1 and metal from M2 to M7, drawing only. Every other
# layer and datatype, M1 and the supply mesh among them, must come out identical.
ROUTING = {(21, 0), (20, 0), (25, 0), (30, 0), (35, 0), (40, 0), (45, 0), (50, 0), (55, 0), (60, 0),
           (65, 0), (70, 0)}
NAMES = {(1, 0): "well", (2, 0): "fin", (7, 0): "gate", (8, 0): "dummy", (10, 0): "gcut",
         (11, 0): "active", (12, 0): "nselect", (13, 0): "pselect", (16, 0): "LIG", (17, 0): "LISD",
         (18, 0): "V0", (19, 0): "M1", (21, 0): "V1", (20, 0): "M2", (25, 0): "V2", (30, 0): "M3",
         (35, 0): "V3", (40, 0): "M4", (45, 0): "V4", (50, 0): "M5", (55, 0): "V5", (60, 0): "M6",
         (65, 0): "V6", (70, 0): "M7", (75, 0): "V7", (80, 0): "M8", (85, 0): "V8", (90, 0): "M9",
         (95, 0): "V9", (88, 0): "SDT", (97, 0): "SLVT", (98, 0): "LVT", (100, 0): "boundary",
         (101, 0): "text"}


def fail(message):
    print(f"mask_compare: FAIL, {message}")
    sys.exit(1)


for name in ("old_gds", "new_gds", "report"):
    if name not in globals():
        fail(f"-rd {name}=... is missing")
paths = {"old": old_gds, "new": new_gds}  # noqa: F821, set by klayout -rd
for label, path in paths.items():
    if not os.path.isfile(path):
        fail(f"{path} is missing")

layouts = {}
for label, path in paths.items():
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells, not one")
    layouts[label] = layout
    print(f"mask_compare: read {path}, top cell {layout.top_cell().name}")

if layouts["old"].top_cell().name != layouts["new"].top_cell().name:
    fail("the two top cells have different names")


def layer_region(layout, key):
    index = layout.find_layer(key[0], key[1])
    if index is None:
        return pya.Region(), set()
    region = pya.Region(layout.top_cell().begin_shapes_rec(index))
    texts = set()
    for text in pya.Texts(layout.top_cell().begin_shapes_rec(index)).each():
        texts.add((text.string, text.x, text.y))
    return region, texts


keys = set()
for layout in layouts.values():
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

rows = []
bad = []
dbu = layouts["old"].dbu
for key in sorted(keys):
    old_region, old_texts = layer_region(layouts["old"], key)
    new_region, new_texts = layer_region(layouts["new"], key)
    difference = old_region ^ new_region
    area = difference.area() * dbu * dbu
    changed = not difference.is_empty() or old_texts != new_texts
    name = NAMES.get(key, "")
    label = f"{key[0]}/{key[1]}" + (f" {name}" if name else "")
    rows.append((label, old_region.count(), new_region.count(), difference.count(), area, changed))
    if changed and key not in ROUTING:
        bad.append(label)
    state = "changed" if changed else "same"
    print(f"mask_compare: {label}: {state}, {difference.count()} differing polygons, {area:.4f} um2")

with open(report, "w") as channel:  # noqa: F821
    channel.write("layer\told_polygons\tnew_polygons\tdiffering_polygons\tdiffering_um2\tchanged\n")
    for label, old_count, new_count, differing, area, changed in rows:
        channel.write(f"{label}\t{old_count}\t{new_count}\t{differing}\t{area:.4f}\t{'yes' if changed else 'no'}\n")

changed_layers = [row[0] for row in rows if row[5]]
if bad:
    print(f"mask_compare: FAIL, layers outside the signal routing changed: {', '.join(bad)}")
    sys.exit(1)
print(f"mask_compare: PASS, {len(changed_layers)} of {len(rows)} layers changed, all of them signal routing: "
      f"{', '.join(changed_layers) if changed_layers else 'none'}")
