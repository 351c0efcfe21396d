#!/usr/bin/env python3
"""A build folder in which the register behind mem_awvalid is a scan flop again, at the head of chain 0.

The register is swapped for the scan flop of its strength, takes the scan input and scan enable of the old head and
drives the old head's scan input. The chain list, the chain DEF and the STIL file are changed to match, so that
the chains still shift as defined and only the handshake output is wrong.

Usage: make_case.py BUILD NETLIST DEF STIL OUT
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import check_scan  # noqa: E402
import gate_netlist  # noqa: E402

PORT = "mem_awvalid"
CHAIN = 0


def instance(text, name):
    """The span and text of one instance statement of the netlist."""
    found = re.search(r"\n\s*\w+\s+\\?" + re.escape(name) + r"\s+\([^;]*\);", text)
    if not found:
        sys.exit(f"make_case: instance {name} not found")
    return found.start(), found.end(), found.group(0)


def pin_net(statement, pin):
    found = re.search(r"\." + pin + r"\(([^()]*)\)", statement)
    if not found:
        sys.exit(f"make_case: no pin {pin} in {statement.strip()[:80]}")
    return found.group(1)


def main():
    build, netlist_path, layout, stil_path, out = sys.argv[1:6]
    os.makedirs(out, exist_ok=True)

    # the register, traced back from its port as the check does
    netlist = gate_netlist.read_netlist(netlist_path)
    directions = gate_netlist.pin_directions(gate_netlist.read_liberty(gate_netlist.kit_liberty_files()))
    circuit = check_scan.Circuit(netlist, directions)
    (register, _), _ = circuit.trace_back(PORT)
    cell = netlist.instances.get(register, "")
    plain = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", cell)
    if not plain:
        sys.exit(f"make_case: {PORT} is driven by {register} ({cell}), not a plain flop")

    # the old head of the chain
    with open(os.path.join(build, "scan_chains.txt")) as handle:
        chain_lines = handle.readlines()
    head = None
    for line in chain_lines:
        fields = line.split()
        if len(fields) == 7 and fields[0] == str(CHAIN) and fields[1] == "0":
            head = fields
    if head is None or head[3] != "SI" or head[5] != "core_clk":
        sys.exit(f"make_case: chain {CHAIN} does not start on a core_clk scan flop")
    head_name = head[2].replace("\\", "")

    # netlist: the register becomes a scan flop between scan_in and the old head
    with open(netlist_path) as handle:
        text = handle.read()
    start, end, statement = instance(text, head_name)
    scan_input = pin_net(statement, "SI")
    scan_enable = pin_net(statement, "SE")
    start, end, statement = instance(text, register)
    register_output = pin_net(statement, "QN")
    statement = statement.replace(cell, f"SDFHx{plain.group(1)}_ASAP7_75t_{plain.group(2)}", 1)
    statement = statement[:-2] + f",\n    .SE({scan_enable}),\n    .SI({scan_input}));"
    text = text[:start] + statement + text[end:]
    start, end, statement = instance(text, head_name)
    statement = re.sub(r"\.SI\([^()]*\)", lambda match: f".SI({register_output})", statement)
    text = text[:start] + statement + text[end:]
    with open(os.path.join(out, "final.v"), "w") as handle:
        handle.write(text)

    # chain list: every later element of the chain moves one place on and sees the bit inverted once more
    escaped = re.sub(r"([\[\]])", r"\\\1", register)
    lines = []
    for line in chain_lines:
        fields = line.split()
        summary = re.fullmatch(r"# chain (\d+) length (\d+) inversions (\d+) scan_out (true|inverted)", line.strip())
        if len(fields) == 7 and fields[0] == str(CHAIN):
            if fields[1] == "0":
                lines.append(f"{CHAIN} 0 {escaped} SI QN core_clk 0\n")
            fields[1] = str(int(fields[1]) + 1)
            fields[6] = "0" if fields[6] == "1" else "1"
            line = " ".join(fields) + "\n"
        elif summary and summary.group(1) == str(CHAIN):
            polarity = "true" if summary.group(4) == "inverted" else "inverted"
            line = (f"# chain {CHAIN} length {int(summary.group(2)) + 1} inversions {int(summary.group(3)) + 1} "
                    f"scan_out {polarity}\n")
        lines.append(line)
    with open(os.path.join(out, "scan_chains.txt"), "w") as handle:
        handle.writelines(lines)

    # chain DEF
    with open(os.path.join(build, "scan_chains.def")) as handle:
        definition = handle.read()
    opening = f"- chain_{CHAIN}\n  + START PIN scan_in[{CHAIN}]\n  + ORDERED\n"
    if opening not in definition:
        sys.exit(f"make_case: chain_{CHAIN} not found in the chain DEF")
    definition = definition.replace(opening, opening + f"    {escaped} ( IN SI ) ( OUT QN ) ( BITS 1 )\n", 1)
    with open(os.path.join(out, "scan_chains.def"), "w") as handle:
        handle.write(definition)

    # STIL: one cell more, the output inverted the other way, the annotation's cell numbers one on
    with open(stil_path) as handle:
        stil = handle.read()
    begin = stil.find(f'ScanChain "chain_{CHAIN}"')
    finish = stil.find("ScanChain", begin + 1)
    if begin < 0 or finish < 0:
        sys.exit(f"make_case: chain_{CHAIN} not found in {stil_path}")
    block = stil[begin:finish]
    block = re.sub(r"ScanLength (\d+);", lambda match: f"ScanLength {int(match.group(1)) + 1};", block, count=1)
    block = re.sub(r"ScanInversion ([01]);", lambda match: f"ScanInversion {1 - int(match.group(1))};", block,
                   count=1)
    block = re.sub(r"(from|before) cell (\d+)", lambda match: f"{match.group(1)} cell {int(match.group(2)) + 1}",
                   block)
    block = block.replace("from cell 1", "from cell 0", 1)
    cells = re.search(r"ScanCells\n(\s*)(! )?\"", block)
    if not cells:
        sys.exit(f"make_case: no ScanCells in chain_{CHAIN} of {stil_path}")
    block = block[:cells.start()] + f'ScanCells\n{cells.group(1)}"{register}"\n{cells.group(1)}! "' + \
        block[cells.end():]
    with open(os.path.join(out, "chains.stil"), "w") as handle:
        handle.write(stil[:begin] + block + stil[finish:])

    target = os.path.join(out, "final.def")
    if os.path.lexists(target):
        os.remove(target)
    os.symlink(os.path.abspath(layout), target)
    print(f"make_case: {register} ({cell}) behind {PORT} put at the head of chain {CHAIN}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
