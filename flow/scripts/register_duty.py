#!/usr/bin/env python3
"""Enable duty of each register group, and the saving of a clock gate on the groups that write seldom.

A group's duty is the share of a window's clock cycles in which any of its flops takes a new value,
from a VCD of the RTL simulation and the flop list of a synthesized netlist. With sign-off's power
table of each instance (--instances), each group gets its clock power, and each group of at least
--pick-flops flops under --pick-duty percent gets the predicted saving of one clock gate.
"""

import argparse
import csv
import re
import sys
from collections import defaultdict

# Groups that split or join RTL registers: an aggregate name (or None), the number of parts, the
# name of each part, and the registers. Part k of a register of W bits holds bits k*W/parts up to
# (k+1)*W/parts - 1. The update's write registers split by tagged table, as many as the netlist has.
def splits(tables):
    return [
        ("u_core.u_history.gh (32 slices)", 32, "u_core.u_history.gh[{high}:{low}]",
         ["u_core.u_history.gh"]),
        ("u_core.u_loop (16 entries)", 16, "u_core.u_loop entry {part}",
         ["u_core.u_loop.loop_valid", "u_core.u_loop.loop_slot", "u_core.u_loop.loop_tag",
          "u_core.u_loop.loop_trip", "u_core.u_loop.loop_spec", "u_core.u_loop.retired",
          "u_core.u_loop.loop_conf"]),
        (f"u_core.u_update ({tables} tables)", tables, "u_core.u_update table {part}",
         ["u_core.u_update.tage_row_q", "u_core.u_update.tage_data_q", "u_core.u_update.tage_mask_q"]),
        (None, 1, "u_core.u_update bim",
         ["u_core.u_update.bim_row_q", "u_core.u_update.bim_data_q", "u_core.u_update.bim_mask_q"]),
        (None, 1, "u_core.u_update sc",
         ["u_core.u_update.sc_row_q", "u_core.u_update.sc_data_q", "u_core.u_update.sc_mask_q"]),
    ]

TIME_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}

# A cell needs this many flops for its own fit of internal power against toggle rate.
MIN_FIT_FLOPS = 20


def fail(message):
    sys.exit(f"register_duty: {message}  FAIL")


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def read_text(path, what):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read the {what} {path}: {error.strerror}")


# flops of the netlist, and its count of tagged tables
def read_flops(path, cell_pattern, table_pattern):
    text = read_text(path, "netlist")
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, and only a flat netlist names its flops by RTL signal")

    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    cells = [(cell, name.lstrip("\\")) for cell, name in statement.findall(text)]
    cell_match = re.compile(cell_pattern)
    flops = [name for cell, name in cells if cell_match.search(cell)]
    if not flops:
        fail(f"{path} has no cell matching {cell_pattern}")
    table_match = re.compile(table_pattern)
    tables = sum(1 for _, name in cells if table_match.search(name))
    if not tables:
        fail(f"{path} has no tagged-table macro matching {table_pattern}")
    return flops, tables


