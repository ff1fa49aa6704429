"""The dry run's estimated setup slack at each pin of the change beside sign-off's slack there.

Reads the two slack tables of the dry run record (existing pins that the change drives, and paths
into the spare flops) and the change slack report, and prints two RST tables: for each pin the
estimate, then the sign-off setup slack in each mode at the slow corner and the hold slack in each
mode at the fast corner, and then the least setup and hold slack over the pins in each mode at each
corner, all in ps.
Usage: change_slack_table.py DRY_RUN.rst CHANGE_SLACK.tsv CONNECTIONS.tsv
"""

import sys

MODES = ("func", "shift", "capture")


def fail(message):
    sys.exit(f"change_slack_table: {message}")


def simple_tables(path):
    """Each simple table of an RST file as a list of rows, each a list of cells"""
    lines = open(path).read().splitlines()
    tables = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("==") and set(line) <= {"=", " "} and " =" in line:
            starts = [position for position in range(len(line)) if line[position] == "=" and (position == 0 or line[position - 1] == " ")]
            rows = []
            index += 1
            rules = 1
            while index < len(lines) and rules < 3:
                row = lines[index]
                if row == line:
                    rules += 1
                elif row.strip():
                    cells = [row[start:next_start].strip() for start, next_start in zip(starts, starts[1:] + [None])]
                    rows.append(cells)
                index += 1
            tables.append(rows)
        else:
            index += 1
    return tables


def print_table(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


def main():
    if len(sys.argv) != 4:
        fail("usage: change_slack_table.py DRY_RUN.rst CHANGE_SLACK.tsv CONNECTIONS.tsv")
    estimates = {}
    for rows in simple_tables(sys.argv[1]):
        if not rows:
            continue
        header = rows[0]
        if header[:2] == ["Pin", "Driven by"]:
            for row in rows[1:]:
                estimates[row[0]] = (row[1], row[header.index("Left (ps)")])
        elif header[:2] == ["From", "To"]:
            for row in rows[1:]:
                pin = row[1]
                left = float(row[header.index("Left (ps)")])
                if pin not in estimates or left < float(estimates[pin][1]):
                    estimates[pin] = (f"from {row[0].split(' ')[0]}", f"{left:.0f}")
    if not estimates:
        fail(f"no slack table in {sys.argv[1]}")

    # The dry run names a spare flop by its cell in the change, the report by its instance
    flops = {}
    for line in open(sys.argv[3]).read().splitlines()[1:]:
        instance, pin = line.split("\t")[:2]
        if instance.startswith("spare_") and pin == "D":
            flops[instance] = True

    slacks = {}
    for line in open(sys.argv[2]):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"{sys.argv[2]}: cannot read '{line.strip()}'")
        mode, corner, pin, side, slack, _ = fields
        # The netlist keeps synthesis's suffix on a register's name, the dry run names the register
        instance, _, pin_name = pin.rpartition("/")
        pin = f"{instance.split('$')[0]}/{pin_name}"
        slacks[(pin, mode, corner, side)] = slack
    pins = sorted({key[0] for key in slacks})
    if not pins:
        fail(f"no rows in {sys.argv[2]}")

    header = ["Pin", "Estimate"] + [f"Setup {mode} SS" for mode in MODES] + [f"Hold {mode} FF" for mode in MODES]
    rows = []
    for pin in pins:
        key = pin
        if pin.split("/")[0] in flops:
            matches = [name for name in estimates if name.endswith("_flop/D")]
            key = next((name for name in matches if name.startswith("wdata") == pin.startswith("spare_p")), pin)
        estimate = estimates.get(key, ("", "-"))[1]
        cells = [f"``{pin}``", estimate]
        cells += [slacks.get((pin, mode, "SS", "setup"), "-") for mode in MODES]
        cells += [slacks.get((pin, mode, "FF", "hold"), "-") for mode in MODES]
        rows.append(cells)
    print_table(header, rows)

    # the least slack over every pin of the change, in each mode at each corner
    print()
    header = ["Mode", "Corner", "Least setup (ps)", "At", "Least hold (ps)", "At"]
    rows = []
    for mode in MODES:
        for corner in ("SS", "TT", "FF"):
            cells = [mode, corner]
            for side in ("setup", "hold"):
                found = [(float(slack), pin) for (pin, row_mode, row_corner, row_side), slack in slacks.items()
                         if row_mode == mode and row_corner == corner and row_side == side and slack != "-"]
                if not found:
                    fail(f"no {side} slack for {mode} {corner} in {sys.argv[2]}")
                slack, pin = min(found)
                cells += [f"{slack:.1f}", f"``{pin}``"]
            rows.append(cells)
    print_table(header, rows)


if __name__ == "__main__":
    main()
