#!/usr/bin/env python3
"""Slice floorplan check."""

import argparse
import re
import sys
from collections import defaultdict

UTILIZATION_PCT = 62.0
UTILIZATION_TOLERANCE = 3.0
MACRO = "fakeram_256x128"
MACRO_COUNT = 12
LEAST_HALO_UM = 1.0
LEAST_CHANNEL_UM = 5.0
MACRO_ZONE = 0.8
PIN_LAYERS = {"M4", "M6"}
ROUTING_LAYERS = ("M2", "M6")
ROW_HEIGHT_UM = 0.27
SCAN_CHAINS = 2
BOTTOM_PAIR = ("FN", "N")
TOP_PAIR = ("S", "FS")


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, text):
        print(("  pass  " if ok else "  FAIL  ") + text)
        if not ok:
            self.items.append(text)


def read_lefs(paths):
    sizes, directions = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE" and pin is None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif macro and pin and words[0] == "END" and words[1:] == [pin]:
                    pin = None
                elif macro and words[0] == "END" and words[1:] == [macro]:
                    macro = None
    return sizes, directions


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    design["rows"] = [
        (row.group(1), int(row.group(2)) / units, int(row.group(3)) / units, int(row.group(4)), int(row.group(5)) / units)
        for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
        components[name] = {
            "master": master,
            "place": (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)) if place else None,
            "halo": tuple(int(value) / units for value in halo.groups()) if halo else None,
        }
    design["components"] = components
    pins = {}
    for entry in section(text, "PINS").split(";\n"):
        match = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, _, rest = match.groups()
        direction = re.search(r"\+ DIRECTION (\w+)", rest)
        use = re.search(r"\+ USE (\w+)", rest)
        layers = set(re.findall(r"\+ LAYER (\w+)", rest))
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "place": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
        }
    design["pins"] = pins
    nets = {}
    for entry in section(text, "NETS").split(";\n"):
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if match:
            nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    design["nets"] = nets
    routed = section(text, "NETS") + section(text, "SPECIALNETS")
    design["wire_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD) (M\d+)", routed))
    return design


def check_settings(settings, failures):
    print("Flow settings")
    failures.check(settings.get("SLICE_UTILIZATION") == f"{UTILIZATION_PCT:g}",
                   f"outline at {UTILIZATION_PCT:g}% utilization (SLICE_UTILIZATION = {settings.get('SLICE_UTILIZATION')})")
    low, high = ROUTING_LAYERS
    failures.check(settings.get("MIN_ROUTING_LAYER") == low and settings.get("MAX_ROUTING_LAYER") == high,
                   f"signal routing on {low} to {high} (MIN/MAX_ROUTING_LAYER = "
                   f"{settings.get('MIN_ROUTING_LAYER')}/{settings.get('MAX_ROUTING_LAYER')})")
    halo = float(settings.get("SLICE_MACRO_HALO", "0"))
    failures.check(halo >= LEAST_HALO_UM, f"macro halo of at least {LEAST_HALO_UM} um (SLICE_MACRO_HALO = {halo})")
    failures.check(settings.get("SLICE_SCAN_CHAINS") == str(SCAN_CHAINS),
                   f"{SCAN_CHAINS} scan chains (SLICE_SCAN_CHAINS = {settings.get('SLICE_SCAN_CHAINS')})")


def check_utilization(design, sizes, failures):
    print("Utilization")
    rows = design["rows"]
    core_x = [row[1] for row in rows] + [row[1] + row[3] * row[4] for row in rows]
    core_y = [row[2] for row in rows]
    core_area = (max(core_x) - min(core_x)) * (max(core_y) + ROW_HEIGHT_UM - min(core_y))
    area = sum(sizes[item["master"]][0] * sizes[item["master"]][1]
               for item in design["components"].values() if item["master"] in sizes)
    unknown = sorted({item["master"] for item in design["components"].values() if item["master"] not in sizes})
    failures.check(not unknown, f"every cell has a LEF size ({len(unknown)} without: {unknown[:5]})")
    utilization = 100.0 * area / core_area
    failures.check(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
                   f"utilization {utilization:.1f}% of the rows' extent, "
                   f"within {UTILIZATION_TOLERANCE:g} points of {UTILIZATION_PCT:g}%")


