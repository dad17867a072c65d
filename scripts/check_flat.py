#!/usr/bin/env python3
"""Flat timing check of the top and its slices."""

import argparse
import sys
from pathlib import Path

# Limits of the specification, in ps
INSERTION_LIMIT = 650.0
SKEW_LIMIT = 120.0
COUNTER_HOLD_LIMIT = 0.0

SESSIONS = ("func_slow", "func_typical", "func_fast", "shift_slow", "shift_typical", "shift_fast")
PORT_GROUPS = {"key": "input", "write": "input", "reset": "input", "scan": "input", "candidates": "output",
               "scan_out": "output"}

# Slice setup budgets by mode, from the slice constraints. Every hold budget is 0 ps.
SETUP_BUDGETS = {"func": {"input": 480.0, "output": 300.0}, "shift": {"input": 1000.0, "output": 1000.0}}
# Setup budgets are timed at SS alone, hold budgets at every corner
PORT_CHECKS = {"slow": ("setup", "hold"), "typical": ("hold",), "fast": ("hold",)}

COLUMNS = {
    "session": ["key", "value"],
    "slack": ["check", "worst_ps", "tns_ps", "startpoint", "endpoint"],
    "insertion": ["level", "clock", "kind", "pins", "min_ps", "max_ps", "mean_ps"],
    "ports": ["instance", "group", "direction", "check", "pins", "timed", "constant", "budget_ps", "used_ps",
              "margin_ps", "slack_ps", "reference_ps", "margin_pin", "slack_pin"],
    "counter_hold": ["macro", "pins", "timed", "constant", "untimed", "worst_ps", "worst_pin"],
    "skew": ["scope", "clock", "check", "skew_ps", "source", "target"],
}
NUMBERS = {"worst_ps", "tns_ps", "pins", "min_ps", "max_ps", "mean_ps", "timed", "budget_ps", "used_ps", "margin_ps",
           "slack_ps", "reference_ps", "constant", "untimed", "skew_ps"}


class Report:
    def __init__(self, name):
        self.name = name
        self.sections = {}
        self.failures = []

    def fail(self, text):
        self.failures.append(f"{self.name} {text}")


def parse(path, report):
    """Read one session report into its sections; every line must parse."""
    section = None
    ended = False
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        where = f"{path}:{number}"
        if not line.strip() or line.startswith("#"):
            continue
        if ended:
            report.fail(f"unparsed line after [end] at {where}")
            continue
        if line.startswith("[") and line.endswith("]"):
            name = line[1:-1]
            if name == "end":
                ended = True
            elif name not in COLUMNS:
                report.fail(f"unknown section [{name}] at {where}")
                section = None
            elif name in report.sections:
                report.fail(f"section [{name}] repeated at {where}")
                section = None
            else:
                section = name
                report.sections[name] = None
            continue
        if section is None:
            report.fail(f"unparsed line outside a section at {where}")
            continue
        fields = line.split(",")
        columns = COLUMNS[section]
        if report.sections[section] is None:
            if fields != columns:
                report.fail(f"header of [{section}] is not {','.join(columns)} at {where}")
                section = None
            else:
                report.sections[section] = []
            continue
        if len(fields) != len(columns):
            report.fail(f"unparsed line in [{section}] at {where}: {len(fields)} fields, expected {len(columns)}")
            continue
        row = dict(zip(columns, fields))
        try:
            for column in NUMBERS & set(columns):
                if row[column] != "none":
                    row[column] = float(row[column])
        except ValueError:
            report.fail(f"unparsed number in [{section}] at {where}: {line}")
            continue
        report.sections[section].append(row)
    if not ended:
        report.fail(f"no [end] line in {path}, the session did not finish")


def rows(report, section):
    found = report.sections.get(section)
    if found is None:
        report.fail(f"section [{section}] is missing")
        return []
    return found


