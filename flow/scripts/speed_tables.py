#!/usr/bin/env python3
"""Tables of the speed grade record from the folders of speed_report.tcl."""

import argparse
import csv
import sys
from pathlib import Path

# A core period at 850 MHz is 1176.5 ps and at 1 GHz 1000 ps. A budget fixed in ps, a
# set_max_delay of one core period and a path between core_clk registers lose all of it, the scan
# ports 60% of it (their budget is 40% of the period), and port_clk and tck nothing. Release 1.2's
# SDC rounds its period to 1176 ps, so its slacks less this loss are 0.5 ps pessimistic.
PERIOD_LOSS = 1176.5 - 1000.0
SCAN_SHARE = 0.6


def budget_loss(group, subgroup):
    if subgroup in ("register port", "TAP", "port_rst_n to rp_ack", "port_clk and tck"):
        return 0.0
    if subgroup == "scan and test":
        return SCAN_SHARE * PERIOD_LOSS
    return PERIOD_LOSS


def read_tsv(path):
    if not path.is_file():
        sys.exit(f"speed_tables: {path} is missing")
    with path.open() as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def groups(folder, mode):
    return {(row["group"], row["subgroup"]): row for row in read_tsv(folder / mode / "groups.tsv")}


def slack_cell(row):
    if row is None:
        return "not timed"
    if row["worst_ps"] == "none":
        return "no path"
    return f"{float(row['worst_ps']):+.1f} ({row['failing']} of {row['endpoints']})"


def release_cells(row, loss):
    if row is None or row["worst_ps"] == "none":
        return ["no path", "-"]
    slack = float(row["worst_ps"])
    return [f"{slack:+.1f}", f"{slack - loss:+.1f}"]


def table(header, rows):
    widths = [max(len(str(line[i])) for line in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def signed_off_cells(placed, signed):
    if signed is None or signed["worst_ps"] == "none":
        return ["no path", "-"]
    slack = float(signed["worst_ps"])
    if placed is None or placed["worst_ps"] == "none":
        return [f"{slack:+.1f}", "-"]
    return [f"{slack:+.1f}", f"{float(placed['worst_ps']) - slack:+.1f}"]


def group_table(runs, release_placed, release, mode, keep, signed_off=None, release_name="1.2", loss=True):
    header = ["Group", "Paths"] + [name for name, _ in runs]
    tables = [(name, groups(folder, mode)) for name, folder in runs]
    signed_groups = groups(signed_off, mode) if signed_off else {}
    if signed_off:
        header += ["signed off", "placed less signed off"]
    release_placed_groups = groups(release_placed, mode) if release_placed else {}
    if release_placed:
        header.append(f"{release_name} placed")
    if release:
        header += [release_name] + ([f"{release_name} less loss"] if loss else [])
    release_groups = groups(release, mode) if release else {}
    rows = []
    for key in tables[0][1]:
        if not keep(key):
            continue
        group, subgroup = key
        line = [group, subgroup] + [slack_cell(found.get(key)) for _, found in tables]
        if signed_off:
            line += signed_off_cells(tables[-1][1].get(key), signed_groups.get(key))
        if release_placed:
            line.append(slack_cell(release_placed_groups.get(key)))
        if release:
            line += release_cells(release_groups.get(key), budget_loss(group, subgroup))[:2 if loss else 1]
        rows.append(line)
    return table(header, rows)


def worst_table(folder, mode):
    rows = []
    for number, row in enumerate(read_tsv(folder / mode / "worst.tsv"), 1):
        rows.append([number, row["slack_ps"], row["startpoint"], row["endpoint"].replace("$_DFFE_PP_", ""),
                     f"{row['cells']} ({row['buffers']})", row["lvt_slvt_rvt"], row["drives"],
                     row["path_ps"], row["wire_share"]])
    header = ["Rank", "Slack", "Startpoint", "Endpoint", "Cells (buffers)", "L / SL / R", "Drives",
              "Path", "Wire share"]
    return table(header, rows)


def group_path_table(folder, mode):
    rows = []
    for row in read_tsv(folder / mode / "group_paths.tsv"):
        if row["subgroup"] in ("register port", "TAP", "port_rst_n to rp_ack", "port_clk and tck"):
            continue
        rows.append([row["group"], row["subgroup"], f"{row['cells']} ({row['buffers']})", row["lvt_slvt_rvt"],
                     row["path_ps"], row["wire_share"]])
    return table(["Group", "Paths", "Cells (buffers)", "L / SL / R", "Path", "Wire share"], rows)


def hold_table(runs, mode):
    rows = []
    for name, folder in runs:
        for row in read_tsv(folder / mode / "hold.tsv")[:3]:
            rows.append([name, row["slack_ps"], row["startpoint"], row["endpoint"]])
    return table(["Run", "Hold slack", "Startpoint", "Endpoint"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=2, action="append", metavar=("NAME", "FOLDER"), required=True)
    parser.add_argument("--release-placed", type=Path)
    parser.add_argument("--release", type=Path)
    parser.add_argument("--signed-off", type=Path, help="the same layout timed on its sign-off run")
    parser.add_argument("--release-name", default="1.2", help="the older release's name in the headers")
    parser.add_argument("--same-period", action="store_true", help="the older release ran at the same period, so no loss")
    args = parser.parse_args()
    runs = [(name, Path(folder)) for name, folder in args.run]

    ports = lambda key: key[0] in ("input", "output", "reset")
    inner = lambda key: key[0] not in ("input", "output", "reset")
    parts = [
        ".. Generated by flow/scripts/speed_tables.py (make speed_report); slacks in ps at SS,\n"
        "   with the failing endpoints of each group.",
        "Ports and resets, func\n\n" + group_table(runs, args.release_placed, args.release, "func", ports, args.signed_off, args.release_name, not args.same_period),
        "Registers and macros, func\n\n" + group_table(runs, args.release_placed, args.release, "func", inner, args.signed_off, args.release_name, not args.same_period),
        "Resets, capture\n\n"
        + group_table(runs, args.release_placed, args.release, "capture", lambda key: key[0] == "reset",
                      args.signed_off, args.release_name, not args.same_period),
    ]
    for name, folder in runs:
        parts.append(f"Worst endpoints of {name}, func\n\n" + worst_table(folder, "func"))
    if args.signed_off:
        parts.append("Worst endpoints signed off, func\n\n" + worst_table(args.signed_off, "func"))
    name, folder = runs[-1]
    parts.append(f"Worst path of each core_clk group of {name}, func\n\n" + group_path_table(folder, "func"))
    parts.append("Hold at FF, func\n\n" + hold_table(runs, "func"))
    print("\n\n".join(parts))

if __name__ == "__main__":
    main()