def check_macros(design, sizes, failures):
    print("Macros")
    die = design["die"]
    macros = {name: item for name, item in design["components"].items() if item["master"] == MACRO}
    failures.check(len(macros) == MACRO_COUNT, f"{len(macros)} {MACRO} macros, expected {MACRO_COUNT}")
    placed = {name: item for name, item in macros.items() if item["place"]}
    failures.check(len(placed) == len(macros), f"{len(placed)} of {len(macros)} macros placed")
    if not placed:
        return
    width, height = sizes[MACRO]
    boxes = {name: (item["place"][0], item["place"][1], item["place"][0] + width, item["place"][1] + height,
                    item["place"][2]) for name, item in placed.items()}
    limit = die[0] + MACRO_ZONE * (die[2] - die[0])
    failures.check(all(box[2] <= limit for box in boxes.values()),
                   f"macros on the west side, east of none beyond {limit:.1f} um")
    rows = defaultdict(list)
    for box in boxes.values():
        rows[round(box[1], 1)].append(box)
    failures.check(len(rows) == 2, f"macros in two rows ({len(rows)} found)")
    for row_y, planned in zip(sorted(rows), (BOTTOM_PAIR, TOP_PAIR)):
        row = sorted(rows[row_y])
        orientations = [box[4] for box in row]
        expected = list(planned) * (len(row) // 2)
        failures.check(orientations == expected,
                       f"row at y {row_y} um: orientations {' '.join(orientations)}, planned {' '.join(expected)}")
        channels = [east[0] - west[2] for west, east in zip(row[0::2], row[1::2])]
        failures.check(bool(channels) and min(channels) >= LEAST_CHANNEL_UM,
                       f"row at y {row_y} um: pin channels of {', '.join(f'{c:.2f}' for c in channels)} um")
    halos = [item["halo"] for item in placed.values()]
    failures.check(all(halo and min(halo) >= LEAST_HALO_UM for halo in halos),
                   f"every macro has a halo of at least {LEAST_HALO_UM} um")
    intrusions = 0
    for site, x, y, count, step in design["rows"]:
        row_box = (x, y, x + count * step, y + ROW_HEIGHT_UM)
        for box in boxes.values():
            if (row_box[0] < box[2] + LEAST_HALO_UM and row_box[2] > box[0] - LEAST_HALO_UM
                    and row_box[1] < box[3] + LEAST_HALO_UM and row_box[3] > box[1] - LEAST_HALO_UM):
                intrusions += 1
    failures.check(intrusions == 0, f"no cell row inside a macro's keep-out ({intrusions} found)")


def check_pins(design, failures):
    print("Pins")
    die = design["die"]
    middle = (die[1] + die[3]) / 2
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signals.items() if not pin["place"]]
    failures.check(not unplaced, f"{len(signals)} signal pins placed ({len(unplaced)} not)")
    placed = {name: pin for name, pin in signals.items() if pin["place"]}
    off_edge = [name for name, pin in placed.items() if die[2] - pin["place"][0] > 0.5]
    failures.check(not off_edge, f"every signal pin on the east edge ({len(off_edge)} elsewhere: {off_edge[:3]})")
    bad_layer = [name for name, pin in placed.items() if not pin["layers"] or not pin["layers"] <= PIN_LAYERS]
    failures.check(not bad_layer, f"every signal pin on M4 or M6 ({len(bad_layer)} not: {bad_layer[:3]})")
    low_outputs = [name for name, pin in placed.items() if pin["direction"] == "OUTPUT" and pin["place"][1] < middle]
    high_inputs = [name for name, pin in placed.items()
                   if pin["direction"] == "INPUT" and name != "clk" and pin["place"][1] > middle]
    failures.check(not high_inputs, f"inputs in the lower half ({len(high_inputs)} above: {high_inputs[:3]})")
    failures.check(not low_outputs, f"outputs in the upper half ({len(low_outputs)} below: {low_outputs[:3]})")
    clock = placed.get("clk")
    tolerance = 0.05 * (die[3] - die[1])
    failures.check(bool(clock) and abs(clock["place"][1] - middle) <= tolerance,
                   f"clk within {tolerance:.1f} um of mid-height")


