#!/usr/bin/env python3
"""Where the SLVT cells of a flat netlist went: each SLVT cell is counted under the unit of the
registers and macros that its output reaches first, through logic, taken from their instance
names (u_core.u_loop and so on); a cell that reaches registers of several units counts under the
one it reaches most. Cell kinds are counted too. With --before, every cell is counted so, and the
threshold mix and Liberty leakage at SS of each unit are tabled for both netlists."""

import argparse
import glob
import gzip
import os
import re
import sys
from collections import Counter, defaultdict, deque

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")
VT_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(L|SL|R)$")
VT_ORDER = ("R", "L", "SL")
VT_LABEL = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def read_netlist(path):
    text = open(path).read()
    cells = {}
    loads = defaultdict(list)
    drives = defaultdict(list)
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
        sys.exit(f"vt_units: no cell read from {path}")
    return cells, loads, drives


def unit_of(name):
    parts = re.sub(r"\[.*", "", name).split(".")
    return ".".join(parts[:2]) if len(parts) > 1 else "top level"


def unit_reached(name, cells, loads, drives):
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
    return reached.most_common(1)[0][0] if reached else "output ports"


def standard_cell(cell):
    match = VT_NAME.match(cell)
    if not match or re.match(r"(TAPCELL|FILLER|DECAP)", match.group(1)):
        return None
    return match


def slvt_report(path):
    cells, loads, drives = read_netlist(path)
    units = Counter()
    kinds = Counter()
    slvt = 0
    total = 0
    for name, cell in cells.items():
        match = standard_cell(cell)
        if not match:
            continue
        total += 1
        if match.group(2) != "SL":
            continue
        slvt += 1
        kinds[re.sub(r"x\w+$", "", match.group(1))] += 1
        units[unit_reached(name, cells, loads, drives)] += 1
    print(f"vt_units: {slvt} SLVT cells of {total} standard cells in {path} ({100.0 * slvt / total:.2f}%)")
    for unit, count in units.most_common(12):
        print(f"vt_units: {count:5d} ({100.0 * count / slvt:4.1f}% of SLVT) feed {unit}")
    print("vt_units: kinds " + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common(10)))


def liberty_leakage(lib_dir):
    """Leakage of each cell at SS in pW, the value that Liberty gives without a when condition.
    Each group takes the first file of its name in sorted order, as the layout flow does."""
    leakage = {}
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            files = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*")))
            if not files:
                sys.exit(f"vt_units: no {group} {vt} SS library in {lib_dir}")
            opener = gzip.open if files[0].endswith(".gz") else open
            with opener(files[0], "rt") as channel:
                text = channel.read()
            unit = re.search(r'leakage_power_unit\s*:\s*"1pW"', text)
            if not unit:
                sys.exit(f"vt_units: {files[0]} gives leakage in another unit than 1pW")
            for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
                cell = chunk[: chunk.index(")")].strip().strip('"')
                value = 0.0
                for group_text in re.findall(r"leakage_power\s*\(\s*\)\s*\{(.*?)\}", chunk, re.S):
                    if "when" not in group_text:
                        value += float(re.search(r"value\s*:\s*([-\d.eE+]+)", group_text).group(1))
                leakage[cell] = value
    return leakage


def unit_table(before_path, after_path, lib_dir, tsv_path):
    before, _, _ = read_netlist(before_path)
    after, loads, drives = read_netlist(after_path)
    if set(before) != set(after):
        sys.exit(f"vt_units: {before_path} and {after_path} hold different instances")
    leakage = liberty_leakage(lib_dir)

    # Each cell's unit from the netlist after the stage. Registers and macros count under their
    # own unit, other cells under the unit that they feed. Units outside the core are whole
    # modules, since their registers sit at the module's top.
    counts = {label: defaultdict(Counter) for label in ("before", "after")}
    power = {label: defaultdict(Counter) for label in ("before", "after")}
    for name, cell in after.items():
        if not standard_cell(cell) or not standard_cell(before[name]):
            continue
        unit = unit_of(name) if STORAGE.match(cell) else unit_reached(name, after, loads, drives)
        if not unit.startswith("u_core."):
            unit = unit.split(".")[0]
        for label, netlist in (("before", before), ("after", after)):
            master = netlist[name]
            if master not in leakage:
                sys.exit(f"vt_units: no SS leakage for {master} of {name}")
            vt = standard_cell(master).group(2)
            counts[label][unit][vt] += 1
            power[label][unit][vt] += leakage[master]

    units = sorted(counts["before"], key=lambda unit: -sum(power["before"][unit].values()))
    columns = ["unit"] + [f"{VT_LABEL[vt]}_{label}" for label in ("before", "after") for vt in VT_ORDER] \
        + ["leakage_before_uw", "leakage_after_uw", "saved_pct"]
    rows = []
    for unit in units + ["all"]:
        row = [unit]
        totals = {}
        for label in ("before", "after"):
            picked = units if unit == "all" else [unit]
            for vt in VT_ORDER:
                row.append(str(sum(counts[label][name][vt] for name in picked)))
            totals[label] = sum(sum(power[label][name].values()) for name in picked) * 1e-6
        saved = 100.0 * (1 - totals["after"] / totals["before"]) if totals["before"] else 0.0
        row += [f"{totals['before']:.2f}", f"{totals['after']:.2f}", f"{saved:.1f}"]
        rows.append(row)
    if tsv_path:
        with open(tsv_path, "w") as channel:
            channel.write("\t".join(columns) + "\n")
            for row in rows:
                channel.write("\t".join(row) + "\n")
    widths = [max(len(str(line[index])) for line in [columns] + rows) for index in range(len(columns))]
    print(f"vt_units: cells and Liberty leakage at SS by unit, {before_path} before and {after_path} after")
    for line in [columns] + rows:
        print("  ".join(str(field).rjust(width) if index else str(field).ljust(width)
                        for index, (field, width) in enumerate(zip(line, widths))))


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--before", help="netlist of the same cells before a change of thresholds")
parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
parser.add_argument("--tsv", help="also write the unit table here")
arguments = parser.parse_args()
if arguments.before:
    unit_table(arguments.before, arguments.netlist, arguments.liberty_dir, arguments.tsv)
else:
    slvt_report(arguments.netlist)