def check_session(report, mode, corner, slices, counter_macros):
    settings = {row["key"]: row["value"] for row in rows(report, "session")}
    for key, expected in (("corner", corner), ("mode", mode), ("slices", str(slices))):
        if settings.get(key) != expected:
            report.fail(f"session {key} is {settings.get(key)}, expected {expected}")
    if settings.get("unannotated_loaded_nets") != "0":
        report.fail(f"{settings.get('unannotated_loaded_nets')} loaded nets have no parasitics")

    # Worst slack of the whole design
    checks = {row["check"]: row for row in rows(report, "slack")}
    for check in ("setup", "hold"):
        row = checks.get(check)
        if row is None or row["worst_ps"] == "none":
            report.fail(f"slack: no {check} path")
        elif row["worst_ps"] < 0:
            report.fail(f"slack: worst {check} {row['worst_ps']:.1f} ps, total negative {row['tns_ps']:.1f} ps, "
                        f"at {row['endpoint']}")

    # Insertion of every register and macro
    # The limit is set at SS with derates, so the faster corners are reported alone.
    insertion = rows(report, "insertion")
    levels = {row["level"] for row in insertion if row["clock"] == "clk" and row["kind"] == "registers"}
    for level in ["top", "all"] + [f"g_slice[{index}].u_slice" for index in range(slices)]:
        if level not in levels:
            report.fail(f"insertion: no row for the clk registers of {level}")
    for row in insertion:
        if row["max_ps"] == "none":
            report.fail(f"insertion: {row['level']} {row['clock']} {row['kind']} has no arrival")
        elif corner == "slow" and row["max_ps"] > INSERTION_LIMIT:
            report.fail(f"insertion: {row['level']} {row['clock']} {row['kind']} up to {row['max_ps']} ps, "
                        f"limit {INSERTION_LIMIT:.0f} ps")

    # Skew between registers of both levels
    skews = {(row["scope"], row["clock"], row["check"]): row for row in rows(report, "skew")}
    for check in ("setup", "hold"):
        if ("registers", "clk", check) not in skews:
            report.fail(f"skew: no {check} skew of the clk registers")
    for (scope, clock, check), row in sorted(skews.items()):
        if scope != "registers":
            continue
        if row["skew_ps"] == "none" or abs(row["skew_ps"]) > SKEW_LIMIT:
            report.fail(f"skew: {clock} {check} {row['skew_ps']} ps from {row['source']} to {row['target']}, "
                        f"limit {SKEW_LIMIT:.0f} ps")

    # Slice port groups against their budget
    ports = rows(report, "ports")
    checks = PORT_CHECKS[corner]
    seen = {(row["instance"], row["group"], row["check"]) for row in ports}
    for index in range(slices):
        for group in PORT_GROUPS:
            for check in checks:
                if (f"g_slice[{index}].u_slice", group, check) not in seen:
                    report.fail(f"ports: no {check} row for group {group} of g_slice[{index}].u_slice")
    for row in ports:
        label = f"ports: {row['instance']} {row['group']} {row['check']}"
        direction = PORT_GROUPS.get(row["group"])
        if direction is None or row["direction"] != direction or row["check"] not in checks:
            report.fail(f"{label} {row['direction']} is not expected in this session")
            continue
        budget = SETUP_BUDGETS[mode][direction] if row["check"] == "setup" else 0.0
        if row["budget_ps"] != budget:
            report.fail(f"{label} budget is {row['budget_ps']} ps, expected {budget:.0f} ps")
        row["judged"] = not cut_setup(mode, row, "scan")
        if not row["judged"]:
            continue
        if not row["timed"] or row["slack_ps"] == "none" or row["margin_ps"] == "none":
            report.fail(f"{label} has no timed pin")
            continue
        untimed = row["pins"] - row["timed"] - row["constant"]
        if untimed and not cut_setup(mode, row, "scan_out"):
            report.fail(f"{label} has {untimed:.0f} untimed pins of {row['pins']:.0f}")
        if row["slack_ps"] < 0:
            report.fail(f"{label} slack {row['slack_ps']:.1f} ps at {row['slack_pin']}")
        if row["margin_ps"] < 0:
            report.fail(f"{label} uses {row['used_ps']:.1f} ps against a budget of {row['budget_ps']:.0f} ps "
                        f"at {row['margin_pin']}")

    # Hold at the counter macro inputs
    hold = rows(report, "counter_hold")
    macros = [row for row in hold if row["macro"] != "all"]
    if len(macros) != counter_macros or len(hold) != counter_macros + 1:
        report.fail(f"counter_hold: {len(macros)} macros and {len(hold) - len(macros)} total rows, "
                    f"expected {counter_macros} and 1")
    for row in hold:
        if row["untimed"]:
            report.fail(f"counter_hold: {row['macro']} has {row['untimed']:.0f} inputs without a hold check")
        if row["worst_ps"] == "none" or row["worst_ps"] < COUNTER_HOLD_LIMIT:
            report.fail(f"counter_hold: {row['macro']} worst hold {row['worst_ps']} ps at {row['worst_pin']}")
    return ports


