"""Routed wire length of each listed net of a DEF, in um, as TSV (net, length, layers).

Usage: net_lengths.py FINAL.def NETS_FILE, where NETS_FILE has one net a line, or lines
"change NET" as the routing stage of a metal change writes them. A net of the list that the DEF
does not hold stops the script.
"""

import re
import sys

WIRE = re.compile(r"(?:ROUTED|NEW) (M\d) \( (\S+) (\S+) (?:\S+ )?\) \( (\S+) (\S+) (?:\S+ )?\)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: net_lengths.py FINAL.def NETS_FILE")
    wanted = []
    for line in open(sys.argv[2]):
        words = line.split()
        if words:
            wanted.append(words[-1].replace("\\", ""))
    lengths = {net: 0.0 for net in wanted}
    layers = {net: set() for net in wanted}
    units = 1000
    net = None
    inside = False
    seen = set()
    for line in open(sys.argv[1]):
        words = line.split()
        if words[:1] == ["UNITS"]:
            units = int(words[3])
        elif words[:1] == ["NETS"]:
            inside = True
        elif words[:2] == ["END", "NETS"]:
            break
        elif inside:
            if words[:1] == ["-"]:
                net = words[1].replace("\\", "")
                seen.add(net)
            if net in lengths:
                for match in WIRE.finditer(line):
                    layer, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    lengths[net] += (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / units
                    layers[net].add(layer)
    # A net left with one pin, such as a tie net whose last load the change took, has no wire
    unknown = [name for name in wanted if name not in seen]
    if unknown:
        sys.exit(f"net_lengths: {', '.join(unknown[:5])} not in {sys.argv[1]}")
    for name in wanted:
        used = ",".join(sorted(layers[name], key=lambda layer: int(layer[1:]))) or "none"
        print(f"{name}\t{lengths[name]:.1f}\t{used}")


if __name__ == "__main__":
    main()
