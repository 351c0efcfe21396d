#!/usr/bin/env python3
"""Compare the registers of a netlist view with those of the final netlist of the same layout."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
FLOP = re.compile(r"^(DFF|SDF)")
LATCH = re.compile(r"^(DHL|DLL)")


def registers(path, with_latches):
    names = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("module "):
                inside = True
                continue
            if line.startswith("endmodule"):
                inside = False
                continue
            match = INSTANCE.match(line) if inside else None
            if not match:
                continue
            master, name = match.groups()
            if FLOP.match(master) or (with_latches and LATCH.match(master)):
                names[name.lstrip("\\")] = master
    if not names:
        sys.exit(f"check_view_registers: FAIL no register found in {path}")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True, help="final netlist of the layout")
    parser.add_argument("--latches", action="store_true", help="compare lockup latches too")
    args = parser.parse_args()

    view = registers(args.netlist, args.latches)
    final = registers(args.reference, args.latches)
    missing = sorted(set(final) - set(view))
    extra = sorted(set(view) - set(final))
    for name in missing[:20]:
        print(f"check_view_registers: {name} ({final[name]}) is in the final netlist only")
    for name in extra[:20]:
        print(f"check_view_registers: {name} ({view[name]}) is in the view only")
    kind = "registers and latches" if args.latches else "registers"
    if missing or extra:
        print(f"check_view_registers: FAIL {args.netlist} has {len(view)} {kind}, {len(missing)} missing and "
              f"{len(extra)} not in the final netlist's {len(final)}")
        return 1
    print(f"check_view_registers: PASS {args.netlist} has the final netlist's {len(final)} {kind}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
