#!/usr/bin/env python3
"""Run bench lines of design.json with a bound check and judge each run."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ERROR_MARKS = ("GATING FAIL", "LOCKSTEP MISMATCH", "BENCH FAIL")


def judge(log_text, status, summary):
    lines = log_text.splitlines()
    own = [line for line in lines if line.startswith(summary)]
    bench = [line for line in lines if line.strip() and not line.startswith(summary)]
    if status == 124:
        return False, "timed out"
    if not own:
        return False, f"no {summary} line, exit {status}"
    counts = [int(count) for count in re.findall(r"(\d+) (?:failures|mismatches)", own[-1])]
    reasons = []
    if not bench or bench[-1].strip() != "BENCH PASS":
        reasons.append("BENCH PASS is not the last bench line")
    if status != 0:
        reasons.append(f"exit {status}")
    if not counts or any(counts):
        reasons.append("failures in the check")
    return not reasons, ", ".join(reasons)


def run_line(args, number, plusargs):
    log_path = os.path.join(args.out, f"line{number}.log")
    command = args.command + plusargs.split() + args.append.split()
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write("# " + " ".join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = 124
    seconds = time.monotonic() - start
    text = open(log_path).read()
    passed, reason = judge(text, status, args.summary)
    summary = [line for line in text.splitlines() if line.startswith(args.summary)]
    detail = summary[-1][len(args.summary):].strip() if summary else "no summary"
    verdict = "PASS" if passed else "FAIL"
    report = [f"{args.check}: line {number} ({plusargs}): {detail}, {seconds:.1f} s  {verdict}"]
    if not passed:
        report.append(f"{args.check}: line {number}: {reason}, see {log_path}")
        marked = [line for line in text.splitlines() if any(mark in line for mark in ERROR_MARKS)]
        report += [f"  {line.strip()}" for line in marked[:4]]
    return passed, report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--lines", default="", help="bench line numbers from 1, all when empty")
    parser.add_argument("--append", default="")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--timeout", type=float, default=300)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--failures", help="failures found before the runs, one a line")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    args.command = [word for word in args.command if word != "--"]

    bench_lines = json.load(open(args.design))["bench"]["plusargs"]
    chosen = [int(word) for word in args.lines.split()] if args.lines.strip() else range(1, len(bench_lines) + 1)
    for number in chosen:
        if not 1 <= number <= len(bench_lines):
            print(f"{args.check}: FAIL, no bench line {number} in {args.design}")
            return 1
    os.makedirs(args.out, exist_ok=True)

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda number: run_line(args, number, bench_lines[number - 1]), chosen))
    for _, report in results:
        print("\n".join(report), flush=True)

    early = []
    if args.failures:
        early = [line.rstrip("\n") for line in open(args.failures) if line.strip()]
        for line in early:
            print(line)
    failed = sum(1 for passed, _ in results if not passed)
    seconds = time.monotonic() - start
    if failed or early:
        print(f"{args.check}: FAIL, {failed} of {len(results)} bench lines failed, {len(early)} failures before the runs, "
              f"{seconds:.0f} s")
        return 1
    print(f"{args.check}: PASS, {len(results)} of {len(results)} bench lines, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
