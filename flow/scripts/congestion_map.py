#!/usr/bin/env python3
"""Estimated routing demand (RUDY) of a placed DEF on a grid of bins, as a PNG and a summary.

Each net of up to --max-pins pins spreads the half perimeter of its pins' bounding box evenly over
the box. Pins are taken at their cells' origins and at the ports. The macros' pins would all fall on
their origins, so their pins are left out (--skip). A bin's demand is given as um of
wire per um2, against the supply of the signal layers M2 to M7 with a fifth kept back.
"""

import argparse
import re
import struct
import sys
import zlib

# M2 to M7 track pitches of the kit in um, a fifth of each kept back as in global routing
PITCHES = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
SUPPLY = sum(0.8 / pitch for pitch in PITCHES.values())


def read_def(path):
    units = 1000.0
    places = {}
    ports = {}
    nets = []
    section = None
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        sys.exit("congestion_map: no DIEAREA in the DEF")
    die = [int(value) / units for value in die.groups()]
    for statement in text.split(";"):
        words = statement.split()
        while len(words) >= 2 and words[0] == "END":
            section = None
            words = words[2:]
        if words and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            words = words[2:]
        if not words or words[0] != "-":
            continue
        if section == "COMPONENTS":
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
            if placed:
                places[words[1]] = (int(placed.group(1)) / units, int(placed.group(2)) / units)
        elif section == "PINS":
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
            if placed:
                ports[words[1]] = (int(placed.group(1)) / units, int(placed.group(2)) / units)
        elif section == "NETS":
            if "+ USE CLOCK" in statement or "+ USE POWER" in statement or "+ USE GROUND" in statement:
                continue
            pins = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            nets.append(pins)
    if not places or not nets:
        sys.exit(f"congestion_map: {len(places)} placed cells and {len(nets)} nets read from {path}")
    return die, places, ports, nets


def colour(share):
    share = max(0.0, min(1.0, share))
    stops = [(0.0, (20, 30, 120)), (0.4, (30, 160, 200)), (0.7, (240, 220, 40)), (1.0, (220, 20, 20))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                    for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--scale", type=int, default=4, help="pixels a bin")
    parser.add_argument("--max-pins", type=int, default=100)
    parser.add_argument("--skip", default=r"\.u_macro$", help="instances whose pins are left out (regex)")
    parser.add_argument("--full", type=float, default=1.0, help="share of the supply drawn red")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                        help="also give the peak and mean demand inside this box, in um")
    args = parser.parse_args()

    die, places, ports, nets = read_def(args.def_file)
    x0, y0, x1, y1 = die
    columns = int((x1 - x0) / args.bin) + 1
    lines = int((y1 - y0) / args.bin) + 1
    demand = [[0.0] * columns for _ in range(lines)]
    counted = 0
    skip = re.compile(args.skip)
    for pins in nets:
        points = []
        for inst, _ in pins:
            if inst == "PIN" or skip.search(inst):
                continue
            if inst in places:
                points.append(places[inst])
        points += [ports[pin] for inst, pin in pins if inst == "PIN" and pin in ports]
        if len(points) < 2 or len(pins) > args.max_pins:
            continue
        counted += 1
        left = min(x for x, _ in points)
        right = max(x for x, _ in points)
        bottom = min(y for _, y in points)
        top = max(y for _, y in points)
        width = max(right - left, args.bin)
        height = max(top - bottom, args.bin)
        density = (width + height) / (width * height)
        for row in range(int((bottom - y0) / args.bin), min(lines, int((bottom - y0 + height) / args.bin) + 1)):
            for column in range(int((left - x0) / args.bin), min(columns, int((left - x0 + width) / args.bin) + 1)):
                demand[row][column] += density
    shares = [[value / SUPPLY for value in row] for row in demand]
    peak = max(max(row) for row in shares)
    hot = sorted(((shares[row][column], column, row) for row in range(lines) for column in range(columns)),
                 reverse=True)[:5]

    pixels = []
    for row in reversed(range(lines)):
        for _ in range(args.scale):
            for column in range(columns):
                pixels.extend([colour(shares[row][column] / args.full)] * args.scale)
    write_png(args.png, pixels, columns * args.scale, lines * args.scale)
    print(f"congestion_map: {counted} nets, {columns} x {lines} bins of {args.bin} um, peak {100 * peak:.1f}% of supply")
    if args.window:
        wx1, wy1, wx2, wy2 = args.window
        inside = [shares[row][column] for row in range(lines) for column in range(columns)
                  if wx1 <= x0 + (column + 0.5) * args.bin <= wx2 and wy1 <= y0 + (row + 0.5) * args.bin <= wy2]
        if not inside:
            sys.exit("congestion_map: the window holds no bin")
        print(f"congestion_map: window ({wx1:g}, {wy1:g}) to ({wx2:g}, {wy2:g}) um: peak {100 * max(inside):.1f}%, "
              f"mean {100 * sum(inside) / len(inside):.1f}% over {len(inside)} bins")
    for share, column, row in hot:
        print(f"congestion_map: {100 * share:.1f}% at ({x0 + (column + 0.5) * args.bin:.1f}, {y0 + (row + 0.5) * args.bin:.1f}) um")


if __name__ == "__main__":
    main()
