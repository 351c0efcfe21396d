#!/usr/bin/env python3
"""Joins split ready picks of a synthesized netlist into one AND-OR cell, in place.

The ready input of a channel that the block drives picks, in one gate, between two next values that registers
alone form (doc/plan.rst, "Port registers and latency"). Where synthesis judges a ready late, it may build the
pick r ? t : k as AND2(k, ~r) into the B pin of AO21(r, t, B), so the ready passes two gates. Each such pair
becomes the single cell AO22 (A1 A2 from the AO21, B1 B2 from the AND2), of the AO21's drive and threshold
voltage, and the AND2 goes. The function is the same; the equivalence check of the synthesized netlist reads the
netlist after this step.

A ready that meets two gates in any other form stops the step, and so does a pair whose AND2 output has a load
besides the AO21.

Usage: join_ready_picks.py NETLIST
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_ports  # noqa: E402
import gate_netlist  # noqa: E402

AND2 = re.compile(r"^AND2x\d+_ASAP7_75t_(R|L|SL)$")
AO21 = re.compile(r"^AO21x(\d+)_ASAP7_75t_(R|L|SL)$")


class JoinError(Exception):
    pass


def escaped(name):
    """The netlist's spelling of a name: escaped, with its closing blank, where it holds other characters."""
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name):
        return name
    return "\\" + name + " "


def load_circuit(path):
    liberty = gate_netlist.read_liberty(gate_netlist.kit_liberty_files())
    cells = check_ports.Cells(liberty, check_ports.MACROS)
    macro_liberty = gate_netlist.read_liberty(
        [os.path.join(gate_netlist.LIB_DIR, f"{macro}.lib") for macro in check_ports.MACROS])
    cells.directions.update(gate_netlist.pin_directions(macro_liberty))
    return check_ports.Circuit(gate_netlist.read_netlist(path), cells)


def split_picks(circuit):
    """Pairs (AND2, AO21) behind a ready port, and the faults of any other two-gate form."""
    pairs = set()
    faults = []
    for port, (direction, width) in sorted(circuit.netlist.ports.items()):
        if direction != "input" or check_ports.interface_of(port) is None:
            continue
        if not check_ports.READY_INPUT.search(port):
            continue
        for bit in check_ports.port_bits(port, width):
            for first, _ in circuit.sinks(bit):
                if first == "port" or circuit.kind(first) != "logic":
                    continue
                net = circuit.output_net(first)
                for second, pin in circuit.sinks(net):
                    if second == "port" or circuit.kind(second) != "logic":
                        continue
                    first_cell = circuit.netlist.instances[first]
                    second_cell = circuit.netlist.instances[second]
                    loads = circuit.loads.get(net, [])
                    if (AND2.match(first_cell) and AO21.match(second_cell) and pin == "B"
                            and loads == [(second, "B")] and net not in circuit.copies):
                        pairs.add((first, second))
                    else:
                        faults.append(f"{port}: {first_cell} {first} then {second_cell} {second}/{pin}")
    return sorted(pairs), faults


def instance_block(text, inst):
    """Span of one instance statement in the netlist text."""
    pattern = re.compile(r"^[ \t]*\S+[ \t]+" + re.escape(escaped(inst)) + r"\s*\((?:[^;])*?\);[ \t]*\n", re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        raise JoinError(f"instance {inst} found {len(found)} times in the netlist text")
    return found[0].span()


def join(path):
    circuit = load_circuit(path)
    pairs, faults = split_picks(circuit)
    if faults:
        raise JoinError("ready picks in another form: " + "; ".join(faults[:5]))
    with open(path) as handle:
        text = handle.read()
    edits = []
    for first, second in pairs:
        first_pins = circuit.netlist.connections[first]
        second_pins = circuit.netlist.connections[second]
        drive, flavor = AO21.match(circuit.netlist.instances[second]).groups()
        pins = {"A1": second_pins["A1"], "A2": second_pins["A2"], "B1": first_pins["A"], "B2": first_pins["B"],
                "Y": second_pins["Y"]}
        body = ",\n".join(f"    .{pin}({escaped(net)})" for pin, net in pins.items())
        block = f"  AO22x{drive}_ASAP7_75t_{flavor} {escaped(second)} (\n{body}\n  );\n"
        edits.append((instance_block(text, first), ""))
        edits.append((instance_block(text, second), block))
        wire = re.compile(r"^[ \t]*wire[ \t]+" + re.escape(escaped(first_pins["Y"])) + r"\s*;[ \t]*\n", re.M)
        declared = list(wire.finditer(text))
        if len(declared) != 1:
            raise JoinError(f"net {first_pins['Y']} is declared {len(declared)} times")
        edits.append((declared[0].span(), ""))
    for (start, end), new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]
    with open(path, "w") as handle:
        handle.write(text)
    for first, second in pairs:
        print(f"join_ready_picks: {first} and {second} joined into one AO22")
    print(f"join_ready_picks: {len(pairs)} split picks joined in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    args = parser.parse_args()
    try:
        join(args.netlist)
    except (JoinError, check_ports.CheckError, gate_netlist.ReadError) as error:
        print(f"join_ready_picks: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
