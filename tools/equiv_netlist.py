#!/usr/bin/env python3
"""Netlist copy for equivalence."""

import argparse
import re
import sys


def remove_port(text, port):
    # take the port out of the module header
    names = re.search(r"^module\s+\w+\s*\(", text, re.M)
    header_end = text.index(");", names.end())
    header = text[:header_end]
    ports = [name.strip() for name in header[names.end():].split(",")]
    if port not in ports:
        sys.exit(f"error: port {port} is not in the module header")
    ports.remove(port)
    header = header[:names.end()] + ",\n    ".join(ports)
    text = header + text[header_end:]

    # keep its driver as an internal wire
    declaration = re.compile(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
    if count != 1:
        sys.exit(f"error: no output declaration of {port}")
    return text


def swap_cell(text, old_cell, new_cell):
    instance = re.compile(r"^(\s*)" + re.escape(old_cell) + r"(\s+)(\S+)", re.M)
    match = instance.search(text)
    if match is None:
        sys.exit(f"error: no instance of {old_cell}")
    print(f"equiv_netlist: instance {match.group(3)} changed from {old_cell} to {new_cell}")
    return text[:match.start()] + match.group(1) + new_cell + match.group(2) + match.group(3) + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with ports removed or one cell swapped.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
    parser.add_argument("--swap-cell", nargs=2, metavar=("OLD", "NEW"),
                        help="give the first instance of cell OLD the cell NEW")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if text.count("\nmodule ") + text.startswith("module ") != 1:
        sys.exit("error: the netlist must hold exactly one module")

    for port in args.remove_port:
        text = remove_port(text, port)
        print(f"equiv_netlist: output {port} removed")
    if args.swap_cell:
        text = swap_cell(text, *args.swap_cell)

    with open(args.output, "w") as target:
        target.write(text)
    print(f"equiv_netlist: wrote {args.output}")


if __name__ == "__main__":
    main()
