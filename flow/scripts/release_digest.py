"""Digest of a release's results, and its check against a rebuild.

Run as: release_digest.py write|check [--target TARGET] DIGEST RELEASE:KIND=PATH ...
KIND is synth_netlist, final_netlist, final_def or gds. Netlists and DEFs are hashed whole, since
they hold no date. A GDS is hashed layer by layer on its flattened, merged shapes and texts, which
leaves out the dates in its headers. A written digest names TARGET, the make target that writes
it (release_digest unless given).
"""

import hashlib
import os
import sys

KINDS = ("synth_netlist", "final_netlist", "final_def", "gds")
LAYER_NAMES = {(1, 0): "well", (2, 0): "fin", (7, 0): "gate", (8, 0): "dummy", (10, 0): "gcut",
               (11, 0): "active", (12, 0): "nselect", (13, 0): "pselect", (16, 0): "LIG",
               (17, 0): "LISD", (18, 0): "V0", (19, 0): "M1", (21, 0): "V1", (20, 0): "M2",
               (25, 0): "V2", (30, 0): "M3", (35, 0): "V3", (40, 0): "M4", (45, 0): "V4",
               (50, 0): "M5", (55, 0): "V5", (60, 0): "M6", (65, 0): "V6", (70, 0): "M7",
               (75, 0): "V7", (80, 0): "M8", (85, 0): "V8", (90, 0): "M9", (95, 0): "V9",
               (88, 0): "SDT", (97, 0): "SLVT", (98, 0): "LVT", (100, 0): "boundary",
               (101, 0): "text"}


def fail(message):
    print(f"release_digest: FAIL, {message}")
    sys.exit(1)


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_sums(path):
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells, not one")
    top = layout.top_cell()
    sums = {"top_cell": hashlib.sha256(top.name.encode()).hexdigest()}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        digest = hashlib.sha256()
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        for polygon in sorted(polygon.to_s() for polygon in region.each()):
            digest.update(polygon.encode() + b"\n")
        digest.update(b"texts\n")
        texts = db.Texts(top.begin_shapes_rec(index))
        for text in sorted(f"{text.string} {text.x} {text.y}" for text in texts.each()):
            digest.update(text.encode() + b"\n")
        key = (info.layer, info.datatype)
        label = f"{key[0]}/{key[1]}"
        if key in LAYER_NAMES:
            label += f"_{LAYER_NAMES[key]}"
        sums[f"layer_{label}"] = digest.hexdigest()
    return sums


def item_sums(kind, path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    if kind == "gds":
        return gds_sums(path)
    return {"file": file_sum(path)}


def parse_items(words):
    items = []
    for word in words:
        if ":" not in word or "=" not in word:
            fail(f"'{word}' is not RELEASE:KIND=PATH")
        release, rest = word.split(":", 1)
        kind, path = rest.split("=", 1)
        if kind not in KINDS:
            fail(f"'{kind}' is not one of {', '.join(KINDS)}")
        items.append((release, kind, path))
    if not items:
        fail("no files given")
    return items


def read_digest(path):
    entries = {}
    if not os.path.isfile(path):
        fail(f"the digest {path} is missing")
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4 or len(fields[3]) != 64:
                fail(f"{path} line {number} cannot be read: {line.strip()}")
            entries[tuple(fields[:3])] = fields[3]
    if not entries:
        fail(f"{path} holds no entry")
    return entries


def main():
    usage = "usage: release_digest.py write|check [--target TARGET] DIGEST RELEASE:KIND=PATH ..."
    arguments = sys.argv[1:]
    if not arguments or arguments[0] not in ("write", "check"):
        fail(usage)
    mode = arguments.pop(0)
    target = "release_digest"
    if arguments[:1] == ["--target"]:
        if len(arguments) < 2:
            fail(usage)
        target = arguments[1]
        arguments = arguments[2:]
    if len(arguments) < 2:
        fail(usage)
    digest_path = arguments[0]
    items = parse_items(arguments[1:])

    computed = {}
    for release, kind, path in items:
        for item, value in item_sums(kind, path).items():
            computed[(release, kind, item)] = value
        print(f"release_digest: {release} {kind} {path} read")

    if mode == "write":
        with open(digest_path, "w") as channel:
            channel.write(f"# Written by flow/scripts/release_digest.py (make {target}); do not edit.\n")
            channel.write("# release  result  item  SHA-256\n")
            for key in sorted(computed):
                channel.write(f"{key[0]} {key[1]} {key[2]} {computed[key]}\n")
        print(f"release_digest: wrote {len(computed)} items to {digest_path}")
        return

    expected = read_digest(digest_path)
    given = {(release, kind) for release, kind, _ in items}
    wanted = {key[:2] for key in expected}
    for release, kind in sorted(wanted - given):
        print(f"release_digest: {release} {kind}: in the digest but not given  FAIL")
    differing = 0
    for key in sorted(set(expected) | set(computed)):
        if key[:2] not in given:
            continue
        if key not in expected:
            print(f"release_digest: {' '.join(key)}: not in the digest  FAIL")
            differing += 1
        elif key not in computed:
            print(f"release_digest: {' '.join(key)}: missing from the rebuild  FAIL")
            differing += 1
        elif expected[key] != computed[key]:
            print(f"release_digest: {' '.join(key)}: {computed[key][:12]} against {expected[key][:12]}  FAIL")
            differing += 1
    if differing or wanted - given:
        fail(f"{differing} of {len(expected)} items differ from {digest_path}, "
             f"{len(wanted - given)} results not given")
    print(f"release_digest: PASS, {len(computed)} items equal to {digest_path}")


main()
