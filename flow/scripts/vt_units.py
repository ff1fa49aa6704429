#!/usr/bin/env python3
"""Where the SLVT cells of a flat netlist went: each SLVT cell is counted under the unit of the
registers and macros that its output reaches first, through logic, taken from their instance
names (u_core.u_loop and so on); a cell that reaches registers of several units counts under the
one it reaches most. Cell kinds are counted too."""

import re
import sys
from collections import Counter, defaultdict, deque

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")

if len(sys.argv) != 2:
    sys.exit("usage: vt_units.py NETLIST")
text = open(sys.argv[1]).read()
cells = {}
loads = defaultdict(list)
drives = defaultdict(list)
output_ports = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M))
for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    name = name.lstrip("\\")
    cells[name] = cell
    for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
        if not net:
            continue
        if pin in OUTPUT_PINS or cell.startswith("fake") and pin.startswith(("rd", "rw")):
            drives[name].append(net)
        else:
            loads[net].append(name)
if not cells:
    sys.exit(f"vt_units: no cell read from {sys.argv[1]}")


def unit_of(name):
    parts = re.sub(r"\[.*", "", name).split(".")
    return ".".join(parts[:2]) if len(parts) > 1 else "top level"


units = Counter()
unit_totals = Counter()
kinds = Counter()
slvt = 0
total = 0
for name, cell in cells.items():
    match = re.match(r"^(\w+?)_ASAP7_75t_(L|SL|R)$", cell)
    if not match or re.match(r"(TAPCELL|FILLER|DECAP)", match.group(1)):
        continue
    total += 1
    if match.group(2) != "SL":
        continue
    slvt += 1
    kinds[re.sub(r"x\w+$", "", match.group(1))] += 1
    reached = Counter()
    seen = {name}
    queue = deque(drives[name])
    visited_nets = set()
    while queue and len(seen) < 5000:
        net = queue.popleft()
        if net in visited_nets:
            continue
        visited_nets.add(net)
        for load in loads.get(net, []):
            if load in seen:
                continue
            seen.add(load)
            if STORAGE.match(cells[load]):
                reached[unit_of(load)] += 1
            else:
                queue.extend(drives[load])
    units[reached.most_common(1)[0][0] if reached else "output ports"] += 1
print(f"vt_units: {slvt} SLVT cells of {total} standard cells in {sys.argv[1]} ({100.0 * slvt / total:.2f}%)")
for unit, count in units.most_common(12):
    print(f"vt_units: {count:5d} ({100.0 * count / slvt:4.1f}% of SLVT) feed {unit}")
print("vt_units: kinds " + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common(10)))
