#!/usr/bin/env python3
"""Static IR drop of both levels added per rail."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
MOST_RAIL_PCT = 3.0
LEVELS = {"slice": ("acl_slice", 1.0), "top": ("acl_top", 2.0)}
# Rounding of the report's per-rail text against its own figure
FIGURE_TOLERANCE_PCT = 0.001


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_level(level, path, layout, failures):
    """Return the drop of each rail from one sign-off report, or None where it can't be read."""
    design, share = LEVELS[level]
    print(f"Reading the {level} report {path}")
    drops = dict.fromkeys(RAILS)

    def fail(text):
        print(f"  FAIL  {level}: {text}")
        failures.append(f"{level}: {text}")

    # Read the report and its IR section
    if not Path(path).is_file():
        fail(f"{path} is missing")
        return drops
    try:
        report = json.loads(Path(path).read_text())
    except ValueError as error:
        fail(f"{path} is not JSON ({error})")
        return drops
    if report.get("top") != design:
        fail(f"the report is of {report.get('top')!r}, not {design}")
    section = report.get("checks", {}).get("ir")
    if "ir" in report.get("not_run", []) or not section:
        fail("the report has no ir check")
        return drops
    if section.get("status") not in ("pass", "fail"):
        fail(f"the ir check ended as {section.get('status')!r}")

    # Match the report to the layout it should judge
    if layout:
        if not Path(layout).is_file():
            fail(f"{layout} is missing")
        elif sha256(layout) not in report.get("inputs", {}).values():
            fail(f"the report was not made from {layout} as it is now")
        else:
            print(f"  pass  {level}: made from {layout} as it is now")

    # Take each rail's drop from its item
    items = {item.get("name"): item for item in section.get("items", [])}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        match = re.match(r"\s*(-?[0-9.]+(?:[eE]-?\d+)?)\s*%", item.get("text", "")) if item else None
        if not match:
            fail(f"no drop figure for {rail}")
            continue
        drops[rail] = float(match.group(1))
        ok = drops[rail] <= share
        print(f"  {'pass' if ok else 'FAIL'}  {level} {rail}: {drops[rail]:.4f}% (share at most {share:g}%)")
        if not ok:
            failures.append(f"{level} {rail} over its share")

    # Hold the worst rail to the report's own figure
    figure = section.get("figures", {}).get("ir_drop_pct", {}).get("value")
    read = [drop for drop in drops.values() if drop is not None]
    if figure is None:
        fail("no ir_drop_pct figure")
    elif len(read) == len(RAILS) and abs(max(read) - figure) > FIGURE_TOLERANCE_PCT:
        fail(f"the worst rail {max(read):.4f}% differs from ir_drop_pct {figure:.4f}%")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="report.json of the slice's layout sign-off")
    parser.add_argument("--top", required=True, help="report.json of the top's layout sign-off")
    parser.add_argument("--slice-def", help="the routed slice DEF that the slice report must have read")
    parser.add_argument("--top-def", help="the routed top DEF that the top report must have read")
    args = parser.parse_args()

    failures = []
    drops = {"slice": read_level("slice", args.slice, args.slice_def, failures),
             "top": read_level("top", args.top, args.top_def, failures)}

    # Add the levels per rail
    print("Sum per rail")
    for rail in RAILS:
        parts = [drops[level][rail] for level in LEVELS]
        if None in parts:
            print(f"  FAIL  {rail}: not every level has a figure")
            failures.append(f"{rail} sum")
            continue
        total = sum(parts)
        ok = total <= MOST_RAIL_PCT
        print(f"  {'pass' if ok else 'FAIL'}  {rail}: {' + '.join(f'{part:.4f}' for part in parts)} = {total:.4f}% "
              f"(at most {MOST_RAIL_PCT:g}%)")
        if not ok:
            failures.append(f"{rail} sum")

    if failures:
        print(f"FAIL: {len(failures)} checks failed")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
