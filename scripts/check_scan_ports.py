#!/usr/bin/env python3
"""Scan port check of a routed netlist.

Backs the top's functional-mode exception on the slices' scan inputs: every scan_in
port may reach, through buffers and inverters alone, only the SI pins of scan
flip-flops or a two-input AND gate whose other input follows scan_en, and every
scan flip-flop's SE pin must follow scan_en (through buffers and an even number
of inverters) or be tied low.  With scan_en held at 0, no scan_in value can then
reach a register.

At the top, --blocks names the hardened block whose scan_in pins may also take a
scan_in port, and whose scan_en pin must then follow scan_en uninverted too.

    check_scan_ports.py NETLIST.v [--top MODULE] [--blocks CELL]
"""
import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
PASS_CELLS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
SCAN_FLOPS = re.compile(r"^SDF")
CLOCK_GATES = re.compile(r"^ICG")
TIE_LOW = re.compile(r"^TIELO")
AND_GATES = re.compile(r"^AND2")


def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\bendmodule", text, re.S)
    if not modules:
        raise SystemExit(f"check_scan_ports: FAIL no module in {path}")
    body = None
    for name, content in modules:
        if top is None or name == top:
            body = content
            break
    if body is None:
        raise SystemExit(f"check_scan_ports: FAIL module {top} not in {path}")
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", body, re.S | re.M):
        cell, inst, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        conn = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    conn[f"{pin}[{index}]"] = bit
            elif net:
                conn[pin] = net
        cells[inst] = (cell, conn)
    return cells


def build_loads(cells):
    loads = defaultdict(list)
    drivers = {}
    for inst, (cell, conn) in cells.items():
        for pin, net in conn.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    return loads, drivers


def cone(start, cells, loads):
    """Non-buffer loads reached from a net through buffers and inverters, with the inversion parity."""
    reached = []
    stack = [(start, 0)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if (net, parity) in seen:
            continue
        seen.add((net, parity))
        for inst, pin in loads.get(net, []):
            cell, conn = cells[inst]
            if PASS_CELLS.match(cell) or INVERTERS.match(cell):
                flip = 1 if INVERTERS.match(cell) else 0
                stack.append((conn.get("Y"), parity ^ flip))
            else:
                reached.append((inst, cell, pin, parity))
    return reached


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--blocks", default="")
    args = parser.parse_args()
    cells = read_netlist(args.netlist, args.top)
    loads, drivers = build_loads(cells)
    print(f"check_scan_ports: {len(cells)} cells in {args.netlist}")
    failures = 0

    # Gate inputs that scan_en holds, uninverted
    enable_pins = {(r[0], r[2]) for r in cone("scan_en", cells, loads) if r[3] == 0}

    def held_low(inst, cell, pin):
        other = {"A": "B", "B": "A"}.get(pin)
        return bool(AND_GATES.match(cell)) and other is not None and (inst, other) in enable_pins

    # Scan inputs reach SI pins alone, or gates that scan_en = 0 holds low
    scan_inputs = sorted({net for net in loads if re.fullmatch(r"scan_in(\[\d+\])?", net)})
    if not scan_inputs:
        print("check_scan_ports: FAIL no scan_in port has a load")
        failures += 1
    for port in scan_inputs:
        reached = cone(port, cells, loads)
        gated = [r for r in reached if held_low(r[0], r[1], r[2])]
        bad = [r for r in reached if not (SCAN_FLOPS.match(r[1]) and r[2] == "SI")
               and not (r[1] == args.blocks and r[2].startswith("scan_in")) and r not in gated]
        print(f"check_scan_ports: {port} reaches {len(reached)} pins, {len(reached) - len(bad) - len(gated)} of them "
              f"scan inputs (SI), {len(gated)} AND gates held low by scan_en")
        for inst, cell, pin, _ in bad[:10]:
            print(f"check_scan_ports: FAIL {port} reaches {inst}/{pin} ({cell})")
        failures += len(bad)
        if not reached:
            print(f"check_scan_ports: FAIL {port} reaches no flip-flop")
            failures += 1

    # Every scan enable follows scan_en, uninverted, or is tied low
    reached = cone("scan_en", cells, loads)
    enabled = {r[0]: r[3] for r in reached if r[2] == "SE"}
    if args.blocks:
        blocks = [inst for inst, (cell, _) in cells.items() if cell == args.blocks]
        following = {r[0] for r in reached if r[1] == args.blocks and r[2] == "scan_en" and r[3] == 0}
        for inst in blocks:
            if inst not in following:
                print(f"check_scan_ports: FAIL {inst}/scan_en does not follow scan_en")
                failures += 1
        print(f"check_scan_ports: {len(blocks)} {args.blocks} instances, {len(following)} of them enabled by scan_en")
    flops = [inst for inst, (cell, _) in cells.items() if SCAN_FLOPS.match(cell)]
    stray = 0
    for inst in flops:
        net = cells[inst][1].get("SE")
        if inst in enabled and enabled[inst] == 0:
            continue
        source = drivers.get(net)
        if source and TIE_LOW.match(cells[source[0]][0]) and source[1] == "L":
            continue
        if net in ("1'b0", "1'h0"):
            continue
        if stray < 10:
            print(f"check_scan_ports: FAIL {inst}/SE on {net} follows neither scan_en nor a tie low")
        stray += 1
    print(f"check_scan_ports: {len(flops)} scan flip-flops, {len(flops) - stray} of them enabled by scan_en or tied low")
    failures += stray

    if failures:
        print(f"check_scan_ports: FAIL {failures} problems")
        return 1
    print("check_scan_ports: PASS scan_in reaches only SI pins and gates held low, and scan_en = 0 deselects every SI")
    return 0


if __name__ == "__main__":
    sys.exit(main())
