"""Endpoint slacks of two sign-off runs, the second a metal-only change on the first's layout.

Reads the slack table that sign-off writes for each mode and corner, and the changed layout's
netlist and connection list, and prints the worst setup and hold endpoints of the new run beside
the old, and every endpoint outside the change's fan-out whose slack moved by more than the
threshold. The fan-out starts at every net that the change made, rerouted or loaded differently.
"""

import argparse
import os
import re
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "FF")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|fakeregfile)")
OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "CON", "SN", "GCLK"}


def fail(message):
    print(f"slack_compare: FAIL, {message}")
    sys.exit(1)


def read_slacks(folder):
    """{(mode, corner): {(side, endpoint): (slack_ps, startpoint)}}, the worst of each"""
    tables = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
            if not os.path.isfile(path):
                fail(f"{path} is missing")
            table = {}
            with open(path) as channel:
                for line in channel:
                    fields = line.rstrip("\n").split("\t")
                    if fields[0] != "slack":
                        continue
                    if len(fields) < 7:
                        fail(f"{path}: cannot read '{line.strip()}'")
                    side = "setup" if fields[1] == "max" else "hold"
                    slack = float(fields[4]) * 1000.0
                    key = (side, fields[5])
                    if key not in table or slack < table[key][0]:
                        table[key] = (slack, fields[6])
            if not table:
                fail(f"{path} has no slack rows")
            tables[(mode, corner)] = table
    return tables


def read_netlist(path):
    """{instance: (master, {pin: net})}"""
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", body):
            pins[pin] = net.strip().lstrip("\\")
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        fail(f"no instance read from {path}")
    return instances


def fanout_endpoints(instances, start_nets):
    """Endpoint pins (INSTANCE/PIN) and output ports reached from the nets through logic"""
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))
    endpoints = set()
    seen = set()
    queue = list(start_nets)
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        endpoints.add(net)
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if SEQUENTIAL.match(master):
                endpoints.add(f"{name}/{pin}")
                continue
            for out_pin, out_net in pins.items():
                if out_pin in OUTPUT_PINS:
                    queue.append(out_net)
    return endpoints, seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rerouted", required=True, help="nets that the change routed again, one a line")
    parser.add_argument("--threshold", type=float, default=5.0)
    parser.add_argument("--count", type=int, default=20)
    arguments = parser.parse_args()

    old = read_slacks(arguments.old)
    new = read_slacks(arguments.new)
    instances = read_netlist(arguments.netlist)
    if not os.path.isfile(arguments.rerouted):
        fail(f"{arguments.rerouted} is missing")
    rerouted = {}
    for line in open(arguments.rerouted):
        fields = line.split()
        if len(fields) != 2:
            fail(f"{arguments.rerouted}: cannot read '{line.strip()}'")
        rerouted[fields[1].replace("\\", "")] = fields[0]
    change_nets = [net for net, kind in rerouted.items() if kind == "change"]
    neighbour_nets = [net for net, kind in rerouted.items() if kind == "neighbour"]
    change_endpoints, _ = fanout_endpoints(instances, change_nets)
    neighbour_cones = {net: fanout_endpoints(instances, [net])[0] for net in neighbour_nets}

    print(f"change: {len(change_nets)} nets, {len(change_endpoints)} pins and nets in their fan-out; "
          f"{len(neighbour_nets)} neighbour nets moved by the router")
    for (mode, corner), table in new.items():
        before = old[(mode, corner)]
        for side in ("setup", "hold"):
            rows = sorted((slack, endpoint, start) for (row_side, endpoint), (slack, start) in table.items()
                          if row_side == side)
            print(f"\nworst {side}, {mode} {corner}")
            for slack, endpoint, start in rows[:arguments.count]:
                was = before.get((side, endpoint))
                was_text = f"{was[0]:9.1f}" if was else "      new"
                inside = "change" if endpoint in change_endpoints else ""
                print(f"  {slack:9.1f} {was_text}  {endpoint}  from {start}  {inside}")
        for (side, endpoint), (slack, start) in sorted(table.items()):
            was = before.get((side, endpoint))
            if was is None or endpoint in change_endpoints:
                continue
            if abs(slack - was[0]) > arguments.threshold:
                causes = [net for net, cone in neighbour_cones.items() if endpoint in cone]
                cause = f"in the fan-out of moved neighbour {', '.join(causes)}" if causes else "no moved net on its paths"
                print(f"moved {mode} {corner} {side} {endpoint}: {was[0]:.1f} to {slack:.1f} ps ({cause})")
        missing = [key for key in before if key not in table]
        if missing:
            print(f"endpoints of the old run missing in the new, {mode} {corner}: {len(missing)}")


if __name__ == "__main__":
    main()
