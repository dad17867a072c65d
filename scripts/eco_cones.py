#!/usr/bin/env python3
"""Changed register cones of a patched netlist."""
import argparse
import fnmatch
import gzip
import hashlib
import json
import random
import re
import sys
from collections import defaultdict

CELL_PREFIX = "eco_cell_"
NET_PREFIX = "eco_net_"


class Failure(Exception):
    pass


# Liberty

LIBERTY_TOKENS = re.compile(
    r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_groups(text):
    """Yield (groups, attribute, value) for each simple attribute, and (groups, "{", None) as a group opens."""
    stack = []
    tokens = LIBERTY_TOKENS.findall(text)
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token.startswith("/*") or token == "\\\n":
            index += 1
            continue
        if token == "}":
            stack.pop()
            index += 1
            continue
        if index + 2 < count and tokens[index + 1] == ":":
            # Some libraries leave out the semicolon, so a value is one token
            yield stack, token, tokens[index + 2].strip('"')
            index += 4 if index + 3 < count and tokens[index + 3] == ";" else 3
            continue
        if index + 1 < count and tokens[index + 1] == "(":
            end = index + 2
            depth = 1
            args = []
            while end < count and depth:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if not depth:
                        break
                args.append(tokens[end])
                end += 1
            end += 1
            name = " ".join(arg.strip('"') for arg in args if arg != ",")
            if end < count and tokens[end] == "{":
                stack.append((token, name))
                yield stack, "{", None
                index = end + 1
            else:
                index = end + 1 if end < count and tokens[end] == ";" else end
            continue
        index += 1


def read_liberty(paths):
    """Cells by name: pins with direction, function and clock flag, buses and their bits, and state."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        types = {}
        current_type = None
        for stack, attribute, value in liberty_groups(text):
            kinds = [kind for kind, _ in stack]
            if attribute == "{":
                kind, name = stack[-1]
                if kind == "type":
                    current_type = name
                    types[name] = {}
                elif kind == "cell":
                    cells[name] = {"pins": {}, "buses": {}, "state": False}
                elif kind in ("ff", "latch", "statetable", "memory", "ff_bank", "latch_bank") and "cell" in kinds:
                    cells[stack[kinds.index("cell")][1]]["state"] = True
                elif kind in ("pin", "bus") and "cell" in kinds:
                    cell = cells[stack[kinds.index("cell")][1]]
                    if kind == "bus":
                        cell["buses"][name] = {"type": None, "direction": None}
                    elif "bus" not in kinds:
                        cell["pins"].setdefault(name, {"direction": None, "function": None, "clock": False})
                continue
            if not stack:
                continue
            kind, name = stack[-1]
            if kind == "type" and current_type == name:
                types[name][attribute] = value
                continue
            if "cell" not in kinds:
                continue
            cell = cells[stack[kinds.index("cell")][1]]
            if kind == "bus" and len(stack) >= 2:
                bus = cell["buses"][name]
                if attribute == "bus_type":
                    bus["type"] = types.get(value)
                elif attribute == "direction":
                    bus["direction"] = value
            elif kind == "pin" and stack[-2][0] == "cell":
                pin = cell["pins"][name]
                if attribute == "direction":
                    pin["direction"] = value
                elif attribute == "function":
                    pin["function"] = value
                elif attribute == "clock":
                    pin["clock"] = value == "true"
        for cell in cells.values():
            for bus_name, bus in cell["buses"].items():
                if "bits" in bus:
                    continue
                bus_type = bus.pop("type") or {}
                start = int(bus_type.get("bit_from", 0))
                stop = int(bus_type.get("bit_to", 0))
                bus["bits"] = list(range(start, stop - 1, -1) if start >= stop else range(start, stop + 1))
                for bit in bus["bits"]:
                    cell["pins"].setdefault(f"{bus_name}[{bit}]",
                                            {"direction": bus["direction"], "function": None, "clock": False})
    return cells


# Netlist

NETLIST_TOKENS = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[\w$]+|\S", re.S)


def unescape(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


class Netlist:
    """One flat module: ports, instances with their connections by pin bit, and net drivers and loads."""

    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}
        tokens = [token for token in NETLIST_TOKENS.findall(open(path).read()) if not token.startswith(("//", "/*"))]
        self.parse(tokens)
        self.connect()

    def parse(self, tokens):
        index = tokens.index("module")
        index = tokens.index(";", index) + 1
        while tokens[index] != "endmodule":
            word = tokens[index]
            if word in ("input", "output", "inout", "wire"):
                index += 1
                bits = None
                if tokens[index] == "[":
                    high, low = int(tokens[index + 1]), int(tokens[index + 3])
                    bits = list(range(high, low - 1, -1) if high >= low else range(high, low + 1))
                    index += 5
                while True:
                    name = unescape(tokens[index])
                    self.ranges[name] = bits
                    if word != "wire":
                        for bit in ([None] if bits is None else bits):
                            self.ports[name if bit is None else f"{name}[{bit}]"] = word
                    index += 1
                    if tokens[index] == ",":
                        index += 1
                        continue
                    break
                index += 1
            elif word == "assign":
                end = tokens.index(";", index)
                equal = tokens.index("=", index)
                left = self.bits(tokens[index + 1:equal])
                right = self.bits(tokens[equal + 1:end])
                for target, source in zip(left, right):
                    self.aliases[target] = source
                index = end + 1
            else:
                master, name = word, unescape(tokens[index + 1])
                index += 2
                if tokens[index] == "#":
                    raise Failure(f"parameterized instance {name} in {self.path}")
                index += 1
                pins = {}
                while tokens[index] != ")":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    pin = tokens[index + 1]
                    depth = 0
                    end = index + 3
                    while depth or tokens[end] != ")":
                        depth += tokens[end] == "("
                        depth -= tokens[end] == ")" and depth > 0
                        end += 1
                    pins[pin] = self.bits(tokens[index + 3:end])
                    index = end + 1
                index += 2
                self.instances[name] = {"master": master, "pins": self.pin_bits(name, master, pins)}

    def bits(self, tokens):
        """Net bits of an expression, most significant first."""
        if not tokens:
            return []
        if tokens[0] == "{":
            result = []
            item = []
            for token in tokens[1:-1]:
                if token == ",":
                    result.extend(self.bits(item))
                    item = []
                else:
                    item.append(token)
            result.extend(self.bits(item))
            return result
        if "'" in tokens[0]:
            return constant_bits(tokens[0])
        name = unescape(tokens[0])
        if len(tokens) >= 4 and tokens[1] == "[":
            if tokens[3] == ":":
                high, low = int(tokens[2]), int(tokens[4])
                order = range(high, low - 1, -1) if high >= low else range(high, low + 1)
                return [f"{name}[{bit}]" for bit in order]
            return [f"{name}[{tokens[2]}]"]
        bits = self.ranges.get(name)
        if bits is None:
            return [name]
        return [f"{name}[{bit}]" for bit in bits]

    def pin_bits(self, instance, master, pins):
        cell = self.library.get(master)
        if cell is None:
            raise Failure(f"{self.path}: no Liberty cell for {master} ({instance})")
        result = {}
        for pin, nets in pins.items():
            if not nets:
                continue
            if pin in cell["buses"]:
                bits = cell["buses"][pin]["bits"]
                if len(bits) != len(nets):
                    raise Failure(f"{self.path}: {instance}.{pin} has {len(nets)} bits, {master} {len(bits)}")
                for bit, net in zip(bits, nets):
                    result[f"{pin}[{bit}]"] = net
            elif pin in cell["pins"]:
                if len(nets) != 1:
                    raise Failure(f"{self.path}: {instance}.{pin} has {len(nets)} bits")
                result[pin] = nets[0]
            else:
                raise Failure(f"{self.path}: {master} has no pin {pin} ({instance})")
        return result

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, instance in self.instances.items():
            cell = self.library[instance["master"]]
            for pin, net in instance["pins"].items():
                net = self.resolve(net)
                instance["pins"][pin] = net
                if cell["pins"][pin]["direction"] == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        """register, macro, constant or logic, from the Liberty cell."""
        cell = self.library[self.instances[name]["master"]]
        outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
        if cell["state"]:
            return "register" if not cell["buses"] and len(outputs) <= 2 else "macro"
        if cell["buses"] or not outputs or any(pin["function"] is None for pin in outputs):
            return "macro"
        if all(pin["function"].strip() in ("0", "1") for pin in outputs):
            return "constant"
        return "logic"

    def endpoints(self):
        """Data pins of registers and macros, and output ports."""
        result = []
        for name, instance in self.instances.items():
            kind = self.kind(name)
            if kind not in ("register", "macro"):
                continue
            cell = self.library[instance["master"]]
            for pin, net in instance["pins"].items():
                info = cell["pins"][pin]
                if info["direction"] == "input" and not info["clock"]:
                    result.append((name, pin))
        for port, direction in self.ports.items():
            if direction == "output":
                result.append((None, port))
        return result

    def endpoint_net(self, endpoint):
        name, pin = endpoint
        if name is None:
            return self.resolve(pin)
        return self.instances[name]["pins"][pin]


# Cell functions on bit-parallel patterns

FUNCTION_TOKENS = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!*+^&|()'])")


def compile_function(text):
    """Python expression of a Liberty function over pin values, with M the all-ones mask."""
    tokens = FUNCTION_TOKENS.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = either()
            take()
            result = inner
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def product():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms) if len(terms) > 1 else terms[0]

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return "(" + " ^ ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")" if len(terms) > 1 else terms[0]

    expression = either()
    if position != len(tokens):
        raise Failure(f"cannot read the function {text!r}")
    return eval(f"lambda v, M: {expression}")


# Canonical cones

class Cones:
    """Hash of each net's structure back to its start points, memoized."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def start(self, net):
        """Start point of a net as (kind, reference), or None when a logic cell drives it."""
        netlist = self.netlist
        if net.startswith("1'b"):
            return ("constant", net[3:])
        if netlist.ports.get(net) in ("input", "inout"):
            return ("port", net)
        driver = netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        kind = netlist.kind(name)
        if kind == "logic":
            return None
        if kind == "constant":
            cell = netlist.library[netlist.instances[name]["master"]]
            return ("constant", cell["pins"][pin]["function"].strip())
        return (kind, f"{name}/{pin}")

    def digest(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            start = self.start(current)
            if start is not None:
                self.memo[current] = hashlib.sha1(repr(start).encode()).hexdigest()
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            instance = self.netlist.instances[name]
            cell = self.netlist.library[instance["master"]]
            function = cell["pins"][pin]["function"]
            inputs = sorted((input_pin, input_net) for input_pin, input_net in instance["pins"].items()
                            if cell["pins"][input_pin]["direction"] == "input")
            pending = [input_net for _, input_net in inputs if input_net not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            # A buffer passes its input's cone on unchanged
            names = [input_pin for input_pin, _ in inputs]
            if function.strip() in names:
                self.memo[current] = self.memo[dict(inputs)[function.strip()]]
            else:
                text = " ".join(re.sub(r"\s+", "", function).split())
                parts = [text] + [f"{input_pin}={self.memo[input_net]}" for input_pin, input_net in inputs]
                self.memo[current] = hashlib.sha1("|".join(parts).encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def support(self, nets):
        """Start points of the cones of the nets."""
        found = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            start = self.start(net)
            if start is not None:
                found.add(start)
                continue
            name, _ = self.netlist.driver[net]
            instance = self.netlist.instances[name]
            cell = self.netlist.library[instance["master"]]
            stack.extend(input_net for pin, input_net in instance["pins"].items()
                         if cell["pins"][pin]["direction"] == "input")
        return found

    def simulate(self, nets, values, mask):
        """Values of the nets from start point values, with every pattern a bit of one integer."""
        memo = {}
        stack = list(nets)
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            start = self.start(net)
            if start is not None:
                memo[net] = mask if start == ("constant", "1") else 0 if start[0] == "constant" else values[start]
                stack.pop()
                continue
            name, pin = self.netlist.driver[net]
            instance = self.netlist.instances[name]
            cell = self.netlist.library[instance["master"]]
            inputs = {input_pin: input_net for input_pin, input_net in instance["pins"].items()
                      if cell["pins"][input_pin]["direction"] == "input"}
            pending = [input_net for input_net in inputs.values() if input_net not in memo]
            if pending:
                stack.extend(pending)
                continue
            function = cell["pins"][pin].get("compiled")
            if function is None:
                function = cell["pins"][pin]["compiled"] = compile_function(cell["pins"][pin]["function"])
            memo[net] = function({input_pin: memo[input_net] for input_pin, input_net in inputs.items()}, mask)
            stack.pop()
        return [memo[net] for net in nets]

    def cells(self, nets):
        """Logic cells in the fan-in of the nets, up to their start points."""
        found = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or self.start(net) is not None:
                continue
            seen.add(net)
            name, _ = self.netlist.driver[net]
            found.add(name)
            instance = self.netlist.instances[name]
            cell = self.netlist.library[instance["master"]]
            for pin, input_net in instance["pins"].items():
                if cell["pins"][pin]["direction"] == "input":
                    stack.append(input_net)
        return found


def endpoint_label(endpoint):
    name, pin = endpoint
    return pin if name is None else f"{name}/{pin}"


def in_scope(endpoint, patterns):
    name = endpoint[0] if endpoint[0] is not None else endpoint[1]
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def start_reference(start):
    kind, reference = start
    if kind in ("register", "macro"):
        name, pin = reference.rsplit("/", 1)
        return {"kind": kind, "instance": name, "pin": pin}
    if kind == "port":
        return {"kind": "port", "name": reference}
    if kind == "constant":
        return {"kind": "constant", "value": int(reference)}
    raise Failure(f"cone starts at an undriven net {reference}")


def projection(index, count):
    """Truth table of variable index over count variables, one bit a pattern."""
    period = 1 << index
    table = ((1 << period) - 1) << period
    length = period * 2
    while length < (1 << count):
        table |= table << length
        length *= 2
    return table


class RandomValues(dict):
    """Random patterns of each start point, the same in both netlists."""

    def __init__(self, bits):
        super().__init__()
        self.bits = bits

    def __missing__(self, start):
        seed = int(hashlib.sha1(repr(start).encode()).hexdigest(), 16)
        value = random.Random(seed).getrandbits(self.bits)
        self[start] = value
        return value


def functional_changes(old, new, old_cones, new_cones, endpoints, exhaustive_limit, random_bits):
    """Endpoints whose function differs, and how many were settled exactly and by sampling."""
    changed = []
    exact = 0
    sampled = []
    for endpoint in endpoints:
        old_net, new_net = old.endpoint_net(endpoint), new.endpoint_net(endpoint)
        support = sorted(old_cones.support([old_net]) | new_cones.support([new_net]))
        if len(support) > exhaustive_limit:
            sampled.append(endpoint)
            continue
        exact += 1
        count = len(support)
        mask = (1 << (1 << count)) - 1
        values = {start: projection(index, count) for index, start in enumerate(support)}
        if old_cones.simulate([old_net], values, mask) != new_cones.simulate([new_net], values, mask):
            changed.append(endpoint)
    if sampled:
        values = RandomValues(random_bits)
        mask = (1 << random_bits) - 1
        old_values = old_cones.simulate([old.endpoint_net(endpoint) for endpoint in sampled], values, mask)
        new_values = new_cones.simulate([new.endpoint_net(endpoint) for endpoint in sampled], values, mask)
        changed.extend(endpoint for endpoint, before, after in zip(sampled, old_values, new_values) if before != after)
    return sorted(changed, key=endpoint_label), exact, len(sampled)


def main():
    parser = argparse.ArgumentParser(
        description="Compare the cone of every register data pin, macro input and output port of the released and "
        "the patched netlist, from register and macro outputs, ports and constants. Every changed register must lie "
        "in the scope, and at least one must change. Writes the new cones for the layout and prints an estimate.")
    parser.add_argument("--old", required=True, help="released synthesized netlist")
    parser.add_argument("--new", required=True, help="patched synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--scope", nargs="+", required=True, help="instance patterns the change may touch")
    parser.add_argument("--json", required=True, help="new cones for the layout step")
    parser.add_argument("--exhaustive", type=int, default=16,
                        help="largest number of start points whose cones are compared on every pattern")
    parser.add_argument("--patterns", type=int, default=1 << 16, help="random patterns for larger cones")
    args = parser.parse_args()

    try:
        print(f"eco cones: reading {len(args.liberty)} Liberty files")
        library = read_liberty(args.liberty)
        print(f"eco cones: reading {args.old} and {args.new}")
        old = Netlist(args.old, library)
        new = Netlist(args.new, library)
        print(f"eco cones: {len(old.instances)} and {len(new.instances)} instances")
        old_cones, new_cones = Cones(old), Cones(new)

        # Compare every endpoint's cone
        old_endpoints = set(old.endpoints())
        new_endpoints = set(new.endpoints())
        missing = sorted(old_endpoints ^ new_endpoints, key=endpoint_label)
        for endpoint in missing:
            side = "released" if endpoint in old_endpoints else "patched"
            print(f"eco cones: FAIL {endpoint_label(endpoint)} exists only in the {side} netlist")
        if missing:
            raise Failure(f"{len(missing)} endpoints differ between the netlists; an ECO keeps every register")
        restructured = sorted((endpoint for endpoint in old_endpoints
                               if old_cones.digest(old.endpoint_net(endpoint)) !=
                               new_cones.digest(new.endpoint_net(endpoint))), key=endpoint_label)
        print(f"eco cones: {len(old_endpoints)} endpoints compared, {len(restructured)} with a different structure")

        # Synthesis maps unchanged logic anew around a change, so compare the function of each differing cone
        changed, exact, sampled = functional_changes(old, new, old_cones, new_cones, restructured,
                                                     args.exhaustive, args.patterns)
        print(f"eco cones: {len(changed)} of them with a changed function; {exact} compared on every pattern "
              f"(up to {args.exhaustive} start points), {sampled} on {args.patterns} random patterns")
        print(f"eco cones: {len(restructured) - len(changed)} restructured with the same function keep their "
              "released logic")
        outside = [endpoint for endpoint in changed if not in_scope(endpoint, args.scope)]
        for endpoint in outside[:20]:
            print(f"eco cones: FAIL {endpoint_label(endpoint)} changed outside the scope {' '.join(args.scope)}")
        if outside:
            raise Failure(f"{len(outside)} changed endpoints lie outside the scope")
        if not changed:
            raise Failure("no endpoint changed; the patched netlist equals the released one")
        if any(endpoint[0] is None or old.kind(endpoint[0]) != "register" for endpoint in changed):
            raise Failure("only register data pins may change: "
                          + " ".join(endpoint_label(endpoint) for endpoint in changed
                                     if endpoint[0] is None or old.kind(endpoint[0]) != "register"))

        # Name the new cone's cells and nets
        targets = [new.endpoint_net(endpoint) for endpoint in changed]
        new_cells = sorted(new_cones.cells(targets))
        cell_names = {name: f"{CELL_PREFIX}{index}" for index, name in enumerate(new_cells)}
        net_names = {}
        starts = {}
        for name in new_cells:
            instance = new.instances[name]
            for pin, net in sorted(instance["pins"].items()):
                start = new_cones.start(net)
                if start is not None:
                    starts.setdefault(start, start_reference(start))
                elif net not in net_names:
                    net_names[net] = f"{NET_PREFIX}{len(net_names)}"

        def connection(net):
            start = new_cones.start(net)
            if start is not None:
                return {"start": starts.setdefault(start, start_reference(start))}
            return {"net": net_names[net]}

        cells = []
        for name in new_cells:
            instance = new.instances[name]
            cell = library[instance["master"]]
            pins = {pin: connection(net) for pin, net in sorted(instance["pins"].items())}
            for pin, connected in pins.items():
                connected["direction"] = cell["pins"][pin]["direction"]
            cells.append({"name": cell_names[name], "synthesized": name, "master": instance["master"], "pins": pins})
        registers = [dict({"instance": name, "pin": pin}, **connection(new.endpoint_net((name, pin))))
                     for name, pin in changed]

        # Dead cells: old cone cells that no unchanged endpoint reaches
        old_targets = [old.endpoint_net(endpoint) for endpoint in changed]
        old_cells = old_cones.cells(old_targets)
        kept = old_cones.cells(old.endpoint_net(endpoint) for endpoint in old_endpoints if endpoint not in changed)
        dead = sorted(old_cells - kept)

        # Nets whose pins change
        start_nets = sorted({new.endpoint_net(endpoint) for endpoint in changed
                             if new_cones.start(new.endpoint_net(endpoint)) is not None} |
                            {net for name in new_cells for pin, net in new.instances[name]["pins"].items()
                             if new_cones.start(net) is not None and not net.startswith("1'b")})
        constants = sorted({net for name in new_cells for net in new.instances[name]["pins"].values()
                            if net.startswith("1'b")})
        old_d_nets = sorted({old.endpoint_net(endpoint) for endpoint in changed})
        surviving = [net for net in old_d_nets if old_cones.start(net) is not None or old.driver[net][0] not in dead]

        with open(args.json, "w") as handle:
            json.dump({"old_netlist": args.old, "new_netlist": args.new, "scope": args.scope,
                       "registers": registers, "cells": cells, "nets": sorted(net_names.values()),
                       "starts": sorted(starts.values(), key=lambda start: json.dumps(start, sort_keys=True)),
                       "dead_estimate": dead}, handle, indent=1)
            handle.write("\n")

        # Estimate
        masters = defaultdict(int)
        for name in new_cells:
            masters[new.instances[name]["master"]] += 1
        print("eco cones: estimate before layout")
        print(f"  changed registers: {len(changed)} data pins "
              f"({', '.join(sorted({endpoint[0].split('[')[0] for endpoint in changed}))})")
        print(f"  cells to add: {len(new_cells)}, the patched cones' logic cells")
        for master, count in sorted(masters.items(), key=lambda item: (-item[1], item[0])):
            print(f"    {count:5d} {master}")
        print(f"  cells that become dead: {len(dead)} of the {len(old_cells)} logic cells in the released cones "
              f"({len(old_cells) - len(dead)} also feed unchanged endpoints); the layout's own repair cells "
              "on those nets come on top")
        print(f"  start points: {len(starts)} ({len(start_nets)} existing nets gain loads, "
              f"{len(constants)} constants)")
        print(f"  nets to reroute: {len(net_names) + len(start_nets)} = {len(net_names)} new nets "
              f"(the patched cones' internal nets and the nets into the data pins) + {len(start_nets)} start nets "
              "that gain loads")
        print(f"  released data pin nets: {len(old_d_nets)}, of which {len(surviving)} keep a driver and lose a load "
              "(rerouted too); the rest die with the old cones")
        print(f"eco cones: wrote {args.json}")
    except Failure as failure:
        print(f"eco cones: FAIL {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
