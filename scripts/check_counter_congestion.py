#!/usr/bin/env python3
"""Global route overflow near the counter macros."""

import argparse
import re
import sys
from pathlib import Path

COUNTER = "fakeregfile_128x64"
COUNTER_COUNT = 16
MARGIN_UM = 20.0
NUMBER = r"(-?[0-9.]+(?:[eE][-+]?\d+)?)"
BBOX = re.compile(rf"bbox\s*=\s*\(\s*{NUMBER}\s*,\s*{NUMBER}\s*\)\s*-\s*\(\s*{NUMBER}\s*,\s*{NUMBER}\s*\)")


def read_lef_size(path, macro):
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words and words[0] == "SIZE":
                return float(words[1]), float(words[3])
    raise ValueError(f"{path}: no SIZE of {macro}")


def read_counters(path, size):
    """Return the box of every counter macro in a DEF, from its COMPONENTS alone."""
    units, boxes, inside = None, [], False
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                inside = True
            elif inside and line.startswith("END COMPONENTS"):
                break
            elif inside and f" {COUNTER} " in line:
                match = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not match or units is None:
                    raise ValueError(f"{path}: unplaced counter macro: {line.strip()}")
                x, y = int(match.group(1)) / units, int(match.group(2)) / units
                width, height = size
                if match.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                boxes.append((x, y, x + width, y + height))
    if not inside:
        raise ValueError(f"{path}: no COMPONENTS section")
    return boxes


def read_markers(path):
    """Return the overflowing gcell edges of a congestion report: direction, box and figures."""
    text = Path(path).read_text(errors="replace")
    markers = []
    for block in re.split(r"^violation type:", text, flags=re.M)[1:]:
        lines = block.splitlines()
        bbox = BBOX.search(block)
        if not bbox:
            raise ValueError(f"{path}: a marker without a bbox: {lines[0].strip()}")
        figures = next((line for line in lines if "capacity:" in line), "")
        values = {key: int(value) for key, value in re.findall(r"(\w+):(-?\d+)\b", figures)}
        markers.append({
            "direction": lines[0].strip(),
            "box": tuple(float(value) for value in bbox.groups()),
            "values": values,
        })
    if text.strip() and not markers:
        raise ValueError(f"{path}: text but no markers")
    return markers


def overflow(marker):
    """Tracks over capacity: the report's own third figure where given, else usage less capacity."""
    values = marker["values"]
    extra = [value for key, value in values.items() if key not in ("capacity", "usage")]
    if extra:
        return extra[-1]
    return values.get("usage", 0) - values.get("capacity", 0)


def overlaps(box, area):
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="congestion report of the top's final global route")
    parser.add_argument("--def", dest="def_file", required=True, help="top DEF with the counter macros placed")
    parser.add_argument("--lef", required=True, help=f"LEF of {COUNTER}")
    args = parser.parse_args()

    # Read every input
    for path in (args.report, args.def_file, args.lef):
        if not Path(path).is_file():
            print(f"FAIL: {path} is missing")
            return 1
    try:
        size = read_lef_size(args.lef, COUNTER)
        print(f"Reading the counter macros from {args.def_file}")
        counters = read_counters(args.def_file, size)
        print(f"Reading overflow from {args.report}")
        markers = read_markers(args.report)
    except ValueError as error:
        print(f"FAIL: {error}")
        return 1

    # Grow the counter block
    failures = []
    print(f"  {'pass' if len(counters) == COUNTER_COUNT else 'FAIL'}  {len(counters)} {COUNTER} macros, "
          f"expected {COUNTER_COUNT}")
    if len(counters) != COUNTER_COUNT:
        failures.append("counters")
    if not counters:
        print("FAIL: no counter macro to measure around")
        return 1
    block = (min(box[0] for box in counters), min(box[1] for box in counters),
             max(box[2] for box in counters), max(box[3] for box in counters))
    area = (block[0] - MARGIN_UM, block[1] - MARGIN_UM, block[2] + MARGIN_UM, block[3] + MARGIN_UM)
    print(f"  note  counter block ({block[0]:.2f}, {block[1]:.2f}) to ({block[2]:.2f}, {block[3]:.2f}) um, "
          f"searched ({area[0]:.2f}, {area[1]:.2f}) to ({area[2]:.2f}, {area[3]:.2f}) um")

    # Judge the overflow inside
    near = [marker for marker in markers if overlaps(marker["box"], area)]
    far = len(markers) - len(near)
    tracks = sum(overflow(marker) for marker in near)
    for marker in near[:10]:
        box = marker["box"]
        figures = " ".join(f"{key}:{value}" for key, value in marker["values"].items())
        print(f"        {marker['direction']} at ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}) um, "
              f"{figures}")
    if len(near) > 10:
        print(f"        and {len(near) - 10} more")
    print(f"  {'pass' if not near else 'FAIL'}  {len(near)} overflowing gcell edges within {MARGIN_UM:g} um of "
          f"the counter block ({tracks} tracks over); {far} elsewhere")
    if near:
        failures.append("overflow near the counters")

    if failures:
        print(f"FAIL: {', '.join(failures)}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
