"""Compares the setup paths of two layouts, endpoint by endpoint, from the reports of worst_paths.tcl."""

import argparse
import re
import sys

LINE = re.compile(r"^\s*(\d+)?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^])?\s*(.*)$")


def parse(path):
    """Returns {endpoint: figures} from one report."""
    paths = {}
    endpoint = None
    lines = []
    with open(path) as report:
        text = report.read().split("\n")
    for line in text + ["endpoint END"]:
        if line.startswith("endpoint "):
            if endpoint is not None:
                paths[endpoint] = figures(endpoint, lines)
            endpoint = line.split(" ", 1)[1]
            lines = []
        else:
            lines.append(line)
    paths.pop("END", None)
    return paths


def figures(endpoint, lines):
    if endpoint.endswith(": not found"):
        raise SystemExit(f"path_compare: {endpoint}")
    start = next((l.split(":", 1)[1].strip() for l in lines if l.startswith("Startpoint:")), None)
    slack_lines = [l for l in lines if "slack (" in l]
    if start is None or len(slack_lines) != 1:
        raise SystemExit(f"path_compare: no single path to {endpoint}")
    arrival_end = next(i for i, l in enumerate(lines) if "data arrival time" in l)
    rows = []
    for line in lines[:arrival_end]:
        match = LINE.match(line)
        if match:
            fanout, delay, time, edge, description = match.groups()
            rows.append((fanout, float(delay), float(time), description))
    launch = max(i for i, row in enumerate(rows)
                 if "input external delay" in row[3] or re.search(r"/CLK \(", row[3]))
    if "input external delay" in rows[launch][3]:
        launch_clock = rows[launch][2] - rows[launch][1]
        external = rows[launch][1]
    else:
        launch_clock = rows[launch][2]
        external = 0.0
    data = rows[launch + 1:]
    cell = sum(row[1] for row in data if row[0] is not None and not row[3].endswith("(in)"))
    wire = sum(row[1] for row in data if row[0] is None)
    stages = sum(1 for row in data if row[0] is not None and not row[3].endswith("(in)"))
    required_rows = []
    for line in lines[arrival_end + 1:]:
        if "data required time" in line:
            break
        match = LINE.match(line)
        if match:
            fanout, delay, time, edge, description = match.groups()
            required_rows.append((float(delay), float(time), description))
    edge_time = required_rows[0][1] if required_rows else 0.0
    capture_rows = [row for row in required_rows if re.search(r"/CLK \(", row[2]) or "output external delay" in row[2]]
    capture_clock = (capture_rows[-1][1] - edge_time) if capture_rows and "/CLK" in capture_rows[-1][2] else 0.0
    setup = sum(-row[0] for row in required_rows if "library setup time" in row[2] or "output external delay" in row[2])
    slack = float(slack_lines[0].split()[0])
    return {"start": start, "slack": slack, "launch": launch_clock, "external": external, "cell": cell,
            "wire": wire, "stages": stages, "capture": capture_clock, "setup": setup}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--endpoints", required=True)
    parser.add_argument("--moved", type=float, default=20.0)
    args = parser.parse_args()
    old = parse(args.old)
    new = parse(args.new)
    with open(args.endpoints) as listing:
        endpoints = [line.strip() for line in listing if line.strip()]
    print("endpoint\tstart_old\tstart_new\tslack_old\tslack_new\tmoved\tlaunch\tcapture\texternal\tcell\twire\tstages_old\tstages_new")
    for endpoint in endpoints:
        if endpoint not in old or endpoint not in new:
            raise SystemExit(f"path_compare: {endpoint} missing from a report")
        a, b = old[endpoint], new[endpoint]
        moved = b["slack"] - a["slack"]
        print("\t".join([endpoint, a["start"], b["start"], f"{a['slack']:.1f}", f"{b['slack']:.1f}", f"{moved:+.1f}",
                         f"{b['launch'] - a['launch']:+.1f}", f"{b['capture'] - a['capture']:+.1f}",
                         f"{b['external'] - a['external']:+.1f}", f"{b['cell'] - a['cell']:+.1f}",
                         f"{b['wire'] - a['wire']:+.1f}", str(a["stages"]), str(b["stages"])]))


if __name__ == "__main__":
    sys.exit(main())