def rtl_bit(flop):
    # u_core.u_update.tage_data_q[144]$_DFFE_PP_ is bit 144 of u_core.u_update.tage_data_q
    name = flop.split("$", 1)[0]
    match = re.fullmatch(r"(.+?)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def read_figure(log, name):
    values = re.findall(rf"^FIGURE {re.escape(name)} (\S+)\s*$", read_text(log, "simulation log"), re.M)
    if len(values) != 1:
        fail(f"{log} prints the figure {name} {len(values)} times, not once")
    return float(values[0])


# VCD header: the variables under the scope, by path
def read_header(vcd, scope):
    variables = {}
    unit_ns = None
    path = []
    for line in vcd:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            while "$end" not in words:
                words += next(vcd).split()
            match = re.fullmatch(r"(\d+)\s*([munpf]?s)", " ".join(words[1:words.index("$end")]))
            if not match:
                fail(f"cannot read the timescale line {line.strip()}")
            unit_ns = int(match.group(1)) * TIME_UNITS[match.group(2)]
        elif words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            high = low = None
            if words[5] != "$end":
                match = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", words[5])
                if not match:
                    fail(f"cannot read the range of {'.'.join(path + [name])}: {words[5]}")
                high = int(match.group(1))
                low = int(match.group(2)) if match.group(2) is not None else high
            full = ".".join(path + [name])
            if full.startswith(scope + "."):
                variables[full[len(scope) + 1:]] = (code, width, high, low)
        elif words[0] == "$enddefinitions":
            break
    if unit_ns is None:
        fail("the VCD has no timescale")
    if not variables:
        fail(f"the VCD has no variable under the scope {scope}")
    return variables, unit_ns


def string_position(variable, bit, label):
    code, width, high, low = variable
    if high is None:
        if bit is not None or width != 1:
            fail(f"{label}: the VCD declares it without a range")
        return 0
    if bit is None:
        if width != 1:
            fail(f"{label}: a flop without a bit index, but the VCD gives {width} bits")
        return 0
    if not min(high, low) <= bit <= max(high, low):
        fail(f"{label}: bit {bit} is outside the VCD's range [{high}:{low}]")
    return high - bit if high >= low else bit - high


def split_name(name, part, stride):
    return name.format(part=part, high=(part + 1) * stride - 1, low=part * stride)


def assign_groups(flops, variables, register_splits):
    split_of = {}
    for index, (aggregate, parts, name, signals) in enumerate(register_splits):
        for signal in signals:
            if signal not in variables:
                fail(f"the register {signal} of the group {split_name(name, 0, 0)} is not in the VCD")
            width, high, low = variables[signal][1:]
            if width % parts or (high is not None and min(high, low) != 0):
                fail(f"{signal} has {width} bits from {low}, which do not split into {parts} parts")
            split_of[signal] = (index, width // parts)

    groups = defaultdict(list)
    aggregates = defaultdict(list)
    for flop_index, flop in enumerate(flops):
        signal, bit = rtl_bit(flop)
        if signal not in split_of:
            groups[signal].append(flop_index)
            continue
        index, stride = split_of[signal]
        aggregate, parts, name, signals = register_splits[index]
        part = (bit or 0) // stride
        groups[split_name(name, part, split_of[signals[0]][1])].append(flop_index)
        if aggregate:
            aggregates[aggregate].append(flop_index)

    # every part of every split must hold flops
    for aggregate, parts, name, signals in register_splits:
        for part in range(parts):
            label = split_name(name, part, split_of[signals[0]][1])
            if not groups.get(label):
                fail(f"the group {label} has no flop in the netlist")
    return groups, aggregates


def widen(value, width):
    if len(value) >= width:
        return value[-width:]
    fill = value[0] if value[0] in "xXzZ" else "0"
    return fill * (width - len(value)) + value


def count_writes(vcd, clock, watched, widths, window, unit_ns, flop_groups, group_count, enables):
    # A change at time t belongs to the cycle of the last rising clock edge at or before t. An
    # enable counts in a cycle when it is 1 just before the edge.
    start_ns, end_ns = window
    values = {code: "x" * width for code, width in widths.items()}
    for code in enables:
        values.setdefault(code, "x")
    clock_value = clock_before = "x"
    cycle = -1
    cycles = 0
    in_window = False
    flop_cycles = [0] * len(flop_groups)
    flop_last = [-1] * len(flop_groups)
    group_cycles = [0] * group_count
    group_last = [-1] * group_count
    enable_cycles = {code: 0 for code in enables}
    old_values = {}

    def close_step(time):
        nonlocal cycle, cycles, in_window, clock_before
        if clock_before == "0" and clock_value == "1":
            cycle += 1
            in_window = start_ns <= time * unit_ns < end_ns
            cycles += in_window
            if in_window:
                for code in enables:
                    enable_cycles[code] += old_values.get(code, values[code]) == "1"
        clock_before = clock_value
        if in_window:
            for code, old in old_values.items():
                new = values[code]
                if new == old or code not in watched:
                    continue
                for position, flop in watched[code]:
                    if new[position] == old[position] or flop_last[flop] == cycle:
                        continue
                    flop_last[flop] = cycle
                    flop_cycles[flop] += 1
                    for group in flop_groups[flop]:
                        if group_last[group] != cycle:
                            group_last[group] = cycle
                            group_cycles[group] += 1
        old_values.clear()

    time = 0
    for line in vcd:
        kind = line[:1]
        if kind in ("", "$", "\n", " "):
            continue
        if kind == "#":
            close_step(time)
            time = int(line[1:])
            if time * unit_ns > end_ns:
                break
            continue
        if kind in "bB":
            value, code = line[1:].split()
        elif kind in "rR":
            continue
        else:
            value, code = kind, line[1:].strip()
        if code == clock:
            clock_value = value[-1]
        if code in values:
            if code not in old_values:
                old_values[code] = values[code]
            values[code] = widen(value, widths.get(code, 1))
    close_step(time)
    return cycles, flop_cycles, group_cycles, enable_cycles


def fit_line(points):
    count = len(points)
    mean_x = sum(x for x, _ in points) / count
    mean_y = sum(y for _, y in points) / count
    spread = sum((x - mean_x) ** 2 for x, _ in points)
    if spread == 0:
        return mean_y, 0.0
    slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / spread
    return mean_y - slope * mean_x, slope


def read_instances(path):
    rows = {}
    with open(path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        need = {"instance", "cell", "internal_w", "leakage_w"}
        if not need <= set(reader.fieldnames or []):
            fail(f"{path} lacks the columns {', '.join(sorted(need - set(reader.fieldnames or [])))}")
        for row in reader:
            try:
                rows[row["instance"]] = (row["cell"], float(row["internal_w"]) * 1e6,
                                         float(row["leakage_w"]) * 1e6)
            except ValueError:
                fail(f"{path}: cannot read the line of {row['instance']}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--log", required=True, help="the simulation's log, with the window's figures")
    parser.add_argument("--start-figure", required=True)
    parser.add_argument("--end-figure", required=True)
    parser.add_argument("--scope", required=True, help="the design's instance in the VCD")
    parser.add_argument("--clock", required=True, help="the clock whose rising edges are counted")
    parser.add_argument("--flop-cells", default=r"^(DFF|SDF)", help="cells that are flops")
    parser.add_argument("--table-macros", default=r"(^|\.)u_tage_t\d+\.u_macro$",
                        help="instances that are the tagged tables' macros, one a table")
    parser.add_argument("--out", required=True, help="the table of groups")
    parser.add_argument("--flop-out", help="a table of each flop's cycles with a new value")
    parser.add_argument("--instances", help="sign-off's power of each instance, at the same workload")
    parser.add_argument("--gates", help="clock gates of the design whose power, against their "
                        "enable duty, gives an added gate's")
    parser.add_argument("--gate-enable", default="ENA", help="the clock gates' enable pin")
    parser.add_argument("--pick-flops", type=int, default=8)
    parser.add_argument("--pick-duty", type=float, default=50.0)
    options = parser.parse_args()
    if bool(options.instances) != bool(options.gates):
        fail("--instances and --gates go together")

    flops, tables = read_flops(options.netlist, options.flop_cells, options.table_macros)
    window = (read_figure(options.log, options.start_figure), read_figure(options.log, options.end_figure))
    if window[1] <= window[0]:
        fail(f"the window from {window[0]} to {window[1]} ns is empty")

    try:
        vcd = open(options.vcd)
    except OSError as error:
        fail(f"cannot read the VCD {options.vcd}: {error.strerror}")
    variables, unit_ns = read_header(vcd, options.scope)
    if options.clock not in variables:
        fail(f"the clock {options.clock} is not in the VCD under {options.scope}")

    # each flop's bit in the VCD
    watched = defaultdict(list)
    widths = {}
    missing = []
    for index, flop in enumerate(flops):
        signal, bit = rtl_bit(flop)
        if signal not in variables:
            missing.append(flop)
            continue
        code, width = variables[signal][:2]
        watched[code].append((string_position(variables[signal], bit, flop), index))
        widths[code] = width
    if missing:
        for flop in missing[:20]:
            print(f"register_duty: {flop} is not in the VCD", file=sys.stderr)
        fail(f"{len(missing)} of {len(flops)} flops of the netlist are not in the VCD")

    # clock gates of the power table and their enables in the VCD
    instances = read_instances(options.instances) if options.instances else {}
    gates = {}
    if options.gates:
        for name in sorted(instances):
            if re.search(options.gates, name):
                enable = f"{name}.{options.gate_enable}"
                if enable not in variables or variables[enable][1] != 1:
                    fail(f"the enable {enable} of the clock gate {name} is not a bit of the VCD")
                gates[name] = variables[enable][0]
        if len(gates) < 2:
            fail(f"{options.instances} has {len(gates)} instances matching {options.gates}, too few for a fit")

    groups, aggregates = assign_groups(flops, variables, splits(tables))
    names = sorted(groups, key=natural_key) + list(aggregates)
    members = [groups[name] for name in names[:len(groups)]] + list(aggregates.values())
    flop_groups = [[] for _ in flops]
    for group, flop_indices in enumerate(members):
        for flop in flop_indices:
            flop_groups[flop].append(group)

    cycles, flop_cycles, group_cycles, enable_cycles = count_writes(
        vcd, variables[options.clock][0], watched, widths, window, unit_ns, flop_groups, len(names),
        set(gates.values()))
    if cycles == 0:
        fail(f"no rising edge of {options.clock} from {window[0]} to {window[1]} ns")
    duty = [group_cycles[group] / cycles for group in range(len(names))]

    print(f"register_duty: {len(flops)} flops in {len(groups)} groups, {cycles} cycles of "
          f"{options.clock} from {window[0]:g} to {window[1]:g} ns")
    for name in aggregates:
        group = names.index(name)
        print(f"register_duty: {name}: {len(members[group])} flops, duty {100.0 * duty[group]:.2f} %")

    # Clock power. A flop's internal power is a + k * toggles per cycle, fitted over its cell's flops;
    # its clock part is what remains with k * toggles taken off. A gate costs its internal and
    # leakage power, fitted as a line over the design's own gates against their enable duty.
    clock_part = [0.0] * len(flops)
    internal = [0.0] * len(flops)
    gate_line = None
    if instances:
        lost = [flop for flop in flops if flop not in instances]
        if lost:
            fail(f"{len(lost)} flops of the netlist are not in {options.instances}, the first {lost[0]}")
        by_cell = defaultdict(list)
        for index, flop in enumerate(flops):
            internal[index] = instances[flop][1]
            by_cell[instances[flop][0]].append((flop_cycles[index] / cycles, internal[index]))
        slopes = {}
        for cell, points in sorted(by_cell.items()):
            fitted = len(points) >= MIN_FIT_FLOPS and len({x for x, _ in points}) > 1
            intercept, slope = fit_line(points) if fitted else (0.0, 0.0)
            slopes[cell] = slope
            text = f"{intercept:.3f} + {slope:.3f} * toggles uW" if fitted else "not fitted, all of it is clock power"
            print(f"register_duty: {cell}: {len(points)} flops, internal power {text}")
        for index, flop in enumerate(flops):
            slope = slopes[instances[flop][0]]
            clock_part[index] = max(0.0, internal[index] - slope * flop_cycles[index] / cycles)

        gate_points = [(enable_cycles[code] / cycles, instances[name][1] + instances[name][2])
                       for name, code in gates.items()]
        gate_line = fit_line(gate_points)
        print(f"register_duty: {len(gates)} clock gates ({instances[next(iter(gates))][0]}): internal and "
              f"leakage {gate_line[0]:.3f} + {gate_line[1]:.3f} * enable duty uW, enable duty "
              f"{100.0 * min(x for x, _ in gate_points):.2f} to {100.0 * max(x for x, _ in gate_points):.2f} %")

    # tables
    with open(options.out, "w") as table:
        columns = ["group", "kind", "flops", "cycles_written", "cycles", "duty_pct"]
        if instances:
            columns += ["internal_uw", "clock_uw", "picked", "gate_uw", "saving_uw"]
        table.write("\t".join(columns) + "\n")
        total = 0.0
        picked = 0
        for group, name in enumerate(names):
            kind = "aggregate" if name in aggregates else "group"
            row = [name, kind, len(members[group]), group_cycles[group], cycles, f"{100.0 * duty[group]:.2f}"]
            if instances:
                group_internal = sum(internal[flop] for flop in members[group])
                group_clock = sum(clock_part[flop] for flop in members[group])
                pick = (kind == "group" and len(members[group]) >= options.pick_flops
                        and 100.0 * duty[group] < options.pick_duty)
                row += [f"{group_internal:.2f}", f"{group_clock:.2f}", "yes" if pick else "no"]
                if pick:
                    gate = gate_line[0] + gate_line[1] * duty[group]
                    saving = (1.0 - duty[group]) * group_clock - gate
                    row += [f"{gate:.2f}", f"{saving:.2f}"]
                    total += saving
                    picked += 1
                else:
                    row += ["", ""]
            table.write("\t".join(str(value) for value in row) + "\n")
    if instances:
        print(f"register_duty: {picked} groups of at least {options.pick_flops} flops under "
              f"{options.pick_duty:g} % duty, predicted saving {total / 1000.0:.3f} mW")

    if options.flop_out:
        with open(options.flop_out, "w") as table:
            table.write("flop\tgroup\tcycles_written\tcycles\n")
            for index, flop in enumerate(flops):
                table.write(f"{flop}\t{names[flop_groups[index][0]]}\t{flop_cycles[index]}\t{cycles}\n")


if __name__ == "__main__":
    main()
