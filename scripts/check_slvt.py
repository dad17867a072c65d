#!/usr/bin/env python3
"""SLVT share check."""

import argparse
import re
import sys
from pathlib import Path

MOST_SLVT_PCT = 32.0
SLICE = "acl_slice"
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
SLVT_CELL = re.compile(r"_ASAP7_75t_SL$")
PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")


def count_cells(path):
    """Count the standard cells of a DEF's COMPONENTS by kind, and the slice instances."""
    counts = {"logic": 0, "slvt": 0, "physical": 0, "physical_slvt": 0, "slices": 0, "components": 0}
    inside = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return counts
            words = line.split()
            if len(words) < 3 or words[0] != "-":
                continue
            master = words[2]
            counts["components"] += 1
            if master == SLICE:
                counts["slices"] += 1
            if not STANDARD_CELL.search(master):
                continue
            slvt = bool(SLVT_CELL.search(master))
            if master.startswith(PHYSICAL_ONLY):
                counts["physical"] += 1
                counts["physical_slvt"] += slvt
            else:
                counts["logic"] += 1
                counts["slvt"] += slvt
    raise ValueError(f"{path}: no complete COMPONENTS section")


def share(slvt, cells):
    return 100.0 * slvt / cells if cells else float("nan")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-def", required=True, help="routed slice DEF")
    parser.add_argument("--top-def", required=True, help="routed top DEF, with the slices as blocks")
    args = parser.parse_args()

    # Count each level
    levels = {}
    for level, path in (("slice", args.slice_def), ("top", args.top_def)):
        print(f"Reading {level} cells from {path}")
        if not Path(path).is_file():
            print(f"FAIL: {path} is missing")
            return 1
        try:
            levels[level] = count_cells(path)
        except ValueError as error:
            print(f"FAIL: {error}")
            return 1

    # Scale the slice by its instances in the top
    slices = levels["top"]["slices"]
    levels["chip"] = {key: levels["top"][key] + slices * levels["slice"][key]
                      for key in ("logic", "slvt", "physical", "physical_slvt")}

    # Judge the share without fill, taps and decaps, and show it with them
    print(f"Cells counted: standard cells placed, without physical-only cells ({'*, '.join(PHYSICAL_ONLY)}*);"
          f" the chip is the top plus {slices} slices")
    failures = []
    for level in ("slice", "top", "chip"):
        counts = levels[level]
        logic_share = share(counts["slvt"], counts["logic"])
        all_cells = counts["logic"] + counts["physical"]
        all_share = share(counts["slvt"] + counts["physical_slvt"], all_cells)
        ok = counts["logic"] > 0 and logic_share <= MOST_SLVT_PCT
        print(f"  {'pass' if ok else 'FAIL'}  {level}: {counts['slvt']} SLVT of {counts['logic']} cells, "
              f"{logic_share:.2f}% (at most {MOST_SLVT_PCT:g}%); with {counts['physical']} physical-only cells "
              f"{counts['slvt'] + counts['physical_slvt']} of {all_cells}, {all_share:.2f}%")
        if not ok:
            failures.append(level)
    if slices == 0:
        print(f"  FAIL  no {SLICE} instance in {args.top_def}")
        failures.append("slices")

    if failures:
        print(f"FAIL: {', '.join(failures)}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
