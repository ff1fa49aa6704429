"""Nets whose V1 landings differ between two DEFs of the block, as a TOML list.

A metal-only change lands new V1 vias on the M1 pins that it reconnects and lifts the old ones.
The sign-off frozen check counts those vias as M1 changes, so the configuration of the change
lists these nets under its exceptions.
"""

import re
import sys


def net_texts(path):
    texts = {}
    inside = False
    name = None
    lines = []
    with open(path) as channel:
        for line in channel:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.startswith("    - "):
                name = line.split()[1]
                lines = [line]
            else:
                lines.append(line)
            if line.rstrip().endswith(";"):
                texts[name] = "".join(lines)
    if not texts:
        sys.exit(f"via_landings: no NETS section read from {path}")
    return texts


TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|(\S+)")


def landings(text):
    found = set()
    x = y = None
    for match in TOKEN.finditer(text):
        if match.group(3) is None:
            if match.group(1) != "*":
                x = match.group(1)
            if match.group(2) != "*":
                y = match.group(2)
        elif match.group(3) == "VIA12":
            found.add((x, y))
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: via_landings.py START.def FINAL.def")
    old = net_texts(sys.argv[1])
    new = net_texts(sys.argv[2])
    # A via that stays where it was is no change, even where its pin moved to another net
    old_places = {name: landings(text) for name, text in old.items()}
    new_places = {name: landings(text) for name, text in new.items()}
    before = set().union(*old_places.values())
    after = set().union(*new_places.values())
    names = sorted({name for name, places in old_places.items() if places - after}
                   | {name for name, places in new_places.items() if places - before})
    print(f"# {len(names)} nets with V1 landings added or lifted, from {sys.argv[1]} to {sys.argv[2]}")
    print("except = [")
    for name in names:
        print(f'    "{name.replace(chr(92), "")}",')
    print("]")


if __name__ == "__main__":
    main()
