# GDS of the routed design: the cells' layouts merged under the DEF, with the platform's layer map.
# klayout -zz -rd platform_dir=DIR -rd def_file=FINAL.def -rd gds_file=FINAL.gds -r stream_gds.py

import os
import re
import sys

import pya

BLACK_BOXES = re.compile(r"^(fakeram|fakeregfile)")


def fail(message):
    print(f"stream_gds: {message}")
    sys.exit(1)


for name in ("platform_dir", "def_file", "gds_file"):
    if name not in globals():
        fail(f"-rd {name}=... is missing")
platform = os.path.abspath(platform_dir)  # noqa: F821, set by klayout -rd
def_path = os.path.abspath(def_file)  # noqa: F821
gds_path = os.path.abspath(gds_file)  # noqa: F821

# Layer map and reader settings from the platform's technology, with the LEF
# files given by absolute path, since the technology's own paths count from the
# folder of the DEF and the vias would be lost
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefdef = options.lefdef_config
lef_dir = os.path.join(platform, "lef")
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")
] + [os.path.join(lef_dir, f"{macro}.lef") for macro in ("fakeregfile_128x64", "fakeram7_64x256")]
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"stream_gds: read {def_path}, top cell {top.name}, {layout.cells()} cells")

# The cells' abstracts from LEF give way to their layouts. Vias stay as the DEF made them.
masters = set()
for lef_file in lef_files:
    with open(lef_file) as handle:
        masters.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.MULTILINE))
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in masters:
        cell.clear()

gds_dir = os.path.join(platform, "gds")
for cell_gds in sorted(os.listdir(gds_dir)):
    if cell_gds.endswith(".gds"):
        layout.read(os.path.join(gds_dir, cell_gds))

# Library cells that the design does not use are removed, with their children
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Every cell placed in the design has a layout, except the macros, which are
# black boxes with no GDS in the kit
placed = {layout.cell(inst.cell_index).name for inst in top.each_inst()}
empty = sorted(name for name in placed if name in masters and layout.cell(name).is_empty())
boxes = [name for name in empty if BLACK_BOXES.match(name)]
missing = [name for name in empty if not BLACK_BOXES.match(name)]
if missing:
    fail(f"{len(missing)} cells have no layout, such as {missing[0]}")
print(f"stream_gds: {len(placed)} masters placed, black boxes: {', '.join(boxes) or 'none'}")

# Pin shapes of the DEF lie only on the pin datatype. They are copied to the
# drawn metal, so that the wires that end on a pin stay connected in the GDS.
copied = 0
pin_map = {}
for info in (layout.get_info(index) for index in layout.layer_indexes()):
    pin_map.setdefault(info.layer, set()).add(info.datatype)
for layer_number, datatypes in sorted(pin_map.items()):
    if 251 not in datatypes:
        continue
    source = layout.find_layer(layer_number, 251)
    target = layout.layer(layer_number, 0)
    region = pya.Region(top.shapes(source))
    top.shapes(target).insert(region)
    copied += region.count()
print(f"stream_gds: {copied} pin shapes copied from datatype 251 to 0")

if len(layout.top_cells()) != 1:
    fail(f"{len(layout.top_cells())} top cells")
layout.write(gds_path)
print(f"stream_gds: wrote {gds_path}")
