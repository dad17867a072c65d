#!/usr/bin/env python3
"""Top floorplan check."""

import argparse
import re
import sys
from collections import defaultdict

SLICE = "acl_slice"
SLICE_COUNTS = (4, 6, 8)
COUNTER = "fakeregfile_128x64"
COUNTER_COUNT = 16
MOST_CHANNEL_UM = 12.0
LEAST_PIN_CHANNEL_UM = 5.0
CORNER_REACH_UM = 15.0
ROUTING_LAYERS = ("M1", "M7")
EDGE_TOLERANCE_UM = 0.5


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
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"] and macro not in sizes:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["END"] and words[1:] == [macro]:
                    macro = None
    return sizes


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
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        components[name.replace("\\", "")] = {
            "master": master,
            "place": (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)) if place else None,
        }
    pins = {}
    for entry in section(text, "PINS").split(";\n"):
        match = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, _, rest = match.groups()
        use = re.search(r"\+ USE (\w+)", rest)
        layers = set(re.findall(r"\+ LAYER (\w+)", rest))
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
        pins[name.replace("\\", "")] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "place": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
        }
    wire_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD) (M\d+)", section(text, "NETS")))
    return {"die": die, "components": components, "pins": pins, "wire_layers": wire_layers}


def box_of(item, sizes):
    x, y, orientation = item["place"]
    width, height = sizes[item["master"]]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height, orientation)


