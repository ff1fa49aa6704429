#!/usr/bin/env python3
"""Compares the DEF of the leakage stage with the one it started from: every component keeps its
place, orientation and status, and its master may change only in the threshold suffix of the
ASAP7 name (_L, _R, _SL); every other section, the nets' wiring included, is identical."""

import argparse
import re
import sys
from collections import Counter

VT_NAME = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")


def fail(message):
    print(f"leakage_check: {message}  FAIL")
    sys.exit(1)


def read_sections(path):
    """The file as a list of (name, text) pairs: COMPONENTS and the rest, in order."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    # the writer's own comment line names its version, which may differ between stages
    text = re.sub(r"^#.*\n", "", text, flags=re.M)
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS\n", text, re.M | re.S)
    if not match:
        fail(f"{path} has no COMPONENTS section")
    return int(match.group(1)), match.group(2), text[: match.start()], text[match.end():]


def components(path, count, body):
    """Each component as name -> (master, rest of its statement)."""
    found = {}
    for number, statement in enumerate(re.split(r";\s*\n", body.strip())):
        statement = statement.strip().rstrip(";").strip()
        if not statement:
            continue
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-" or "+" not in fields:
            fail(f"{path}: cannot read component statement {number + 1}: '{statement[:80]}'")
        name, master = fields[1], fields[2]
        if name in found:
            fail(f"{path}: component {name} is listed twice")
        found[name] = (master, " ".join(fields[3:]))
    if len(found) != count:
        fail(f"{path}: COMPONENTS says {count} and lists {len(found)}")
    return found


def first_difference(before, after):
    lines_before = before.split("\n")
    lines_after = after.split("\n")
    for number, (old, new) in enumerate(zip(lines_before, lines_after)):
        if old != new:
            return number, old, new
    number = min(len(lines_before), len(lines_after))
    return number, "\n".join(lines_before[number:number + 1]), "\n".join(lines_after[number:number + 1])


def section_name(text, line_number):
    """The DEF section that a line of the text lies in."""
    name = "header"
    for line in text.split("\n")[: line_number + 1]:
        match = re.match(r"^([A-Z]+) \d+ ;|^([A-Z]+)\b", line)
        if match and not line.startswith("END"):
            name = match.group(1) or match.group(2)
    return name


def check(before_path, after_path):
    count_before, body_before, head_before, tail_before = read_sections(before_path)
    count_after, body_after, head_after, tail_after = read_sections(after_path)
    problems = []

    # everything outside COMPONENTS, nets and their wiring among it
    for label, old, new in (("before COMPONENTS", head_before, head_after),
                            ("after COMPONENTS", tail_before, tail_after)):
        if old != new:
            number, line_old, line_new = first_difference(old, new)
            problems.append(f"{section_name(old, number)} ({label}) differs, first at '{line_old.strip()[:100]}'"
                            f" against '{line_new.strip()[:100]}'")

    # components
    old_cells = components(before_path, count_before, body_before)
    new_cells = components(after_path, count_after, body_after)
    for name in sorted(set(old_cells) - set(new_cells)):
        problems.append(f"{name} is missing after the stage")
    for name in sorted(set(new_cells) - set(old_cells)):
        problems.append(f"{name} is new after the stage")
    changes = Counter()
    for name in sorted(set(old_cells) & set(new_cells)):
        old_master, old_place = old_cells[name]
        new_master, new_place = new_cells[name]
        if old_place != new_place:
            problems.append(f"{name} changed place or status from '{old_place}' to '{new_place}'")
        if old_master == new_master:
            continue
        old_match = VT_NAME.match(old_master)
        new_match = VT_NAME.match(new_master)
        if not old_match or not new_match or old_match.group(1) != new_match.group(1):
            problems.append(f"{name} changed from {old_master} to {new_master}, not to a threshold twin")
            continue
        changes[f"{old_match.group(2)}->{new_match.group(2)}"] += 1

    print(f"leakage_check: {after_path} against {before_path}: {len(new_cells)} components, "
          f"{sum(changes.values())} with a new threshold ("
          + ", ".join(f"{kind} {count}" for kind, count in sorted(changes.items())) + ")")
    if problems:
        for problem in problems[:20]:
            print(f"leakage_check: {problem}")
        if len(problems) > 20:
            print(f"leakage_check: {len(problems) - 20} more problems")
        fail(f"{len(problems)} differences beyond threshold swaps")
    if not changes:
        fail("no master changed, so the stage did nothing or the same file was given twice")
    print("leakage_check: places, orientations, nets and wiring unchanged  PASS")


def spoil(path, kind, out):
    """A copy of a DEF with one fault of the given kind, to see the check fail."""
    text = open(path).read()
    match = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS\n", text, re.M | re.S)
    if not match:
        sys.exit(f"leakage_check: {path} has no COMPONENTS section")
    start = match.start(1)
    body = match.group(1)
    if kind == "moved":
        placed = re.search(r"^(\s*- \S+ \S+ .*\+ PLACED \( )(\d+) ", body, re.M)
        if not placed:
            sys.exit("leakage_check: no PLACED component to move")
        spot = start + placed.start(2)
        text = text[:spot] + str(int(placed.group(2)) + 54) + text[spot + len(placed.group(2)):]
    elif kind == "footprint":
        cell = re.search(r"^\s*- \S+ (INVx1_ASAP7_75t_R) ", body, re.M)
        if not cell:
            sys.exit("leakage_check: no INVx1_ASAP7_75t_R component to resize")
        spot = start + cell.start(1)
        text = text[:spot] + "INVx2_ASAP7_75t_R" + text[spot + len(cell.group(1)):]
    elif kind == "wire":
        nets = text.index("\nNETS ")
        point = re.compile(r"\( (\d+) (\d+) \)").search(text, text.index("ROUTED", nets))
        text = text[:point.start(1)] + str(int(point.group(1)) + 36) + text[point.end(1):]
    else:
        sys.exit(f"leakage_check: unknown fault {kind}")
    with open(out, "w") as channel:
        channel.write(text)


parser = argparse.ArgumentParser()
parser.add_argument("--before")
parser.add_argument("--after", required=True)
parser.add_argument("--spoil", choices=["moved", "footprint", "wire"],
                    help="write a copy of --after with this fault to --out instead of checking")
parser.add_argument("--out")
arguments = parser.parse_args()
if arguments.spoil:
    if not arguments.out:
        sys.exit("leakage_check: --spoil needs --out")
    spoil(arguments.after, arguments.spoil, arguments.out)
elif arguments.before:
    check(arguments.before, arguments.after)
else:
    fail("no --before DEF given")
