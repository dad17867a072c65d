#!/usr/bin/env python3
"""Decompose the worst key input path of a sign-off timing report.

Reads a setup or hold report of the top (timing/MODE/CORNER/setup.rpt or hold.rpt)
and splits the worst path into a key_* port that ends at u_input.stage_* into:
the reference register's clock arrival, the capture register's clock arrival, the
part of both clock paths that runs through the same cells (which the timer does not
credit back for a port budget), the port, the port buffer, the hold buffers and
the logic in front of the flip-flop.

    key_window.py REPORT [REPORT ...]
"""
import re
import sys

def paths(text):
    for block in text.split("Startpoint: ")[1:]:
        yield "Startpoint: " + block


def rows(block):
    """(delay, time, description) of each report line; delay is 0 where the line gives only a time."""
    out = []
    for raw in block.splitlines():
        m = re.match(r"^\s*((?:-?\d+\.\d+\s+|\d+\s+)+)(?:[v^]\s+)?(\S.*)$", raw)
        if not m:
            continue
        numbers = [float(x) for x in m.group(1).split() if "." in x]
        if not numbers:
            continue
        delay = numbers[-2] if len(numbers) >= 2 else 0.0
        out.append((delay, numbers[-1], m.group(2).strip()))
    return out


def cell_of(description):
    m = re.match(r"(\S+)/\S+ \((\S+)\)", description)
    return (m.group(1), m.group(2)) if m else (description, "")


def decompose(block, kind):
    start = re.search(r"Startpoint: (\S+)", block).group(1)
    end = re.search(r"Endpoint: (\S+)", block).group(1)
    slack = float(re.search(r"(-?[\d.]+)\s+slack", block).group(1))
    lines = rows(block)
    external = next(i for i, r in enumerate(lines) if r[2] == "input external delay")
    reference_path = lines[:external]
    reference = reference_path[-1]
    arrival = next(i for i, r in enumerate(lines) if r[2] == "data arrival time")
    data = lines[external + 1:arrival]
    capture_path = []
    for r in lines[arrival + 1:]:
        if r[2].startswith("clock uncertainty"):
            break
        capture_path.append(r)
    capture = capture_path[-1]
    period = next((r[1] for r in capture_path if r[2].startswith("clock clk")), 0.0)
    uncertainty = next((r[0] for r in lines if r[2] == "clock uncertainty"), 0.0)
    library = next((r[0] for r in lines if r[2].startswith("library")), 0.0)

    # Shared cells of the two clock paths
    launch_cells = {cell_of(r[2])[0]: r[1] for r in reference_path}
    shared_name, shared_launch, shared_capture = None, 0.0, 0.0
    for r in capture_path:
        name = cell_of(r[2])[0]
        if name in launch_cells and name not in ("clock", "clk"):
            shared_name, shared_launch, shared_capture = name, launch_cells[name], r[1] - period
    groups = {"port": 0.0, "port buffer": 0.0, "hold buffers": 0.0, "logic": 0.0}
    counts = {"hold buffers": 0, "logic": 0}
    for r in data:
        name, master = cell_of(r[2])
        if "(in)" in r[2]:
            groups["port"] += r[0]
        elif re.match(r"(input\d+|port_buffer_)", name):
            groups["port buffer"] += r[0]
        elif re.match(r"hold\d+", name):
            groups["hold buffers"] += r[0]
            counts["hold buffers"] += 1
        elif master and name != end:
            groups["logic"] += r[0]
            counts["logic"] += 1
    print(f"{kind}: {start} -> {end}, slack {slack * 1000:+.1f} ps")
    print(f"  reference clock arrival   {reference[1] * 1000:7.1f} ps at {cell_of(reference[2])[0]}")
    print(f"  capture clock arrival     {(capture[1] - period) * 1000:7.1f} ps at {cell_of(capture[2])[0]}")
    if shared_name:
        print(f"  shared clock path to {shared_name}: {shared_launch * 1000:.1f} ps launching, "
              f"{shared_capture * 1000:.1f} ps capturing, {abs(shared_launch - shared_capture) * 1000:.1f} ps not credited")
    for name, value in groups.items():
        extra = f" ({counts[name]} cells)" if name in counts else ""
        print(f"  {name:<25} {value * 1000:7.1f} ps{extra}")
    print(f"  uncertainty {uncertainty * 1000:.1f} ps, library {library * 1000:+.1f} ps")


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    status = 0
    for path in sys.argv[1:]:
        text = open(path).read()
        kind = "hold" if "hold" in path.rsplit("/", 1)[-1] else "setup"
        found = False
        for block in paths(text):
            if re.search(r"Startpoint: key_\S+", block) and re.search(r"Endpoint: u_input\.stage_", block):
                print(f"key_window: {path}")
                decompose(block, kind)
                found = True
                break
        if not found:
            print(f"key_window: FAIL no key input path in {path}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
