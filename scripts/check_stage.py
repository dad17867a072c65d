#!/usr/bin/env python3
"""Stage gate of the continuous integration run."""

import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    if path and Path(path).exists():
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def check_timing(text, failures):
    seen = 0
    for kind, corner, worst in re.findall(r"^(setup|hold) (slow|fast): worst (-?[0-9.]+) ps", text, re.M):
        seen += 1
        print(f"  {kind} {corner}: worst {worst} ps")
        if float(worst) < 0:
            failures.append((f"{kind}_{corner}", f"worst {kind} slack {worst} ps at the {corner} corner"))
    if seen != 4:
        failures.append(("report", f"expected setup and hold at both corners, found {seen} lines"))
    limits = re.search(r"^limits: (\d+) slew, (\d+) capacitance, (\d+) fanout violations", text, re.M)
    if not limits:
        failures.append(("report", "no limits line"))
    elif any(int(count) for count in limits.groups()):
        failures.append(("limits", limits.group(0)))


def check_global_route(text, failures):
    report = text.split("Final congestion report:")
    if len(report) < 2:
        failures.append(("overflow", "no final congestion report"))
        return
    total = re.search(r"^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+) /\s*(\d+) /\s*(\d+)", report[-1], re.M)
    if not total:
        failures.append(("overflow", "no total line in the congestion report"))
    elif any(int(count) for count in total.groups()):
        failures.append(("overflow", f"global route overflow {total.group(3)}"))
    else:
        print("  global route overflow: 0")


def check_detailed_route(text, failures):
    counts = re.findall(r"Number of violations = (\d+)", text)
    if not counts:
        failures.append(("drc", "no router violation count"))
    elif int(counts[-1]):
        failures.append(("drc", f"{counts[-1]} router violations"))
    else:
        print("  router violations: 0")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--key", required=True, help="prefix of this stage's rows in the pending list")
    parser.add_argument("--timing", help="stage timing report")
    parser.add_argument("--grt-log", help="global route log")
    parser.add_argument("--route-log", help="detailed route log")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    # Read every named input
    failures = []
    for name, path, check in (("timing", args.timing, check_timing),
                              ("global route", args.grt_log, check_global_route),
                              ("detailed route", args.route_log, check_detailed_route)):
        if path is None:
            continue
        print(f"{args.key}: {name} from {path}")
        if not Path(path).exists():
            failures.append(("input", f"{path} is missing"))
            continue
        check(Path(path).read_text(errors="replace"), failures)

    # Hold each failure to the pending list
    keys = pending_keys(args.pending)
    open_items = 0
    for item, text in failures:
        key = f"{args.key}_{item}"
        if key in keys:
            print(f"  OPEN  {key}: {text}")
        else:
            print(f"  FAIL  {key}: {text}")
            open_items += 1
    if open_items:
        print(f"{args.key}: {open_items} failures not in {args.pending}")
        return 1
    print(f"{args.key}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
