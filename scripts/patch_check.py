#!/usr/bin/env python3
"""The patched netlist against the new synthesized netlist, on the patch's random patterns.

Usage: patch_check.py --new-synth V --final V [--report TXT]

With scan_en held at 0, every register of the new netlist must be in the final one under its name and take the same
next state in every pattern, with clock gates read as enables, and every output port but scan_out must carry the same
value. Patterns find a wrong cone quickly but prove nothing; the equivalence checks do.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_def  # noqa: E402
import patch_netlist as patch  # noqa: E402

CONSTANTS = {"scan_en": 0}
SKIPPED_OUTPUTS = ("scan_out",)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    lef = layout_def.read_lefs(layout_def.KIT_LEFS + layout_def.MACRO_LEFS)
    functions = patch.read_functions()
    new = patch.Graph(patch.read_netlist(args.new_synth, lef), lef, functions, CONSTANTS)
    final = patch.Graph(patch.read_netlist(args.final, lef), lef, functions, CONSTANTS)
    final_registers = {patch.register_name(cell): cell for cell in final.netlist.cells
                       if final.kind(cell) == "register"}

    faults = []
    compared = 0
    for cell in sorted(new.netlist.cells):
        if new.kind(cell) != "register" or new.lef[new.netlist.cells[cell][0]].block:
            continue
        name = patch.register_name(cell)
        other = final_registers.get(name)
        if other is None:
            faults.append(f"register {name} is not in the final netlist")
            continue
        if new.gating(cell)[0] != final.gating(other)[0]:
            faults.append(f"register {name}: clock port differs")
            continue
        if "D" not in new.netlist.cells[cell][1]:
            continue
        compared += 1
        if new.next_state(cell) != final.next_state(other):
            faults.append(f"register {name}: next state differs")
    outputs = 0
    for port in new.netlist.outputs:
        if port.split("[")[0] in SKIPPED_OUTPUTS:
            continue
        outputs += 1
        if new.evaluate(port) != final.evaluate(port):
            faults.append(f"output {port} differs")
    lines = [f"patch_check: {compared} registers and {outputs} outputs compared on {patch.PATTERN_BITS} patterns"]
    lines += [f"patch_check: {fault}" for fault in faults]
    lines.append(f"patch_check: {'FAIL' if faults else 'PASS'}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (patch.PatchError, layout_def.LayoutError) as error:
        print(f"patch_check: {error}", file=sys.stderr)
        sys.exit(2)
