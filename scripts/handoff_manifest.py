#!/usr/bin/env python3
"""Hand-off manifest."""

import argparse
import sys
from pathlib import Path

from handoff_views import COLUMNS, sha256, views


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--cells", nargs="*", default=[], metavar="LEVEL=CELL",
                        help="cell inside the views of a level whose files carry another name")
    parser.add_argument("--out", required=True, help="manifest to write")
    args = parser.parse_args()
    folder = Path(args.dir)
    cells = dict(pair.split("=", 1) for pair in args.cells)
    unknown = sorted(set(cells) - set(args.levels))
    if unknown:
        print(f"handoff manifest: --cells names levels that --levels does not: {', '.join(unknown)}")
        return 1

    # Describe each view from its file and the record that its make rule left
    rows = []
    for level in args.levels:
        for name, kind, scope, note in views(level, cells.get(level)):
            path = folder / name
            record = folder / "made" / level / f"{path.name}.tsv"
            if not path.is_file() or not record.is_file():
                print(f"handoff manifest: {name} or its record {record} is missing")
                return 1
            commit, run, stamp, source = record.read_text().rstrip("\n").split("\t")
            rows.append((name, level, kind, scope, str(path.stat().st_size), sha256(path), commit, run, stamp, source,
                         note))
            print(f"handoff manifest: {name} {path.stat().st_size} bytes")

    # Write it whole or not at all
    part = Path(args.out + ".part")
    with open(part, "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    part.replace(args.out)
    print(f"handoff manifest: {len(rows)} views in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
