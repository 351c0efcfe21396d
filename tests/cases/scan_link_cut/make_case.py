#!/usr/bin/env python3
"""A netlist in which the scan input of one flop in the middle of chain 5 is left open.

Usage: make_case.py CHAINS.TXT NETLIST OUT.v
"""

import re
import sys

CHAIN = 5
POSITION = 1000


def main():
    chains, netlist, out = sys.argv[1:4]
    flop = None
    with open(chains) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 7 and fields[0] == str(CHAIN) and fields[1] == str(POSITION) and fields[3] == "SI":
                flop = fields[2].replace("\\", "")
    if flop is None:
        sys.exit(f"make_case: no flop at position {POSITION} of chain {CHAIN} in {chains}")
    with open(netlist) as handle:
        text = handle.read()
    plain = flop.replace("\\", "")
    pattern = re.compile(r"(\s\\?" + re.escape(plain) + r"\s*\((?:[^;]*?))\.SI\([^)]*\)")
    text, count = pattern.subn(r"\1.SI()", text, count=1)
    if count != 1:
        sys.exit(f"make_case: {flop} not found in {netlist}")
    with open(out, "w") as handle:
        handle.write(text)
    print(f"make_case: SI of {flop} left open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
