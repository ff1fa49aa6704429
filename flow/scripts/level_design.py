#!/usr/bin/env python3
"""Write a level's design description from the ten-table one, with the level's RTL defines.

Run as: level_design.py write|check BASE OUT NAME=VALUE..
check fails when OUT is not what write would give, so the two descriptions cannot drift apart.
"""

import json
import sys


def fail(message):
    print(f"level_design: FAIL, {message}")
    sys.exit(1)


def described(base_path, defines):
    try:
        with open(base_path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {base_path}: {error}")
    if "defines" in design:
        fail(f"{base_path} already has defines")
    values = {}
    for word in defines:
        name, equals, value = word.partition("=")
        if not equals or not name or not value.isdigit():
            fail(f"'{word}' is not NAME=NUMBER")
        values[name] = int(value)
    if not values:
        fail("no define given")
    design["defines"] = values
    return json.dumps(design, indent=1) + "\n"


def main():
    if len(sys.argv) < 5 or sys.argv[1] not in ("write", "check"):
        fail("usage: level_design.py write|check BASE OUT NAME=VALUE..")
    mode, base_path, out_path = sys.argv[1:4]
    text = described(base_path, sys.argv[4:])
    if mode == "write":
        with open(out_path, "w") as handle:
            handle.write(text)
        print(f"level_design: wrote {out_path} from {base_path}")
        return
    try:
        with open(out_path) as handle:
            current = handle.read()
    except OSError as error:
        fail(f"cannot read {out_path}: {error.strerror}")
    if current != text:
        fail(f"{out_path} differs from {base_path} with {' '.join(sys.argv[4:])}; make level_design writes it")
    print(f"level_design: PASS, {out_path} is {base_path} with {' '.join(sys.argv[4:])}")


main()