def check_layers(design, failures):
    print("Layers")
    allowed = {f"M{index}" for index in range(1, int(ROUTING_LAYERS[1][1:]) + 1)}
    extra = sorted(design["wire_layers"] - allowed)
    failures.check(not extra, f"wires only on M1 to {ROUTING_LAYERS[1]} ({extra} found)")


def check_scan(design, directions, failures, stitched):
    print("Scan")
    components = design["components"]
    scan_flops = {name for name, item in components.items() if item["master"].startswith("SDFH")}
    plain_flops = [name for name, item in components.items() if item["master"].startswith("DFF")]
    failures.check(bool(scan_flops), f"{len(scan_flops)} scan flip-flops")
    failures.check(not plain_flops, f"no plain flip-flops left ({len(plain_flops)} found)")
    if not stitched:
        print("  note  chains are not traced before placement")
        return

    # Index the nets by pin, and their loads
    loads = defaultdict(list)
    net_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            master = components.get(instance, {}).get("master")
            if instance != "PIN" and directions.get(master, {}).get(pin) == "INPUT":
                loads[net].append((instance, pin))

    # Follow each chain through buffers and inverters, which repair may put on the links
    def next_stop(net, chain):
        queue, visited, inverted = [(net, False)], set(), False
        while queue:
            net, inverted = queue.pop(0)
            if net is None or net in visited:
                continue
            visited.add(net)
            if ("PIN", f"scan_out[{chain}]") in design["nets"][net]:
                return "end", inverted
            for instance, pin in loads[net]:
                if instance in scan_flops and pin == "SI":
                    return instance, inverted
            for instance, pin in loads[net]:
                master = components[instance]["master"]
                if pin == "A" and master.startswith(("BUF", "INV")):
                    queue.append((net_of.get((instance, "Y")), inverted != master.startswith("INV")))
        return None, inverted

    # Walk each chain from its scan input
    seen = set()
    for chain in range(SCAN_CHAINS):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        length, inversions, ended = 0, 0, False
        while True:
            stop, inverted = next_stop(net, chain)
            inversions += inverted
            if stop == "end":
                ended = True
            if stop in (None, "end") or stop in seen:
                break
            seen.add(stop)
            length += 1
            net = net_of.get((stop, "QN"))
        failures.check(ended and length > 0,
                       f"chain {chain}: scan_in[{chain}] through {length} flip-flops to scan_out[{chain}]"
                       f" ({inversions} inverted links besides the flip-flops)")
    failures.check(seen == scan_flops, f"every scan flip-flop on a chain ({len(scan_flops - seen)} left out)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed slice DEF")
    parser.add_argument("--config", required=True, help="the slice's flow settings")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--stitched", action="store_true", help="require the scan chains, as after placement")
    args = parser.parse_args()

    print(f"Checking {args.def_file} and {args.config}")
    sizes, directions = read_lefs(args.lef)
    design = read_def(args.def_file)
    failures = Failures()
    check_settings(read_config(args.config), failures)
    check_utilization(design, sizes, failures)
    check_macros(design, sizes, failures)
    check_pins(design, failures)
    check_layers(design, failures)
    check_scan(design, directions, failures, args.stitched)
    if failures.items:
        print(f"FAIL: {len(failures.items)} checks failed")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