def check_slices(design, sizes, failures):
    print("Slices")
    slices = {}
    for name, item in design["components"].items():
        match = re.fullmatch(r"g_slice\[(\d+)\]\.u_slice", name)
        if match and item["master"] == SLICE:
            slices[int(match.group(1))] = item
    count = len(slices)
    failures.check(count in SLICE_COUNTS and sorted(slices) == list(range(count)),
                   f"{count} slices g_slice[k].u_slice, expected one of {SLICE_COUNTS}")
    unplaced = [index for index, item in slices.items() if not item["place"]]
    failures.check(not unplaced, f"every slice placed ({len(unplaced)} not)")
    if unplaced or not slices or SLICE not in sizes:
        return None
    boxes = {index: box_of(item, sizes) for index, item in slices.items()}

    # Columns and orientations
    west = [boxes[index] for index in sorted(boxes) if index % 2 == 0]
    east = [boxes[index] for index in sorted(boxes) if index % 2 == 1]
    spine_left = max(box[2] for box in west)
    spine_right = min(box[0] for box in east)
    failures.check(spine_right > spine_left, f"spine between the columns, {spine_left:.2f} to {spine_right:.2f} um "
                   f"({spine_right - spine_left:.2f} um wide)")
    wrong = [index for index, box in boxes.items() if box[4] != ("FN" if index % 2 else "N")]
    failures.check(not wrong, f"even slices R0 in the west column, odd slices MY in the east column "
                   f"(wrong orientation: {wrong})")

    # Levels and channels
    levels = [boxes[2 * level][1] for level in range(count // 2)]
    unlevelled = [index for index, box in boxes.items() if abs(box[1] - levels[index // 2]) > 1e-3]
    failures.check(not unlevelled, f"both slices of each level at one height (apart: {unlevelled})")
    failures.check(levels == sorted(levels), "slice k at level k/2 counted from the bottom")
    for column, column_boxes in (("west", west), ("east", east)):
        channels = [upper[1] - lower[3] for lower, upper in zip(column_boxes, column_boxes[1:])]
        failures.check(all(0.0 <= channel <= MOST_CHANNEL_UM for channel in channels),
                       f"{column} channels of {', '.join(f'{channel:.2f}' for channel in channels)} um, "
                       f"at most {MOST_CHANNEL_UM:g} um")
    return {"count": count, "boxes": boxes, "spine": (spine_left, spine_right), "levels": levels}


def check_counters(design, sizes, plan, failures):
    print("Counter macros")
    counters = {name: item for name, item in design["components"].items() if item["master"] == COUNTER}
    failures.check(len(counters) == COUNTER_COUNT, f"{len(counters)} {COUNTER} macros, expected {COUNTER_COUNT}")
    placed = [box_of(item, sizes) for item in counters.values() if item["place"]]
    failures.check(len(placed) == len(counters), f"{len(placed)} of {len(counters)} counter macros placed")
    if not placed or not plan:
        return
    spine_left, spine_right = plan["spine"]
    outside = [box for box in placed if box[0] < spine_left or box[2] > spine_right]
    failures.check(not outside, f"every counter macro inside the spine ({len(outside)} outside)")
    top_box = plan["boxes"][2 * (plan["count"] // 2 - 1)]
    beside = [box for box in placed if box[1] >= top_box[1] - 1e-3 and box[3] <= top_box[3] + 1e-3]
    failures.check(len(beside) == len(placed), f"every counter macro beside the top level "
                   f"({len(placed) - len(beside)} elsewhere)")

    # Rows of face-to-face pairs
    rows = defaultdict(list)
    for box in placed:
        rows[round(box[1], 2)].append(box)
    for row_y in sorted(rows):
        row = sorted(rows[row_y])
        orientations = [box[4] for box in row]
        expected = ["FN", "N"] * (len(row) // 2)
        failures.check(orientations == expected, f"row at y {row_y:.2f} um: orientations "
                       f"{' '.join(orientations)}, planned {' '.join(expected)}")
        channels = [partner[0] - mirrored[2] for mirrored, partner in zip(row[0::2], row[1::2])]
        failures.check(bool(channels) and min(channels) >= LEAST_PIN_CHANNEL_UM,
                       f"row at y {row_y:.2f} um: pin channels of {', '.join(f'{c:.2f}' for c in channels)} um, "
                       f"at least {LEAST_PIN_CHANNEL_UM:g} um")
    xs = sorted(box[0] for box in placed)
    ys = sorted(box[1] for box in placed)
    print(f"  note  counter block from ({xs[0]:.2f}, {ys[0]:.2f}) to "
          f"({max(box[2] for box in placed):.2f}, {max(box[3] for box in placed):.2f}) um")


def check_pins(design, plan, failures):
    print("Pins")
    die = design["die"]
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = sorted(name for name, pin in signals.items() if not pin["place"])
    failures.check(not unplaced, f"{len(signals)} signal pins placed ({len(unplaced)} not: {unplaced[:3]})")
    placed = {name: pin["place"] for name, pin in signals.items() if pin["place"]}
    if not plan:
        return
    spine_left, spine_right = plan["spine"]

    def group(prefixes):
        return {name: place for name, place in placed.items() if name.startswith(prefixes)}

    def report(ports, where, ok):
        stray = sorted(name for name, place in ports.items() if not ok(place))
        failures.check(bool(ports) and not stray,
                       f"{len(ports)} ports {where} ({len(stray)} elsewhere: {stray[:3]})")

    def under_spine(x):
        return spine_left <= x <= spine_right

    report(group(("key_",)), "key_* on the bottom edge under the spine",
           lambda place: place[1] - die[1] <= EDGE_TOLERANCE_UM and under_spine(place[0]))
    report(group(("res_",)), "res_* on the top edge above the spine",
           lambda place: die[3] - place[1] <= EDGE_TOLERANCE_UM and under_spine(place[0]))

    # AHB port in the west channel below the middle level
    middle = plan["count"] // 4
    channel_bottom = plan["boxes"][2 * (middle - 1)][3]
    channel_top = plan["boxes"][2 * middle][1]
    report(group(("ahb_", "hclk")), f"ahb_* and hclk on the west edge between {channel_bottom:.2f} "
           f"and {channel_top:.2f} um",
           lambda place: place[0] - die[0] <= EDGE_TOLERANCE_UM and channel_bottom <= place[1] <= channel_top)
    report({name: place for name, place in placed.items() if name == "clk"},
           f"clk within {CORNER_REACH_UM:g} um of the bottom-left corner",
           lambda place: place[0] - die[0] <= CORNER_REACH_UM and place[1] - die[1] <= CORNER_REACH_UM)
    pin_layers = set().union(*(pin["layers"] for pin in signals.values())) if signals else set()
    above = sorted(layer for layer in pin_layers if int(layer[1:]) > int(ROUTING_LAYERS[1][1:]))
    failures.check(not above, f"signal pins on {ROUTING_LAYERS[1]} or below ({above} above)")


def check_layers(settings, design, failures):
    print("Routing layers")
    low, high = settings.get("MIN_ROUTING_LAYER", ""), settings.get("MAX_ROUTING_LAYER", "")
    allowed = [f"M{index}" for index in range(int(ROUTING_LAYERS[0][1:]), int(ROUTING_LAYERS[1][1:]) + 1)]
    failures.check(low in allowed and high == ROUTING_LAYERS[1],
                   f"signal routing within {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]}, up to {ROUTING_LAYERS[1]} "
                   f"(MIN/MAX_ROUTING_LAYER = {low or 'unset'}/{high or 'unset'})")
    extra = sorted(design["wire_layers"] - set(allowed))
    failures.check(not extra, f"signal wires only on {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]} ({extra} found)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed top DEF")
    parser.add_argument("--config", required=True, help="the top's flow settings")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the slice and the counter macro")
    args = parser.parse_args()

    print(f"Checking {args.def_file} and {args.config}")
    sizes = read_lef_sizes(args.lef)
    missing = [name for name in (SLICE, COUNTER) if name not in sizes]
    design = read_def(args.def_file)
    failures = Failures()
    failures.check(not missing, f"LEF sizes of {SLICE} and {COUNTER} ({missing} missing)")
    plan = check_slices(design, sizes, failures)
    check_counters(design, sizes, plan, failures)
    check_pins(design, plan, failures)
    check_layers(read_config(args.config), design, failures)
    if plan:
        die = design["die"]
        print(f"  note  die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
    if failures.items:
        print(f"FAIL: {len(failures.items)} checks failed")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
