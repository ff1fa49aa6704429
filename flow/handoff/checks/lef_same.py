"""LEF abstract of the block against an earlier release's: same size, pins and M7 openings.

Usage: lef_same.py BASE.lef NEW.lef
"""

import sys

CHECK = "abstract_release_check"
DBU = 1000
EXAMPLES = 3


class Unreadable(Exception):
    pass


def number(word):
    return round(float(word) * DBU)


# Statements as word lists, numbers in database units, so that 0 and 0.000 compare equal
def normal(words):
    result = []
    for word in words:
        try:
            result.append(number(word))
        except ValueError:
            result.append(word)
    return tuple(result)


def microns(value):
    return f"{value / DBU:.3f}"


def rect_text(rect):
    return " ".join(microns(value) for value in rect)


class Abstract:
    def __init__(self, path):
        self.path = path
        self.outside = []
        self.header = {}
        self.pins = {}
        self.obstructions = {}
        self.macro = None
        self.read()

    def read(self):
        try:
            lines = open(self.path).read().splitlines()
        except OSError as error:
            raise Unreadable(f"cannot read {self.path}: {error}")
        pin = None
        in_obs = False
        layer = None
        ended = False
        for line_number, line in enumerate(lines, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            where = f"{self.path}:{line_number}"
            if ended:
                self.outside.append(normal(words))
            elif pin is not None:
                self.pins[pin].append(normal(words))
                if words == ["END", pin]:
                    pin = None
            elif in_obs:
                if words == ["END"]:
                    in_obs = False
                elif words[0] == "LAYER" and len(words) == 3 and words[2] == ";":
                    layer = words[1]
                    self.obstructions.setdefault(layer, [])
                elif words[0] == "RECT" and len(words) == 6 and words[5] == ";" and layer:
                    x1, y1, x2, y2 = (number(word) for word in words[1:5])
                    self.obstructions[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                else:
                    raise Unreadable(f"{where}: cannot read '{line.strip()}' in the obstructions")
            elif self.macro is None:
                if words[0] == "MACRO" and len(words) == 2:
                    self.macro = words[1]
                else:
                    self.outside.append(normal(words))
            elif words == ["END", self.macro]:
                ended = True
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                if pin in self.pins:
                    raise Unreadable(f"{where}: pin {pin} is written twice")
                self.pins[pin] = [normal(words)]
            elif words == ["OBS"]:
                in_obs = True
            elif words[-1] == ";" and words[0] not in self.header:
                self.header[words[0]] = normal(words)
            else:
                raise Unreadable(f"{where}: cannot read '{line.strip()}'")
        if self.macro is None or not ended or pin is not None or in_obs:
            raise Unreadable(f"{self.path} ends inside a statement or holds no macro")
        if "SIZE" not in self.header or len(self.header["SIZE"]) != 5:
            raise Unreadable(f"{self.path} gives no SIZE")
        if not self.pins:
            raise Unreadable(f"{self.path} has no PIN")
        self.width, self.height = self.header["SIZE"][1], self.header["SIZE"][3]

    def supply(self, name):
        return any(statement[:2] in (("USE", "POWER"), ("USE", "GROUND")) for statement in self.pins[name])

    # x spans free of M7 obstruction from the south edge to the north edge
    def m7_openings(self):
        spans = sorted((x1, x2) for x1, y1, x2, y2 in self.obstructions.get("M7", []))
        openings = []
        edge = 0
        for x1, x2 in spans:
            if x1 > edge:
                openings.append((edge, x1))
            edge = max(edge, x2)
        if edge < self.width:
            openings.append((edge, self.width))
        return openings


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def item(name, passed, detail):
    print(f"{CHECK}: {name:<16} {detail}  {'PASS' if passed else 'FAIL'}")
    return passed


# A pin as its statements and its shapes, each shape with its layer, in any order
def pin_content(statements):
    content = []
    layer = None
    for statement in statements:
        if statement[0] == "LAYER":
            layer = statement[1]
        elif statement[0] == "RECT":
            content.append(("RECT", layer) + statement[1:])
        elif statement[0] not in ("PORT", "END"):
            content.append(statement)
    return sorted(content, key=str)


def content_text(entry):
    if entry[0] == "RECT":
        return f"{entry[1]} {rect_text(entry[2:6])}"
    return " ".join(str(word) for word in entry)


def pin_difference(base, new, name):
    base_content = pin_content(base.pins[name])
    new_content = pin_content(new.pins[name])
    only_new = [entry for entry in new_content if entry not in base_content]
    only_base = [entry for entry in base_content if entry not in new_content]
    parts = [f"'{content_text(entry)}' only here" for entry in only_new[:EXAMPLES]]
    parts += [f"'{content_text(entry)}' only in the base" for entry in only_base[:EXAMPLES]]
    return ", ".join(parts) or "shapes repeated"


def compare_pins(base, new, supply):
    names = sorted(name for name in set(base.pins) | set(new.pins)
                   if (base.supply(name) if name in base.pins else new.supply(name)) == supply)
    faults = []
    for name in names:
        if name not in new.pins:
            faults.append(f"pin {name} is missing")
        elif name not in base.pins:
            faults.append(f"pin {name} is new")
        elif pin_content(base.pins[name]) != pin_content(new.pins[name]):
            faults.append(f"pin {name} differs, {pin_difference(base, new, name)}")
    kind = "supply pins" if supply else "signal pins"
    equal = len(names) - len(faults)
    detail = f"{equal} of {len(names)} equal"
    if faults:
        more = f", and {len(faults) - EXAMPLES} more" if len(faults) > EXAMPLES else ""
        detail += ", " + ", ".join(faults[:EXAMPLES]) + more
    return item(kind, not faults and bool(names), detail), equal


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_same.py BASE.lef NEW.lef")
    try:
        base = Abstract(sys.argv[1])
        new = Abstract(sys.argv[2])
    except Unreadable as error:
        print(f"{CHECK}: {error}  FAIL")
        print(f"{CHECK}: FAIL, cannot compare")
        sys.exit(1)
    print(f"{CHECK}: {new.path} against {base.path}")
    results = []

    size = f"{microns(new.width)} by {microns(new.height)} um"
    if (new.width, new.height) == (base.width, base.height):
        results.append(item("size", True, size))
    else:
        results.append(item("size", False, f"{size}, the base is {microns(base.width)} by {microns(base.height)} um"))

    # Macro statements and the lines outside the macro
    changed = sorted(key for key in set(base.header) | set(new.header) if base.header.get(key) != new.header.get(key))
    changed = [key for key in changed if key != "SIZE"]
    results.append(item("header", not changed and base.macro == new.macro and base.outside == new.outside,
                        f"MACRO {new.macro}, {', '.join(sorted(new.header))}"
                        + (f", {', '.join(changed)} differ" if changed else "")
                        + ("" if base.outside == new.outside else ", the lines outside the macro differ")))

    passed, signal_count = compare_pins(base, new, False)
    results.append(passed)
    passed, supply_count = compare_pins(base, new, True)
    results.append(passed)

    # The chip routes over the bands, so the openings must be the base's, edge for edge
    base_openings = base.m7_openings()
    new_openings = new.m7_openings()
    if new_openings == base_openings:
        results.append(item("M7 openings", bool(new_openings), f"{len(new_openings)} equal to the base's"))
    else:
        lost = [span for span in base_openings if span not in new_openings]
        gained = [span for span in new_openings if span not in base_openings]
        detail = f"{len(new_openings)} where the base has {len(base_openings)}"
        if lost:
            detail += ", not open as in the base: " + ", ".join(f"x {microns(a)} to {microns(b)}" for a, b in lost[:EXAMPLES])
        if gained:
            detail += ", open only here: " + ", ".join(f"x {microns(a)} to {microns(b)}" for a, b in gained[:EXAMPLES])
        results.append(item("M7 openings", False, detail))

    # Obstructions may differ inside the outline
    outside = [(layer, rect) for layer, rects in new.obstructions.items() for rect in rects
               if rect[0] < 0 or rect[1] < 0 or rect[2] > new.width or rect[3] > new.height]
    results.append(item("obstructions", not outside,
                        f"{count(sum(map(len, new.obstructions.values())), 'rectangle')} on {count(len(new.obstructions), 'layer')}"
                        + (f", {len(outside)} outside the outline, such as {outside[0][0]} {rect_text(outside[0][1])}"
                           if outside else ", all inside the outline")))
    differing = []
    for layer in sorted(set(base.obstructions) | set(new.obstructions)):
        base_rects = sorted(base.obstructions.get(layer, []))
        new_rects = sorted(new.obstructions.get(layer, []))
        if base_rects == new_rects:
            continue
        differing.append(layer)
        only_base = [rect for rect in base_rects if rect not in new_rects]
        only_new = [rect for rect in new_rects if rect not in base_rects]
        examples = [f"base only {rect_text(rect)}" for rect in only_base[:EXAMPLES]]
        examples += [f"new only {rect_text(rect)}" for rect in only_new[:EXAMPLES]]
        print(f"{CHECK}: obstruction {layer:<6} {count(len(new_rects), 'rectangle')} where the base has {len(base_rects)},"
              f" {'; '.join(examples)}")
    if differing:
        obstruction_note = f"obstructions differ on {count(len(differing), 'layer')} ({', '.join(differing)})"
    else:
        obstruction_note = "obstructions equal"

    failed = results.count(False)
    if failed:
        print(f"{CHECK}: FAIL, {failed} of {len(results)} items differ from {base.path}, {obstruction_note}")
        sys.exit(1)
    print(f"{CHECK}: PASS, {new.path} has the size, {signal_count} signal pins, {supply_count} supply pins and"
          f" {len(new_openings)} M7 openings of {base.path}, {obstruction_note}")


if __name__ == "__main__":
    main()
