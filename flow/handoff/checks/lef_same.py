"""Two LEF abstracts of the block hold the same pins, shapes and obstructions, in any order.

A layout read back from its DEF lists the supply pins in another place, so the files are compared
block by block: the lines outside the pins, each pin by its name, each in the order written.
Usage: lef_same.py BASE.lef NEW.lef
"""

import sys

CHECK = "abstract_release_check"


def blocks(path):
    try:
        lines = [line.rstrip() for line in open(path)]
    except OSError as error:
        print(f"{CHECK}: cannot read {path}: {error}  FAIL")
        sys.exit(1)
    pins = {}
    rest = []
    name = None
    for line in lines:
        words = line.split()
        if name is None and words[:1] == ["PIN"] and len(words) == 2:
            name = words[1]
            pins[name] = [line]
        elif name is not None:
            pins[name].append(line)
            if words == ["END", name]:
                name = None
        elif not line.startswith("#"):
            rest.append(line)
    if name is not None:
        print(f"{CHECK}: {path} ends inside PIN {name}  FAIL")
        sys.exit(1)
    if not pins:
        print(f"{CHECK}: {path} has no PIN  FAIL")
        sys.exit(1)
    return pins, rest


def main():
    if len(sys.argv) != 3:
        sys.exit(f"usage: lef_same.py BASE.lef NEW.lef")
    base_pins, base_rest = blocks(sys.argv[1])
    new_pins, new_rest = blocks(sys.argv[2])
    faults = []
    for name in sorted(set(base_pins) | set(new_pins)):
        if name not in new_pins:
            faults.append(f"pin {name} is missing")
        elif name not in base_pins:
            faults.append(f"pin {name} is new")
        elif base_pins[name] != new_pins[name]:
            faults.append(f"pin {name} differs")
    if base_rest != new_rest:
        faults.append("the lines outside the pins differ (size, obstructions or header)")
    if faults:
        print(f"{CHECK}: {sys.argv[2]} differs from {sys.argv[1]}: {'; '.join(faults[:5])}  FAIL")
        sys.exit(1)
    print(f"{CHECK}: PASS, {sys.argv[2]} holds the {len(new_pins)} pins, shapes and obstructions of {sys.argv[1]}")


if __name__ == "__main__":
    main()
