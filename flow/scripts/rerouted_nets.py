"""Nets whose routing differs between two DEFs of the block, split into the nets of a metal change
and the neighbours that the router moved, from the change's connection list.

Usage: rerouted_nets.py START.def FINAL.def CONNECTIONS.tsv
"""

import sys

from via_landings import net_texts


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: rerouted_nets.py START.def FINAL.def CONNECTIONS.tsv")
    # DEF escapes the brackets of flattened names, the connection list does not
    old = {name.replace("\\", ""): text for name, text in net_texts(sys.argv[1]).items()}
    new = {name.replace("\\", ""): text for name, text in net_texts(sys.argv[2]).items()}
    change = set()
    rows = open(sys.argv[3]).read().splitlines()
    if not rows or rows[0].split("\t") != ["instance", "pin", "net_before", "net_after"]:
        sys.exit(f"rerouted_nets: {sys.argv[3]} is not a connection list")
    for row in rows[1:]:
        fields = row.split("\t")
        change.update(net for net in fields[2:4] if net not in ("", "-"))
    differing = sorted(name for name in set(old) | set(new) if old.get(name) != new.get(name))
    neighbours = [name for name in differing if name not in change]
    unrouted = sorted(change - set(differing))
    for name in sorted(change & set(differing)):
        print(f"change {name}")
    for name in neighbours:
        print(f"neighbour {name}")
    print(f"# {len(differing)} nets differ: {len(differing) - len(neighbours)} of the change, {len(neighbours)} neighbours; "
          f"{len(unrouted)} nets of the change unchanged in the DEF: {' '.join(unrouted) or 'none'}")


if __name__ == "__main__":
    main()
