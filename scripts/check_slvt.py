#!/usr/bin/env python3
"""SLVT share of the standard cells in a final netlist.

Usage: check_slvt.py BUILD [--netlist V] [--limit PCT]

Fill, decap and tap cells carry no logic and are left out, as are the SRAM macros, which are not kit cells.
Tie cells count, since they are placed standard cells with a threshold flavor.
"""

import argparse
import collections
import os
import re
import sys

LIMIT_PCT = 32.0
KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
# plain port assigns of a written netlist carry no cell
SKIPPED = re.compile(r"^\s*(module|input|output|inout|wire|endmodule|assign\s+\S+\s*=\s*[\\A-Za-z_]\S*\s*;|\.|\)|$)")
CONTINUATION = re.compile(r"^\s*(\\\S+\s*|[A-Za-z_][\w$]*(\[\d+\])?\s*|\d+'[bh]\w+\s*)?[,;)}]")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("build")
    parser.add_argument("--netlist")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()
    path = args.netlist or os.path.join(args.build, "final.v")
    if not os.path.exists(path):
        print(f"check_slvt: ERROR missing netlist {path}")
        return 2

    flavors = collections.Counter()
    excluded = collections.Counter()
    macros = collections.Counter()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            instance = INSTANCE.match(line)
            if instance and instance.group(1) not in ("module", "input", "output", "inout", "wire"):
                cell = instance.group(1)
                kit = KIT_CELL.match(cell)
                if not kit:
                    if not cell.startswith("fake"):
                        print(f"check_slvt: ERROR {path}:{number}: cell {cell} is neither a kit cell nor a macro")
                        return 2
                    macros[cell] += 1
                elif PHYSICAL_ONLY.match(kit.group(1)):
                    excluded[cell] += 1
                elif kit.group(2) == "SRAM":
                    print(f"check_slvt: ERROR {path}:{number}: SRAM-flavor cell {cell}")
                    return 2
                else:
                    flavors[kit.group(2)] += 1
            elif SKIPPED.match(line) or CONTINUATION.match(line):
                continue
            else:
                print(f"check_slvt: ERROR {path}:{number}: line not parsed: {line.strip()[:100]}")
                return 2

    total = sum(flavors.values())
    if total == 0:
        print(f"check_slvt: ERROR no standard cells in {path}")
        return 2
    share = 100.0 * flavors["SL"] / total
    print(f"check_slvt: {total} standard cells: {flavors['R']} RVT, {flavors['L']} LVT, {flavors['SL']} SLVT")
    print(f"check_slvt: left out {sum(excluded.values())} fill, decap and tap cells and {sum(macros.values())} macros")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"check_slvt: {verdict} SLVT share {share:.2f}% against at most {args.limit:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
