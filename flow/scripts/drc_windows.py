"""How much of a metal change lies inside the windows that the sign-off DRC drew.

Each window is taken as the extent of the via shapes in the window's GDS, which sign-off cuts from
the layout. The change's nets and spares come from a list of lines "change NET" and "spare NAME".
Run with the klayout Python module: drc_windows.py --drc DIR [--drc DIR..] --def FINAL.def --change LIST
"""

import argparse
import glob
import os
import re
import sys

import klayout.db as db

# V1 to V7. A via is small, so the vias of a window mark its extent where long wires and straps,
# which the cut keeps whole, do not.
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75)
WIRE = re.compile(r"(?:ROUTED|NEW) (M[1-7]) \( (\S+) (\S+) (?:\S+ )?\) \( (\S+) (\S+) (?:\S+ )?\)")


def fail(message):
    print(f"drc_windows: FAIL, {message}")
    sys.exit(1)


def windows(folder):
    boxes = []
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")), key=lambda path: int(re.findall(r"\d+", os.path.basename(path))[0]))
    if not paths:
        fail(f"no window GDS in {folder}")
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        extent = db.Box()
        for number in VIA_LAYERS:
            index = layout.find_layer(number, 0)
            if index is not None:
                extent += db.Region(layout.top_cell().shapes(index)).bbox()
        if extent.empty():
            fail(f"{path} has no via shapes")
        boxes.append((os.path.basename(path), extent.to_dtype(layout.dbu)))
    return boxes


def read_def(path, nets, spares):
    units = 1000
    wires = {net: [] for net in nets}
    places = {}
    section = None
    net = None
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[1] in spares:
                at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                places[words[1]] = (int(words[at + 2]) / units, int(words[at + 3]) / units)
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                if net in wires:
                    for match in WIRE.finditer(line):
                        layer, x1, y1, x2, y2 = match.groups()
                        x2 = x1 if x2 == "*" else x2
                        y2 = y1 if y2 == "*" else y2
                        wires[net].append(db.DBox(int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units))
    missing = [name for name in spares if name not in places]
    if missing:
        fail(f"spares not placed in {path}: {', '.join(missing[:5])}")
    return wires, places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", required=True, action="append", help="a sign-off run's drc folder; may be repeated")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--change", required=True)
    arguments = parser.parse_args()

    nets, spares = [], []
    for line in open(arguments.change):
        words = line.split()
        if len(words) == 2 and words[0] == "change":
            nets.append(words[1].replace("\\", ""))
        elif len(words) == 2 and words[0] == "spare":
            spares.append(words[1])
    if not nets or not spares:
        fail(f"{arguments.change} lists no net or no spare")
    boxes = []
    for folder in arguments.drc:
        boxes += [(f"{os.path.basename(os.path.dirname(os.path.abspath(folder)))}/{name}", box) for name, box in windows(folder)]
    wires, places = read_def(arguments.def_file, nets, spares)

    total = inside = 0.0
    touched = []
    for net, segments in wires.items():
        hit = False
        for segment in segments:
            length = segment.width() + segment.height()
            total += length
            for _, box in boxes:
                clipped = segment & box
                if not clipped.empty():
                    inside += clipped.width() + clipped.height()
                    hit = True
        if hit:
            touched.append(net)
    covered_spares = [name for name, (x, y) in places.items() if any(box.contains(db.DPoint(x, y)) for _, box in boxes)]
    for name, box in boxes:
        print(f"drc_windows: {name} {box.left:.2f} {box.bottom:.2f} {box.right:.2f} {box.top:.2f}")
    print(f"drc_windows: {len(boxes)} windows; {len(touched)} of {len(nets)} nets of the change have wire in a window, "
          f"{inside:.1f} of {total:.1f} um of their wire (overlapping windows counted twice); "
          f"{len(covered_spares)} of {len(spares)} spares lie in a window: {', '.join(sorted(covered_spares)) or 'none'}")


if __name__ == "__main__":
    main()
