#!/usr/bin/env python3
"""Draws the static drop of both rails from the pin voltage files of the drop analysis as one PNG.

    python3 scripts/ir_map.py --voltages build/flow/reports/ir_VDD.csv build/flow/reports/ir_VSS.csv \
        --supply 0.7 --limit-pct 2.4 --out build/flow/reports/ir_map.png

Each pixel is the worst pin drop in a 1 um square, blue at no drop through green and yellow to red at the limit.
Pixels over the limit are white, and squares without a pin stay black. VDD is drawn above VSS.

The worst pin of each rail is printed with the drop reached on each layer in its 2 um square, from the layer maps
beside the voltage file (ir_VDD_M5.csv and so on) where they exist. The script exits 1 when a rail is over the
limit or a file holds no pin.
"""

import argparse
import csv
import os
import struct
import sys
import zlib

SCALE = 2
GAP = 6
LAYERS = ("M9", "M8", "M7", "M6", "M5", "M4", "M2", "M1")


def worst_drops(path, supply, width, height):
    grid = [[None] * width for _ in range(height)]
    worst = None
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            rail = "VDD" if row["Terminal"].startswith("VDD") else "VSS"
            drop = supply - volts if rail == "VDD" else volts
            x_um = float(row["X location"])
            y_um = float(row["Y location"])
            x = min(width - 1, max(0, int(x_um)))
            y = min(height - 1, max(0, int(y_um)))
            if grid[y][x] is None or drop > grid[y][x]:
                grid[y][x] = drop
            if worst is None or drop > worst[0]:
                worst = (drop, rail, row["Instance"], x_um, y_um)
    if worst is None:
        raise SystemExit(f"ir_map: no pin voltages in {path}")
    return grid, worst


def layer_drops(path, rail, x, y):
    stem = os.path.join(os.path.dirname(path), f"ir_{rail}")
    drops = []
    for layer in LAYERS:
        name = f"{stem}_{layer}.csv"
        if not os.path.exists(name):
            continue
        best = None
        with open(name, newline="") as stream:
            for row in csv.DictReader(stream):
                if float(row["x0"]) <= x <= float(row["x1"]) and float(row["y0"]) <= y <= float(row["y1"]):
                    value = float(row["value (mV)"])
                    if value > 0 and (best is None or value > best):
                        best = value
        drops.append(f"{layer} " + ("none" if best is None else f"{best:.1f}"))
    return drops


def colour(fraction):
    if fraction is None:
        return (0, 0, 0)
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (40, 40, 200)), (0.4, (40, 180, 60)), (0.7, (230, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, rows):
    height = len(rows)
    width = len(rows[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", nargs="+", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--die", type=float, nargs=2, default=(509.382, 145.530))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width = int(args.die[0]) + 1
    height = int(args.die[1]) + 1
    limit = args.supply * args.limit_pct / 100
    rows = []
    over = []
    for index, path in enumerate(args.voltages):
        if index:
            rows.extend([[(0, 0, 0)] * (width * SCALE)] * GAP)
        grid, (drop, rail, instance, x, y) = worst_drops(path, args.supply, width, height)
        percent = 100 * drop / args.supply
        verdict = "fail" if percent > args.limit_pct else "pass"
        print(f"{verdict} drop {rail} {percent:.2f}% {1000 * drop:.1f} mV (at most {args.limit_pct}%) at {instance} "
              f"({x:.3f}, {y:.3f})")
        layers = layer_drops(path, rail, x, y)
        if layers:
            print(f"  mV reached in its 2 um square: {', '.join(layers)}")
        if verdict == "fail":
            over.append(rail)
        for y in reversed(range(height)):
            row = []
            for x in range(width):
                drop = grid[y][x]
                row.extend([colour(None if drop is None else drop / limit)] * SCALE)
            rows.extend([row] * SCALE)
    write_png(args.out, rows)
    if over:
        sys.exit(1)


if __name__ == "__main__":
    main()
