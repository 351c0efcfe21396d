#!/usr/bin/env python3
"""A stitched netlist view of another layout: one register of the final netlist carries another name."""

import re
import sys

source, target = sys.argv[1:3]
renamed = None
with open(source) as stream, open(target, "w") as out:
    for line in stream:
        if renamed is None:
            match = re.match(r"^(\s*SDFH\w+\s+)(\\\S+|\S+)(\s*\(.*)$", line, re.S)
            if match:
                renamed = match.group(2)
                line = f"{match.group(1)}{renamed}_other{match.group(3)}"
        out.write(line)
if renamed is None:
    sys.exit("view_other_release: no scan flop in " + source)
print(f"view_other_release: {renamed} renamed")
