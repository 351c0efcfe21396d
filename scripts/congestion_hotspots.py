"""Sum the global router's congestion report by region, worst first.

    python3 scripts/congestion_hotspots.py build/flow/reports/congestion.rpt [--bin 20]
"""

import argparse
import collections
import re
import sys


def markers(path):
    kind = None
    overflow = 0
    box = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    with open(path) as text:
        for line in text:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip().split()[0]
            elif "congestion:" in line:
                overflow = int(line.rsplit("congestion:", 1)[1])
            else:
                match = box.search(line)
                if match:
                    lx, ly, ux, uy = map(float, match.groups())
                    yield kind, overflow, (lx + ux) / 2, (ly + uy) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=20.0, help="width of a column of the die, um")
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()

    by_column = collections.Counter()
    by_cell = collections.Counter()
    by_kind = collections.Counter()
    count = 0
    for kind, overflow, x, y in markers(args.report):
        count += 1
        by_kind[kind] += overflow
        by_column[int(x // args.bin)] += overflow
        by_cell[(int(x // args.bin), int(y // args.bin))] += overflow
    if not count:
        sys.exit(f"congestion_hotspots: no markers in {args.report}")

    total = sum(by_kind.values())
    print(f"{count} crowded gcell edges, {total} tracks short: " +
          ", ".join(f"{kind.lower()} {tracks}" for kind, tracks in by_kind.most_common()))
    print(f"\ncolumns of {args.bin:g} um (x from, x to, tracks short)")
    for column in sorted(by_column):
        share = 100.0 * by_column[column] / total
        print(f"  {column * args.bin:6.0f} {(column + 1) * args.bin:6.0f} {by_column[column]:6d} {share:5.1f}%")
    print(f"\nworst {args.top} squares of {args.bin:g} um (x, y of the lower left corner, tracks short)")
    for (column, row), tracks in by_cell.most_common(args.top):
        print(f"  {column * args.bin:6.0f} {row * args.bin:6.0f} {tracks:6d}")


if __name__ == "__main__":
    main()
