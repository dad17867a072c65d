#!/usr/bin/env python3
"""Hand-off read-back of one level."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

from handoff_views import MANIFEST, read_manifest, sha256, views

VERDICT = re.compile(r"^handoff (ok|FAIL) (\S+) (.*)$")
PINS = re.compile(r"^handoff pins (\S+) (\d+)$")
SESSION_LIMIT_S = 1800


class Verdicts:
    """One verdict a view. A failure outweighs any pass, and the reasons of all failures are kept."""

    def __init__(self, names):
        self.names = names
        self.states = {}
        self.details = {}

    def add(self, name, state, detail):
        if name not in self.states or (state == "FAIL" and self.states[name] == "ok"):
            self.states[name] = state
            self.details[name] = [detail]
        elif state == "FAIL" and detail not in self.details[name]:
            self.details[name].append(detail)

    def has(self, name):
        return name in self.states

    def failed(self):
        return [name for name in self.names if self.states.get(name) != "ok"]

    def line(self, name):
        if name not in self.states:
            return f"FAIL  {name}: no verdict"
        return f"{self.states[name]:<5} {name}: {'; '.join(self.details[name])}"


def run_session(title, command, env, log, names, verdicts, pins):
    """Run one read-back session, take its verdicts, and fail each of its views that it left without one."""
    print(f"  {title}", flush=True)
    start = time.time()
    ending = None
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, env={**os.environ, **env}, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SESSION_LIMIT_S)
            if result.returncode:
                ending = f"exit {result.returncode}"
        except subprocess.TimeoutExpired:
            ending = f"no end after {SESSION_LIMIT_S} s"
        except OSError as error:
            ending = f"did not start ({error})"
    lines = Path(log).read_text(errors="replace").splitlines()
    for line in lines:
        match = VERDICT.match(line)
        if match:
            verdicts.add(match.group(2), match.group(1), match.group(3))
        match = PINS.match(line)
        if match:
            pins[match.group(1)] = int(match.group(2))
    last = next((line for line in reversed(lines) if line.strip()), "no output")
    for name in names:
        if ending:
            verdicts.add(name, "FAIL", f"session ended with {ending}: {last}")
        elif not verdicts.has(name):
            verdicts.add(name, "FAIL", f"session gave no verdict: {last}")
    print(f"    {time.time() - start:.0f} s, log {log}", flush=True)


def check_gds(path, cell, blocks):
    """Top cell, bounding box and, for a level with blocks, the content of every block instance."""
    import klayout.db as kdb

    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        return "FAIL", f"unreadable ({error})"
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [cell]:
        return "FAIL", f"top cells {', '.join(tops) or 'none'}, expected {cell} alone"
    top = layout.top_cell()
    box = top.dbbox()
    if box.empty() or box.width() <= 0 or box.height() <= 0:
        return "FAIL", f"top cell {cell} is empty"
    detail = f"top cell {cell}, {box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f})"
    problems = []
    for block, count in blocks:
        cells = []
        for instance in top.each_inst():
            if instance.cell.name == block:
                copies = instance.na * instance.nb if instance.is_regular_array() else 1
                cells.extend([instance.cell] * copies)
        if len(cells) != count:
            problems.append(f"{len(cells)} instances of {block}, expected {count}")
        if not cells:
            continue

        # Count the shapes and cells of each instance's own cell
        contents = {}
        for cell in cells:
            if cell.cell_index() not in contents:
                shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
                contents[cell.cell_index()] = (shapes, cell.child_instances(), cell.dbbox())
        empty = sum(1 for cell in cells if not all(contents[cell.cell_index()][:2]))
        if empty:
            problems.append(f"{empty} instances of {block} without shapes or cells")
        shapes, children, box = contents[cells[0].cell_index()]
        size = "empty" if box.empty() else f"{box.width():.3f} x {box.height():.3f} um"
        detail += f", {len(cells)} instances of {block} ({size}, {shapes} shapes, {children} cells)"
    if problems:
        return "FAIL", f"{detail}, but {', '.join(problems)}"
    return "ok", detail


def check_manifest(folder, level):
    """Every view of the level has a row, and every file that exists matches its row."""
    try:
        rows = read_manifest(folder)
    except ValueError as error:
        return "FAIL", str(error)
    if rows is None:
        return "FAIL", "missing"
    problems = []
    for name, _, _, _ in views(level):
        path = folder / name
        if name not in rows:
            problems.append(f"no row for {name}")
        elif path.is_file() and (str(path.stat().st_size) != rows[name]["bytes"] or
                                 sha256(path) != rows[name]["sha256"]):
            problems.append(f"{name} differs from its row")
    if problems:
        return "FAIL", ", ".join(problems)
    return "ok", f"the rows of {level} match their files"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--level", required=True, help="level, which names the views' files")
    parser.add_argument("--cell", help="cell, module and top cell inside the views (default: the level)")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--slow-libs", nargs="+", required=True, help="cells and macros at SS, for the netlist")
    parser.add_argument("--fast-libs", nargs="+", required=True, help="cells and macros at FF, for the netlist")
    parser.add_argument("--ports", nargs=2, required=True, metavar=("INPUT", "OUTPUT"),
                        help="ports to time through the timing views")
    parser.add_argument("--clock", required=True, help="clock port")
    parser.add_argument("--blocks", nargs="*", default=[], metavar="NAME=COUNT",
                        help="blocks that the level's GDS must hold, each with content")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    folder = Path(args.dir)
    level = args.level
    cell = args.cell or level
    work = folder / "check" / level
    work.mkdir(parents=True, exist_ok=True)
    blocks = [(name, int(count)) for name, count in (block.split("=") for block in args.blocks)]
    names = [name for name, _, _, _ in views(level)]
    view = {Path(name).name[len(level):]: name for name in names}
    verdicts = Verdicts(names)
    pins = {}
    named = "" if cell == level else f", cell {cell}"
    print(f"handoff-check {level}: reading {folder}{named}", flush=True)

    # Fail what is missing or empty, and an abstract that was cut short
    for name in names:
        path = folder / name
        if not path.is_file():
            verdicts.add(name, "FAIL", "missing")
        elif not path.stat().st_size:
            verdicts.add(name, "FAIL", "empty")
    lef = folder / view[".lef"]
    if lef.is_file() and lef.stat().st_size:
        if lef.read_text(errors="replace").split()[-2:] != ["END", "LIBRARY"]:
            verdicts.add(view[".lef"], "FAIL", "cut short, no END LIBRARY at its end")

    # Read the abstract into OpenROAD with the technology alone
    threads = ["-threads", str(args.threads)]
    run_session("abstract in OpenROAD", [args.openroad, "-no_splash", *threads, "-exit", "flow/handoff/check_lef.tcl"],
                {"CHECK_LEVEL": level, "CHECK_CELL": cell, "CHECK_VIEW": view[".lef"], "CHECK_TECH_LEF": args.tech_lef,
                 "CHECK_LEF": str(lef)},
                work / "lef.log", [view[".lef"]], verdicts, pins)

    # Time each timing view in a wrapper, with nothing else read
    input_port, output_port = args.ports
    for corner in ("slow", "fast"):
        name = view[f"_{corner}.lib"]
        run_session(f"{Path(name).name} in OpenSTA, through {input_port} and {output_port}",
                    [args.sta, "-no_splash", *threads, "-exit", "flow/handoff/check_liberty.tcl"],
                    {"CHECK_DIR": str(folder), "CHECK_LEVEL": level, "CHECK_CELL": cell, "CHECK_CORNER": corner,
                     "CHECK_INPUT": input_port, "CHECK_OUTPUT": output_port, "CHECK_CLOCK": args.clock,
                     "CHECK_WORK": str(work)},
                    work / f"liberty_{corner}.log", [name], verdicts, pins)

    # Link the netlist and read the parasitics and each mode's constraints onto it
    libraries = {"CHECK_SLOW_LIB_FILES": " ".join(args.slow_libs), "CHECK_FAST_LIB_FILES": " ".join(args.fast_libs)}
    for mode, corners, spefs in (("func", "slow fast", [view["_slow.spef"], view["_fast.spef"]]), ("shift", "", [])):
        title = "netlist, parasitics and func constraints" if spefs else "netlist and shift constraints"
        run_session(f"{title} in OpenSTA",
                    [args.sta, "-no_splash", *threads, "-exit", "flow/handoff/check_netlist.tcl"],
                    {"CHECK_DIR": str(folder), "CHECK_LEVEL": level, "CHECK_CELL": cell, "CHECK_MODE": mode,
                     "CHECK_SPEF_CORNERS": corners, **libraries},
                    work / f"netlist_{mode}.log", [view[".v"], *spefs, view[f"_{mode}.sdc"]], verdicts, pins)

    # Hold the pins of the abstract and the timing views to the netlist's ports
    ports = pins.get(view[".v"])
    for name in (view[".lef"], view["_slow.lib"], view["_fast.lib"]):
        if ports is not None and name in pins and pins[name] != ports:
            verdicts.add(name, "FAIL", f"{pins[name]} pins, but the netlist has {ports} ports")

    # Read the layout into KLayout
    gds = folder / view[".gds"]
    if gds.is_file() and gds.stat().st_size:
        print("  layout in KLayout", flush=True)
        start = time.time()
        verdicts.add(view[".gds"], *check_gds(gds, cell, blocks))
        print(f"    {time.time() - start:.0f} s", flush=True)

    # Report one line a view, then the manifest
    manifest_state, manifest_detail = check_manifest(folder, level)
    for name in names:
        print(verdicts.line(name))
    print(f"{manifest_state:<5} {MANIFEST}: {manifest_detail}")
    failed = verdicts.failed()
    if failed or manifest_state != "ok":
        print(f"handoff-check {level}: FAIL, {len(failed)} of {len(names)} views failed"
              f"{'' if manifest_state == 'ok' else ', and the manifest'}")
        return 1
    print(f"handoff-check {level}: {len(names)} views read back, manifest matches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