def cut_setup(mode, row, group):
    """Whether a setup row of the group lies behind the top's cut through the slices' scan_in pins.

    In functional operation scan_en is held at 0 and the top's constraints cut setup through every slice scan_in
    pin, so the scan inputs' setup row is reported without a judgement. scan_out[0] feeds only scan_in[1] of its own
    slice, so the scan_out setup row is judged on scan_out[1] alone.
    """
    return mode == "func" and row["check"] == "setup" and row["group"] == group


def print_ports(ports):
    print(f"  {'instance':<20} {'group':<11} {'check':<6} {'timed':>7} {'budget':>7} {'used':>7} {'margin':>7} "
          f"{'slack':>7}")
    for row in ports:
        values = [row[column] for column in ("budget_ps", "used_ps", "margin_ps", "slack_ps")]
        text = " ".join(f"{value:7.1f}" if value != "none" else f"{'none':>7}" for value in values)
        note = "" if row.get("judged", True) else "  not judged"
        timed = f"{row['timed']:.0f}/{row['pins']:.0f}"
        if row["constant"]:
            note += f"  {row['constant']:.0f} constant"
        print(f"  {row['instance']:<20} {row['group']:<11} {row['check']:<6} {timed:>7} {text}{note}")

    # Print the worst margin of each group over the slices
    worst = {}
    for row in ports:
        key = (row["group"], row["check"])
        if row["margin_ps"] != "none" and (key not in worst or row["margin_ps"] < worst[key]["margin_ps"]):
            worst[key] = row
    for (group, check), row in worst.items():
        print(f"  worst {group} {check}: {row['used_ps']:.1f} ps used of {row['budget_ps']:.0f} ps, margin "
              f"{row['margin_ps']:.1f} ps at {row['margin_pin']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder with one sub-folder per mode and corner")
    parser.add_argument("--slices", type=int, default=8, help="number of slice instances")
    parser.add_argument("--counter-macros", type=int, default=16)
    args = parser.parse_args()

    failures = []
    for name in SESSIONS:
        mode, corner = name.split("_")
        path = Path(args.reports) / name / "flat_timing.txt"
        print(f"flat check: {mode} mode, {corner} corner, from {path}")
        report = Report(name)
        if not path.exists():
            report.fail(f"report {path} is missing")
        else:
            parse(path, report)
            ports = check_session(report, mode, corner, args.slices, args.counter_macros)
            print_ports(ports)
            for row in report.sections.get("insertion") or []:
                if row["level"] == "all":
                    print(f"  insertion {row['clock']} {row['kind']}: {row['min_ps']} to {row['max_ps']} ps, "
                          f"mean {row['mean_ps']} ps")
            for row in report.sections.get("skew") or []:
                print(f"  skew {row['scope']} {row['clock']} {row['check']}: {row['skew_ps']} ps")
            for row in report.sections.get("counter_hold") or []:
                if row["macro"] == "all":
                    print(f"  counter macro hold: worst {row['worst_ps']} ps over {row['timed']:.0f} timed inputs, "
                          f"{row['constant']:.0f} constant")
        for text in report.failures:
            print(f"  FAIL  {text}")
        failures.extend(report.failures)

    if failures:
        print(f"flat check: {len(failures)} failures")
        return 1
    print("flat check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
