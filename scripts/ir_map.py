#!/usr/bin/env python3
"""Draw a static IR drop map from sign-off's NET.voltage.csv as a PNG.

Each pixel shows the worst drop of the cell pins in it, from blue (no drop)
through green and yellow to red at the full scale, in percent of the supply.
A hardened block's supply pin is one point in the file, at the middle of its
pin shapes; --mark draws the pins of the instances whose names contain the
given text as larger squares with a black edge, and lists them.

    ir_map.py VOLTAGE.csv OUT.png --supply 0.7 [--ground] [--scale 2.0] [--um-per-pixel 2]
        [--mark g_slice --mark-size 9]
"""
import argparse
import csv
import struct
import sys
import zlib


def colour(fraction):
    """Blue, cyan, green, yellow, red for 0 to 1."""
    stops = [(0, 0, 160), (0, 160, 255), (0, 200, 0), (255, 230, 0), (230, 0, 0)]
    fraction = max(0.0, min(1.0, fraction))
    position = fraction * (len(stops) - 1)
    index = min(int(position), len(stops) - 2)
    part = position - index
    low, high = stops[index], stops[index + 1]
    return tuple(int(low[i] + (high[i] - low[i]) * part) for i in range(3))


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--ground", action="store_true", help="the net is a ground: drop is the voltage itself")
    parser.add_argument("--scale", type=float, default=2.0, help="drop in percent at full red")
    parser.add_argument("--um-per-pixel", type=float, default=2.0)
    parser.add_argument("--mark", action="append", default=[], help="draw and list the pins of matching instances")
    parser.add_argument("--mark-size", type=int, default=9, help="side of a marked pin's square in pixels")
    args = parser.parse_args()

    worst = {}
    width = height = 0
    count = 0
    marked = []
    with open(args.voltages) as source:
        reader = csv.reader(source)
        next(reader)
        for row in reader:
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
            drop = volts if args.ground else args.supply - volts
            percent = 100.0 * drop / args.supply
            key = (int(x / args.um_per_pixel), int(y / args.um_per_pixel))
            if any(text in row[0] for text in args.mark):
                marked.append((row[0].replace("\\", ""), x, y, key, percent))
            if percent > worst.get(key, -1.0):
                worst[key] = percent
            width, height = max(width, key[0] + 1), max(height, key[1] + 1)
            count += 1
    if not count:
        print(f"ir_map: FAIL no pin voltages in {args.voltages}")
        return 1

    rows = []
    for line in range(height - 1, -1, -1):
        row = []
        for column in range(width):
            if (column, line) in worst:
                row.extend(colour(worst[(column, line)] / args.scale))
            else:
                row.extend((255, 255, 255))
        rows.append(row)

    # Draw the marked pins over the map
    half = args.mark_size // 2
    for name, x, y, (column, line), percent in marked:
        fill = colour(percent / args.scale)
        for dy in range(-half, half + 1):
            for dx in range(-half, half + 1):
                c, r = column + dx, height - 1 - line + dy
                if 0 <= c < width and 0 <= r < height:
                    edge = max(abs(dx), abs(dy)) == half
                    rows[r][3 * c:3 * c + 3] = (0, 0, 0) if edge else fill
    for name, x, y, key, percent in sorted(marked, key=lambda item: -item[4]):
        print(f"ir_map: {name} at ({x:.3f}, {y:.3f}) um, {percent:.2f}% ({percent * args.supply * 10:.1f} mV)")
    write_png(args.png, width, height, rows)
    top = max(worst.values())
    print(f"ir_map: {count} pins, worst {top:.2f}% of {args.supply} V, full red at {args.scale}%, wrote {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
