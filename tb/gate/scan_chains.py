#!/usr/bin/env python3
"""Scan chains of a routed netlist."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[\[\]{}().,:=]")
KEYWORDS = {"input", "output", "inout", "wire"}


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.aliases = []


def bits_of(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_expression(tokens, position, module):
    """Return the bits of a connection, most significant first, and the next position."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = read_expression(tokens, position, module)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        size, value = token.split("'")
        radix = value[0].lower()
        digits = value[1:].replace("_", "")
        if radix == "h":
            digits = "".join(f"{int(digit, 16):04b}" if digit not in "xXzZ" else digit * 4 for digit in digits)
        elif radix == "d":
            digits = f"{int(digits):b}"
        digits = digits.rjust(int(size), "0")[-int(size):]
        return [f"1'b{digit}" for digit in digits], position + 1
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            return bits_of(name, (high, low)), position + 5
        return [f"{name}[{high}]"], position + 3
    return bits_of(name, module.width.get(name)), position


def parse_netlist(path):
    modules = {}
    module = None
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "endmodule":
            module = None
            tokens = tokens[1:]
            if not tokens:
                continue
        if tokens[0] == "module":
            module = Module(tokens[1])
            modules[module.name] = module
            module.ports = [token for token in tokens[2:] if token not in "(),"]
            continue
        if module is None:
            continue
        if tokens[0] in KEYWORDS:
            width = None
            names = tokens[1:]
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if tokens[0] != "wire":
                    module.direction[name] = tokens[0]
                if width is not None:
                    module.width[name] = width
            continue
        if tokens[0] == "assign":
            equals = tokens.index("=")
            left, _ = read_expression(tokens, 1, module)
            right, _ = read_expression(tokens, equals + 1, module)
            module.aliases.extend(zip(left, right))
            continue
        # Instance: type, name, then named pin connections
        cell, name = tokens[0], tokens[1]
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] == "." and tokens[position + 2] == "(":
                pin = tokens[position + 1]
                if tokens[position + 3] == ")":
                    pins[pin] = []
                    position += 4
                else:
                    bits, position = read_expression(tokens, position + 3, module)
                    pins[pin] = bits
                    position += 1
            else:
                position += 1
        module.instances.append((cell, name, pins))
    return modules


def cell_outputs(model_dirs):
    """Output pins of every cell model, keyed by cell name without its threshold suffix."""
    outputs = {}
    for folder in model_dirs:
        for path in sorted(Path(folder).glob("*.v")):
            text = re.sub(r"//[^\n]*", "", path.read_text())
            for name, body in re.findall(r"\bmodule\s+(\w+)\s*\(.*?\)\s*;(.*?)\bendmodule", text, re.S):
                pins = set()
                for names in re.findall(r"\boutput\b(?:\s*\[[^\]]*\])?\s*(?:reg\s+)?([^;]*);", body):
                    pins.update(word.strip() for word in names.split(","))
                outputs[base_cell(name)] = pins
    return outputs


def base_cell(name):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", name)


class Level:
    """Connectivity of one module: loads of each net, the driver of each net."""

    def __init__(self, module, outputs, blocks):
        self.module = module
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for left, right in module.aliases:
            a, b = find(left), find(right)
            if a != b:
                parent[a] = b
        self.find = find
        self.block_widths = {name: block.width.get("scan_out") for name, block in blocks.items()}
        self.loads = defaultdict(list)
        self.ports = defaultdict(list)
        self.flops = []
        for cell, name, pins in module.instances:
            if cell in blocks:
                directions = blocks[cell].direction
                for pin, bits in pins.items():
                    widths = bits_of(pin, blocks[cell].width.get(pin))
                    for pin_bit, net in zip(widths, bits):
                        if directions.get(pin) == "input":
                            self.loads[find(net)].append((cell, name, pin_bit))
                continue
            pin_outputs = outputs.get(base_cell(cell))
            if pin_outputs is None:
                if cell.startswith("fakeram") or cell.startswith("fakeregfile"):
                    continue
                raise SystemExit(f"scan_chains: no model for cell {cell} ({name})")
            if base_cell(cell).startswith("SDFH"):
                self.flops.append(name)
            for pin, bits in pins.items():
                if pin in pin_outputs or not bits:
                    continue
                self.loads[find(bits[0])].append((cell, name, pin))
        self.nets_of = {}
        self.pins_of = {}
        for cell, name, pins in module.instances:
            self.nets_of[name] = {pin: [find(bit) for bit in bits] for pin, bits in pins.items()}
            self.pins_of[name] = pins
        for port, direction in module.direction.items():
            if direction == "output":
                for bit in bits_of(port, module.width.get(port)):
                    self.ports[find(bit)].append(bit)

    def next_stops(self, net):
        """Scan inputs, block scan inputs and output ports reached from a net through buffers, inverters and the
        scan_mode gates at the chain ends, which pass the chain while scan_mode is 1."""
        stops = []
        pending = [(self.find(net), 0, [])]
        seen = set()
        while pending:
            net, inversions, path = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.ports.get(net, []):
                if port.startswith("scan_out["):
                    stops.append(("port", port, inversions, path))
            for cell, name, pin in self.loads.get(net, []):
                base = base_cell(cell)
                if base.startswith("SDFH") and pin == "SI":
                    stops.append(("flop", name, inversions, path))
                elif pin.startswith("scan_in["):
                    stops.append(("block", (cell, name, pin), inversions, path))
                elif (re.match(r"(BUF|HB)\w*x|INV|CKINV", base) or
                      (base.startswith("AND2") and name.startswith("scan_out_gate"))) and pin == "A":
                    step = 1 if base.startswith(("INV", "CKINV")) else 0
                    output = self.nets_of[name]["Y"][0]
                    pending.append((output, inversions + step, path + [name]))
        return stops


