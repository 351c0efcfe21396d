#!/usr/bin/env python3
"""A build folder in which one chain passes from core_clk to regs_clk with no lockup latch.

The first lockup latch of the netlist is swapped for a buffer on the same nets, and dropped from the chain list and
the chain DEF, so that the three still agree and only the missing latch is wrong.

Usage: make_case.py BUILD NETLIST DEF OUT
"""

import os
import re
import sys


def main():
    build, netlist, layout, out = sys.argv[1:5]
    os.makedirs(out, exist_ok=True)
    with open(netlist) as handle:
        text = handle.read()
    found = re.search(r" DLLx\d_ASAP7_75t_\w+ (scan_lockup_\d+) \(", text)
    if not found:
        sys.exit(f"make_case: no lockup latch in {netlist}")
    latch_name = found.group(1)
    latch = re.compile(r" DLLx\d_ASAP7_75t_\w+ " + latch_name + r" \(\.CLK\([^)]*\),\s*\.D\(([^)]*)\),\s*\.Q\(([^)]*)\)\);")
    text, count = latch.subn(lambda match: f" BUFx2_ASAP7_75t_R {latch_name} (.A({match.group(1)}),\n    .Y({match.group(2)}));",
                             text)
    if count != 1:
        sys.exit(f"make_case: {latch_name} not found in {netlist}")
    with open(os.path.join(out, "final.v"), "w") as handle:
        handle.write(text)
    for name in ("scan_chains.txt", "scan_chains.def"):
        with open(os.path.join(build, name)) as handle:
            lines = [line for line in handle if not re.search(r"(^|\s)" + latch_name + r"\s", line)]
        with open(os.path.join(out, name), "w") as handle:
            handle.writelines(lines)
    target = os.path.join(out, "final.def")
    if os.path.lexists(target):
        os.remove(target)
    os.symlink(os.path.abspath(layout), target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
