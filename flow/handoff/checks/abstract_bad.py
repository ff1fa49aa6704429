#!/usr/bin/env python3
"""Faulty copies of the LEF abstract, on which the abstract check must fail."""

import re
import sys


def pin_block(text, name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"abstract_bad: no pin {name}")
    return match


def m7_obstruction(text):
    match = re.search(r"^    LAYER M7 ;\n((?:\s+RECT .*\n)+)", text[text.index("\n  OBS\n"):], re.M)
    if not match:
        sys.exit("abstract_bad: no M7 obstruction")
    start = text.index("\n  OBS\n") + match.start(1)
    rects = [[float(v) for v in line.split()[1:5]] for line in match.group(1).splitlines()]
    return start, start + len(match.group(1)), rects


def write_rects(text, start, end, rects):
    lines = "".join(f"     RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;\n" for x1, y1, x2, y2 in rects)
    return text[:start] + lines + text[end:]


def move_pin(text, name, distance):
    match = pin_block(text, name)

    def shift(rect):
        x1, y1, x2, y2 = (float(v) for v in rect.groups())
        return f"RECT  {x1 + distance:.3f} {y1:.3f} {x2 + distance:.3f} {y2:.3f} ;"

    block = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", shift, match.group(0))
    return text[:match.start()] + block + text[match.end():]


def flip_direction(text, name):
    match = pin_block(text, name)
    block = match.group(0)
    flipped = {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}
    block = re.sub(r"DIRECTION (\w+) ;", lambda found: f"DIRECTION {flipped.get(found.group(1), 'INPUT')} ;", block)
    return text[:match.start()] + block + text[match.end():]


# The obstructions on either side of open band INDEX become one
def close_band(text, index):
    start, end, rects = m7_obstruction(text)
    rects.sort()
    if index + 1 >= len(rects):
        sys.exit(f"abstract_bad: no band {index}")
    rects[index][2] = rects[index + 1][2]
    del rects[index + 1]
    return write_rects(text, start, end, rects)


# Every open band narrower by AMOUNT on each side
def narrow_bands(text, amount):
    start, end, rects = m7_obstruction(text)
    rects.sort()
    for position, rect in enumerate(rects):
        if position > 0:
            rect[0] -= amount
        if position < len(rects) - 1:
            rect[2] += amount
    return write_rects(text, start, end, rects)


# Every rectangle of LAYER's obstruction ends AMOUNT short of its east side
def trim_obstruction(text, layer, amount):
    obs = text.index("\n  OBS\n")
    match = re.compile(rf"^    LAYER {re.escape(layer)} ;\n((?:\s+RECT .*\n)+)", re.M).search(text, obs)
    if not match:
        sys.exit(f"abstract_bad: no {layer} obstruction")
    rects = [[float(v) for v in line.split()[1:5]] for line in match.group(1).splitlines()]
    for rect in rects:
        rect[2] -= amount
    return write_rects(text, match.start(1), match.end(1), rects)


# The outline wider by AMOUNT
def widen(text, amount):
    match = re.search(r"^  SIZE (\S+) BY (\S+) ;$", text, re.M)
    if not match:
        sys.exit("abstract_bad: no SIZE")
    size = f"  SIZE {float(match.group(1)) + amount:.3f} BY {match.group(2)} ;"
    return text[:match.start()] + size + text[match.end():]


def main():
    fault, source, *values, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    if fault == "move_pin":
        text = move_pin(text, values[0], float(values[1]))
    elif fault == "flip_direction":
        text = flip_direction(text, values[0])
    elif fault == "close_band":
        text = close_band(text, int(values[0]))
    elif fault == "narrow_bands":
        text = narrow_bands(text, float(values[0]))
    elif fault == "trim_obstruction":
        text = trim_obstruction(text, values[0], float(values[1]))
    elif fault == "widen":
        text = widen(text, float(values[0]))
    else:
        sys.exit(f"abstract_bad: unknown fault {fault}")
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
