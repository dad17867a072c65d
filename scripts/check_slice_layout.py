#!/usr/bin/env python3
"""Slice utilization and channel check."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

UTILIZATION_PCT = 62.0
# Allow 2 points at placement and after routing
# Rounding the outline to whole 2.16 um steps lowers the figure by up to 0.7 points. Port buffers and placement
# repair add about one point, and the clock tree and hold buffers about one more.
UTILIZATION_TOLERANCE = 2.0
MOST_CHANNEL_UM = 12.0
SLICE = "acl_slice"
PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, text):
        print(("  pass  " if ok else "  FAIL  ") + text)
        if not ok:
            self.items.append(text)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE" and macro not in sizes:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and words[1:] == [macro]:
                    macro = None
    return sizes


def read_def(path):
    """Read units, rows and components, and stop at the end of COMPONENTS."""
    units, rows, components = None, [], []
    inside = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if inside:
                if line.startswith("END COMPONENTS"):
                    break
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    name, master, x, y, orientation = match.groups()
                    components.append((name.replace("\\", ""), master, int(x), int(y), orientation))
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif line.startswith("COMPONENTS "):
                inside = True
    if units is None or not inside:
        raise ValueError(f"{path}: no units or no COMPONENTS section")
    return units, rows, components


def core_area(units, rows):
    """Area of the rows' extent, with the row height taken from the row pitch."""
    heights = sorted({row[1] for row in rows})
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    left = min(row[0] for row in rows)
    right = max(row[0] + row[2] * row[3] for row in rows)
    return (right - left) * (heights[-1] + pitch - heights[0]) / units / units


def check_utilization(stage, path, sizes, failures):
    print(f"Slice utilization at {stage}, from {path}")
    try:
        units, rows, components = read_def(path)
    except (OSError, ValueError) as error:
        failures.check(False, f"{stage}: {error}")
        return
    if not rows:
        failures.check(False, f"{stage}: no rows")
        return
    core = core_area(units, rows)
    cell_area = macro_area = 0.0
    cells = 0
    unknown = set()
    for _, master, _, _, _ in components:
        if master.startswith(PHYSICAL_ONLY):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master.endswith(tuple(f"_ASAP7_75t_{flavour}" for flavour in ("R", "L", "SL", "SRAM"))):
            cell_area += width * height
            cells += 1
        else:
            macro_area += width * height
    failures.check(not unknown, f"{stage}: every instance has a LEF size ({len(unknown)} without: {sorted(unknown)[:5]})")
    utilization = 100.0 * (cell_area + macro_area) / core
    failures.check(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
                   f"{stage}: {cells} cells of {cell_area:.1f} um2 and macros of {macro_area:.1f} um2 over a core "
                   f"of {core:.1f} um2: {utilization:.1f}%, within {UTILIZATION_TOLERANCE:g} points of "
                   f"{UTILIZATION_PCT:g}%")
    print(f"  note  {stage}: cells alone over the core less the macros: "
          f"{100.0 * cell_area / (core - macro_area):.1f}%")


def check_channels(path, sizes, failures):
    print(f"Channels between slices, from {path}")
    try:
        units, _, components = read_def(path)
    except (OSError, ValueError) as error:
        failures.check(False, str(error))
        return
    if SLICE not in sizes:
        failures.check(False, f"a LEF size of {SLICE}")
        return
    columns = defaultdict(list)
    for name, master, x, y, orientation in components:
        if master != SLICE:
            continue
        width, height = sizes[SLICE]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        columns[x].append((y / units, y / units + height, name))
    failures.check(bool(columns), f"{sum(len(column) for column in columns.values())} {SLICE} instances placed")
    channels = 0
    for x in sorted(columns):
        column = sorted(columns[x])
        gaps = [upper[0] - lower[1] for lower, upper in zip(column, column[1:])]
        channels += len(gaps)
        failures.check(all(0.0 <= gap <= MOST_CHANNEL_UM for gap in gaps),
                       f"column at x {x / units:.2f} um, {len(column)} slices: channels of "
                       f"{', '.join(f'{gap:.3f}' for gap in gaps) or 'none'} um, at most {MOST_CHANNEL_UM:g} um")
    failures.check(channels > 0, f"{channels} channels measured")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--place-def", required=True, help="placed slice DEF")
    parser.add_argument("--final-def", required=True, help="routed slice DEF")
    parser.add_argument("--top-def", required=True, help="routed top DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and slice LEF files")
    args = parser.parse_args()

    missing = [path for path in [args.place_def, args.final_def, args.top_def] + args.lef if not Path(path).is_file()]
    if missing:
        print(f"FAIL: missing {', '.join(missing)}")
        return 1
    sizes = read_lef_sizes(args.lef)
    failures = Failures()
    check_utilization("placement", args.place_def, sizes, failures)
    check_utilization("routing", args.final_def, sizes, failures)
    check_channels(args.top_def, sizes, failures)
    if failures.items:
        print(f"FAIL: {len(failures.items)} checks failed")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