def trace(level, blocks_traced, start_net, label):
    """Follow one chain from a net to an output port, descending into blocks."""
    members = []
    links = []
    inversions = 0
    buffers = 0
    net = start_net
    visited = set()
    while True:
        stops = level.next_stops(net)
        if len(stops) != 1:
            where = ", ".join(f"{kind} {name}" for kind, name, _, _ in stops) or "nothing"
            raise ChainError(f"{label}: after {len(members)} flops the chain reaches {where}")
        kind, name, steps, path = stops[0]
        inversions += steps
        buffers += len(path)
        if kind == "port":
            return {"end": name, "flops": members, "links": links, "inverters": inversions, "buffers": buffers}
        if kind == "flop":
            if name in visited:
                raise ChainError(f"{label}: loop at {name}")
            visited.add(name)
            members.append(name)
            links.append(level.pins_of[name]["SI"][0])
            net = level.nets_of[name]["QN"][0]
            continue
        cell, instance, pin = name
        inner = blocks_traced[cell][pin]
        members.extend(f"{instance}/{flop}" for flop in inner["flops"])
        links.extend(f"{instance}/{link}" for link in inner["links"])
        inversions += inner["inverters"]
        buffers += inner["buffers"]
        out_pin = inner["end"]
        out_bits = dict(zip(bits_of("scan_out", level.block_widths[cell]), level.nets_of[instance]["scan_out"]))
        net = out_bits[out_pin]


def trace_module(module, outputs, blocks, blocks_traced):
    level = Level(module, outputs, blocks)
    chains = []
    for bit in reversed(bits_of("scan_in", module.width.get("scan_in"))):
        chain = trace(level, blocks_traced, bit, f"{module.name} {bit}")
        chain["start"] = bit
        chains.append(chain)
    return level, chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hard block, NAME=FILE")
    parser.add_argument("--cells", action="append", required=True, help="folder of cell models")
    parser.add_argument("--plusargs", help="write the expected lengths and polarities as plusargs")
    parser.add_argument("--json", help="write the chains")
    parser.add_argument("--first-stage", default=r"sync_stage1|u_reset_sync\.sync1\b",
                        help="names of synchronizer first stages, which should not end a chain")
    args = parser.parse_args()

    outputs = cell_outputs(args.cells)
    blocks = {}
    blocks_traced = {}
    block_flops = {}
    for item in args.block:
        name, path = item.split("=", 1)
        print(f"scan_chains: reading block {name} from {path}", flush=True)
        block = parse_netlist(path)[name]
        try:
            level, chains = trace_module(block, outputs, {}, {})
        except ChainError as error:
            print(f"FAIL: {error}")
            return 1
        blocks[name] = block
        blocks_traced[name] = {chain["start"]: chain for chain in chains}
        block_flops[name] = level.flops
        for chain in chains:
            print(f"  {name} {chain['start']} -> {chain['end']}: {len(chain['flops'])} flops, "
                  f"{chain['inverters']} inverters, {chain['buffers']} buffers")

    print(f"scan_chains: reading {args.top} from {args.netlist}", flush=True)
    module = parse_netlist(args.netlist)[args.top]
    try:
        level, chains = trace_module(module, outputs, blocks, blocks_traced)
    except ChainError as error:
        print(f"FAIL: {error}")
        return 1

    failures = []
    on_chains = defaultdict(int)
    for index, chain in enumerate(chains):
        polarity = (chain["inverters"] + len(chain["flops"])) % 2
        chain["length"] = len(chain["flops"])
        chain["inverting"] = polarity
        print(f"  chain {index}: {chain['start']} -> {chain['end']}, {chain['length']} flops, "
              f"{chain['inverters']} inverters besides the flops, {'inverting' if polarity else 'not inverting'}")
        print(f"    last flop {chain['flops'][-1] if chain['flops'] else 'none'}")
        if chain["flops"] and re.search(args.first_stage, chain["flops"][-1]):
            print(f"  WARNING: chain {index} ends at a synchronizer first stage")
        if chain["end"] != f"scan_out[{index}]":
            failures.append(f"chain {index} ends at {chain['end']}")
        for flop in chain["flops"]:
            on_chains[flop] += 1

    # Every scan flop lies on exactly one chain
    expected = set(level.flops)
    for cell, name, _ in module.instances:
        if cell in blocks:
            expected.update(f"{name}/{flop}" for flop in block_flops[cell])
    missing = expected - set(on_chains)
    twice = [flop for flop, count in on_chains.items() if count > 1]
    print(f"  scan flops: {len(expected)} in the netlist, {len(on_chains)} on chains")
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, e.g. {sorted(missing)[:3]}")
    if twice:
        failures.append(f"{len(twice)} scan flops on two chains")

    if args.json:
        Path(args.json).write_text(json.dumps(chains, indent=1) + "\n")
    if args.plusargs:
        lines = [f"+chains={len(chains)}"]
        for index, chain in enumerate(chains):
            lines.append(f"+chain{index}_length={chain['length']} +chain{index}_inverting={chain['inverting']}")
        Path(args.plusargs).write_text("\n".join(lines) + "\n")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"scan_chains: {len(chains)} chains, {len(on_chains)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
