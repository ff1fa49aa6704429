# A copy of a GDS file with one rectangle added to the top cell, as a bad input for the mask
# comparison. Run as: klayout -zz -rd gds_in=A -rd gds_out=B -rd layer=19/0 -rd box=X1,Y1,X2,Y2 -r gds_add_shape.py

import sys

import pya

for name in ("gds_in", "gds_out", "layer", "box"):
    if name not in globals():
        print(f"gds_add_shape: -rd {name}=... is missing")
        sys.exit(1)

layout = pya.Layout()
layout.read(gds_in)  # noqa: F821, set by klayout -rd
number, datatype = (int(part) for part in layer.split("/"))  # noqa: F821
x1, y1, x2, y2 = (float(part) for part in box.split(","))  # noqa: F821
index = layout.layer(number, datatype)
layout.top_cell().shapes(index).insert(pya.DBox(x1, y1, x2, y2))
layout.write(gds_out)  # noqa: F821
print(f"gds_add_shape: {gds_out} has a {layer} box at {box} um added to {layout.top_cell().name}")
