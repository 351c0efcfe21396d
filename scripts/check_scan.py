#!/usr/bin/env python3
"""Scan chains of a layout build against the final netlist and DEF.

Usage: check_scan.py BUILD [--netlist V] [--def DEF] [--chains TXT] [--chain-def DEF]
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

CHAINS = 16
SPREAD_LIMIT_PCT = 1.0
DIVIDER_PREFIX = "u_clk_div."
TAP_PATTERN = re.compile(r"^u_tap[._]")
SCAN_CELL = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
LOCKUP_CELL = re.compile(r"^DLLx\d+_ASAP7_75t_")
SCAN_CLOCKS = ("core_clk", "regs_clk")
# Outputs of the handshakes. The registers behind them hold 0 in test mode and must stay off the chains, or shift
# data reaches these outputs.
HANDSHAKE_PORT = re.compile(r"(valid|ready)$")
# inputs that the specification calls asynchronous
ASYNC_PORTS = ("core_rst_n", "regs_rst_n", "tap_trst_n")
# The TAP's test_mode register is written before a mode starts and held through it, and every mode's constraints
# hold it by case analysis, so a register that it alone reaches from tck is no synchronizer.
STATIC_SOURCES = re.compile(r"^u_tap\.test_mode\$")


class CheckError(Exception):
    pass


def read_chain_list(path):
    if not os.path.exists(path):
        raise CheckError(f"missing chain list {path}")
    chains = {}
    summaries = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line == "# chain position instance in out clock inverted":
                continue
            summary = re.fullmatch(r"# chain (\d+) length (\d+) inversions (\d+) scan_out (true|inverted)", line)
            if summary:
                chain = int(summary.group(1))
                summaries[chain] = {"length": int(summary.group(2)), "inversions": int(summary.group(3)),
                                    "inverted": summary.group(4) == "inverted"}
                continue
            fields = line.split()
            if len(fields) != 7 or not fields[0].isdigit() or not fields[1].isdigit() or fields[6] not in "01":
                raise CheckError(f"{path}:{number}: line not parsed: {line[:100]}")
            chain, position, name, pin_in, pin_out, clock, inverted = fields
            chains.setdefault(int(chain), []).append({
                "position": int(position), "name": name.replace("\\", ""), "in": pin_in, "out": pin_out,
                "clock": clock, "inverted": inverted == "1"})
    if not chains:
        raise CheckError(f"{path}: no chain elements")
    return chains, summaries


def read_chain_def(path):
    if not os.path.exists(path):
        raise CheckError(f"missing chain DEF {path}")
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^SCANCHAINS (\d+) ;(.*?)^END SCANCHAINS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path}: no SCANCHAINS section")
    declared = int(section.group(1))
    chains = {}
    for block in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        name = block.split()[0]
        start = re.search(r"\+ START PIN (\S+)", block)
        stop = re.search(r"\+ STOP PIN (\S+)", block)
        if not start or not stop or "+ ORDERED" not in block:
            raise CheckError(f"{path}: chain {name} lacks START PIN, STOP PIN or ORDERED")
        elements = []
        body = block.split("+ ORDERED", 1)[1].split("+ STOP", 1)[0]
        for line in body.strip().splitlines():
            item = re.fullmatch(r"\s*(\S+) \( IN (\w+) \) \( OUT (\w+) \) \( BITS (\d+) \)", line)
            if not item:
                raise CheckError(f"{path}: chain {name}: line not parsed: {line.strip()[:100]}")
            elements.append(item.group(1).replace("\\", ""))
        chains[name] = {"start": start.group(1), "stop": stop.group(1), "elements": elements}
    if declared != len(chains):
        raise CheckError(f"{path}: SCANCHAINS {declared} but {len(chains)} chains listed")
    return chains


def read_def_pins(path, names):
    if not os.path.exists(path):
        raise CheckError(f"missing DEF {path}")
    die = None
    pins = {}
    current = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    current = start.group(1)
                    if current in names:
                        pins[current] = {"extent": 0, "place": None}
                if current in pins:
                    layer = re.search(r"\+ LAYER \S+ (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                    if layer:
                        extent = max(abs(int(value)) for value in layer.groups())
                        pins[current]["extent"] = max(pins[current]["extent"], extent)
                    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", line)
                    if place:
                        pins[current]["place"] = (int(place.group(1)), int(place.group(2)))
    if die is None:
        raise CheckError(f"{path}: no DIEAREA")
    if not in_pins:
        raise CheckError(f"{path}: no PINS section")
    return die, pins


class Circuit:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.driver = {}
        self.loads = {}
        for inst, cell in netlist.instances.items():
            pins = directions.get(cell)
            for pin, net in netlist.connections[inst].items():
                nets = net if isinstance(net, list) else [net]
                if pins is None:
                    continue
                if pin not in pins:
                    raise CheckError(f"{inst} ({cell}) has no pin {pin} in Liberty")
                for bit in nets:
                    if bit is None:
                        continue
                    if pins[pin] == "output":
                        if bit in self.driver:
                            raise CheckError(f"net {bit} has two drivers")
                        self.driver[bit] = (inst, pin)
                    else:
                        self.loads.setdefault(bit, []).append((inst, pin))
        for port, (direction, width) in netlist.ports.items():
            bits = [port] if width is None else [f"{port}[{index}]" for index in
                                                   range(min(width), max(width) + 1)]
            for bit in bits:
                if direction == "input":
                    self.driver[bit] = ("port", bit)

    def net(self, inst, pin):
        net = self.netlist.connections[inst].get(pin)
        if net is None or isinstance(net, list):
            raise CheckError(f"{inst}/{pin} is unconnected or a bus")
        return net

    def is_buffer(self, cell):
        if cell not in self.directions:
            return None
        if re.match(r"^(BUFx|HB\dx)", cell):
            return False
        if re.match(r"^(INVx|CKINVDCx)", cell):
            return True
        return None

    def trace_back(self, net):
        """Source of a net through buffers and inverters: ((inst or 'port', pin), inversions)."""
        inversions = 0
        for _ in range(1000):
            # an output port wired to a net of another name reads as a plain assign
            if net not in self.driver and net in self.netlist.aliases:
                net = self.netlist.aliases[net]
                continue
            if net not in self.driver:
                raise CheckError(f"net {net} has no driver")
            inst, pin = self.driver[net]
            if inst == "port":
                return (inst, pin), inversions
            inverting = self.is_buffer(self.netlist.instances[inst])
            if inverting is None:
                return (inst, pin), inversions
            inversions += int(inverting)
            net = self.net(inst, "A")
        raise CheckError(f"buffer loop behind net {net}")


def clock_of(circuit, inst, cache, divider_gate):
    """Clock root of a register's clock pin: a port name or regs_clk, with the inversions on the way."""
    net = circuit.net(inst, "CLK")
    inversions = 0
    path = []
    while True:
        if net in cache:
            root, more = cache[net]
            result = (root, inversions + more)
            break
        path.append((net, inversions))
        (source, pin), steps = circuit.trace_back(net)
        inversions += steps
        if source == "port":
            result = (pin, inversions)
            cache[net] = (pin, steps)
            break
        cell = circuit.netlist.instances[source]
        if source == divider_gate:
            result = ("regs_clk", inversions)
            break
        if cell.startswith("ICG"):
            net = circuit.net(source, "CLK")
            continue
        raise CheckError(f"clock of {inst} comes from {source} ({cell}), neither a port nor a clock gate")
    root, total = result
    for step_net, before in path:
        cache[step_net] = (root, total - before)
    return result


def fan_in_sources(circuit, inst, pin, sequential, limit=16):
    """Registers and ports in the combinational cone of one pin, or None for a cone of more than limit nets."""
    sources = set()
    seen = set()
    stack = [circuit.net(inst, pin)]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if len(seen) > limit:
            return None
        if net not in circuit.driver:
            continue
        source, out_pin = circuit.driver[net]
        if source == "port":
            sources.add(("port", out_pin))
            continue
        cell = circuit.netlist.instances[source]
        if source in sequential or cell not in circuit.directions:
            sources.add((source, out_pin))
            continue
        for in_pin, in_net in circuit.netlist.connections[source].items():
            if circuit.directions[cell].get(in_pin) == "input" and isinstance(in_net, str):
                stack.append(in_net)
    return sources


def functional_sinks(circuit, inst, pin, sequential):
    """Registers that an output reaches through combinational logic, scan inputs left out."""
    sinks = set()
    seen = set()
    stack = [circuit.net(inst, pin)]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, load_pin in circuit.loads.get(net, []):
            cell = circuit.netlist.instances[load]
            if load in sequential or cell not in circuit.directions:
                if load_pin not in ("SI", "SE", "CLK"):
                    sinks.add(load)
                continue
            for out_pin, direction in circuit.directions[cell].items():
                out_net = circuit.netlist.connections[load].get(out_pin)
                if direction == "output" and isinstance(out_net, str):
                    stack.append(out_net)
    return sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("build")
    parser.add_argument("--netlist")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--chains")
    parser.add_argument("--chain-def")
    args = parser.parse_args()
    netlist_path = args.netlist or os.path.join(args.build, "final.v")
    def_path = args.def_file or os.path.join(args.build, "final.def")
    chains_path = args.chains or os.path.join(args.build, "scan_chains.txt")
    chain_def_path = args.chain_def or os.path.join(args.build, "scan_chains.def")

    faults = []
    chains, summaries = read_chain_list(chains_path)
    chain_def = read_chain_def(chain_def_path)
    liberty = gate_netlist.read_liberty(gate_netlist.kit_liberty_files())
    directions = gate_netlist.pin_directions(liberty)
    netlist = gate_netlist.read_netlist(netlist_path)
    circuit = Circuit(netlist, directions)

    # chain count, ends and order against the chain DEF
    if sorted(chains) != list(range(CHAINS)):
        faults.append(f"chains {sorted(chains)} in the list, expected 0 to {CHAINS - 1}")
    if len(chain_def) != CHAINS:
        faults.append(f"{len(chain_def)} chains in the chain DEF, expected {CHAINS}")
    for chain, elements in sorted(chains.items()):
        entry = chain_def.get(f"chain_{chain}")
        if entry is None:
            faults.append(f"chain {chain} missing from the chain DEF")
            continue
        if entry["start"] != f"scan_in[{chain}]" or entry["stop"] != f"scan_out[{chain}]":
            faults.append(f"chain {chain} runs from {entry['start']} to {entry['stop']}")
        if entry["elements"] != [element["name"] for element in elements]:
            faults.append(f"chain {chain}: the chain list and the chain DEF differ in order")

    # lengths
    lengths = {chain: sum(1 for element in elements if element["in"] == "SI") for chain, elements in chains.items()}
    for chain, length in lengths.items():
        summary = summaries.get(chain)
        if summary is None:
            faults.append(f"chain {chain} has no summary line")
        elif summary["length"] != length:
            faults.append(f"chain {chain}: summary says {summary['length']} flops, the list holds {length}")
    shortest = min(lengths.values())
    longest = max(lengths.values())
    spread = 100.0 * (longest - shortest) / shortest
    if spread > SPREAD_LIMIT_PCT:
        faults.append(f"chain lengths {shortest} to {longest} differ by {spread:.2f}%, limit {SPREAD_LIMIT_PCT}%")

    # every scan flop on exactly one chain, no TAP register
    scan_flops = {inst for inst, cell in netlist.instances.items() if SCAN_CELL.match(cell)}
    on_chain = {}
    for chain, elements in chains.items():
        for element in elements:
            name = element["name"]
            if name in on_chain:
                faults.append(f"{name} is on chains {on_chain[name]} and {chain}")
            on_chain[name] = chain
            if TAP_PATTERN.match(name):
                faults.append(f"TAP register {name} is on chain {chain}")
            cell = netlist.instances.get(name)
            if cell is None:
                faults.append(f"chain {chain}: {name} is not in the netlist")
            elif element["in"] == "SI" and not SCAN_CELL.match(cell):
                faults.append(f"chain {chain}: {name} is a {cell}, not a scan flop")
            elif element["in"] == "D" and not LOCKUP_CELL.match(cell):
                faults.append(f"chain {chain}: {name} is a {cell}, not a negative-level latch")
    for name in sorted(scan_flops - set(on_chain)):
        faults.append(f"scan flop {name} is on no chain")

    # divider gate
    gates = [inst for inst, cell in netlist.instances.items() if inst.startswith(DIVIDER_PREFIX) and
             cell.startswith("ICG")]
    if len(gates) != 1:
        raise CheckError(f"expected one clock gate in {DIVIDER_PREFIX[:-1]}, found {gates}")
    divider_gate = gates[0]

    # clocks of all registers
    sequential = {inst for inst, cell in netlist.instances.items() if liberty.get(cell, {}).get("ff")
                  or liberty.get(cell, {}).get("latch")}
    clock_cache = {}
    clocks = {}
    for inst in sorted(sequential):
        if "CLK" in netlist.connections[inst]:
            clocks[inst] = clock_of(circuit, inst, clock_cache, divider_gate)
    tck_on_chain = [name for name in on_chain if clocks.get(name, ("",))[0] == "tck"]

    # registers behind the valid and ready outputs: plain flops on no chain
    handshake = []
    for port, (direction, width) in sorted(netlist.ports.items()):
        if direction != "output" or not HANDSHAKE_PORT.search(port):
            continue
        if width is not None:
            raise CheckError(f"handshake output {port} is a bus")
        (source, pin), _ = circuit.trace_back(port)
        if source == "port" or source not in sequential:
            faults.append(f"{port} is driven from {source}/{pin}, not from a register through buffers and inverters")
            continue
        cell = netlist.instances[source]
        handshake.append((port, source, cell))
        if source in on_chain:
            faults.append(f"{source} drives {port} and is on chain {on_chain[source]}")
        elif SCAN_CELL.match(cell):
            faults.append(f"{source} drives {port} and is a scan flop ({cell})")
    if not handshake:
        faults.append("no register behind a valid or ready output, so the search for them is broken")
    for name in tck_on_chain:
        faults.append(f"{name} is clocked by tck and is on a chain")

    # links, polarity, clocks and lockup latches along each chain
    latches = []
    for chain, elements in sorted(chains.items()):
        previous = ("port", f"scan_in[{chain}]")
        inversions = 0
        last_flop = None
        pending_latch = None
        for element in elements:
            name = element["name"]
            if name not in netlist.instances:
                break
            link = netlist.connections[name].get(element["in"])
            if not isinstance(link, str):
                faults.append(f"chain {chain}: {name}/{element['in']} is open")
                break
            (source, pin), steps = circuit.trace_back(link)
            if (source, pin) != previous:
                faults.append(f"chain {chain}: {name}/{element['in']} is driven from {source}/{pin}, "
                              f"expected {previous[0]}/{previous[1]}")
                break
            inversions += steps
            if bool(inversions % 2) != element["inverted"]:
                faults.append(f"chain {chain}: {name} receives the scan-in value "
                              f"{'inverted' if inversions % 2 else 'true'}, the list says otherwise")
            clock, clock_inversions = clocks.get(name, (None, 0))
            if clock not in SCAN_CLOCKS or clock_inversions % 2:
                faults.append(f"chain {chain}: {name} is clocked by {'inverted ' * (clock_inversions % 2)}{clock}")
            elif clock != element["clock"]:
                faults.append(f"chain {chain}: {name} is on {clock}, the list says {element['clock']}")
            if element["in"] == "D":
                if last_flop is None or pending_latch is not None:
                    faults.append(f"chain {chain}: lockup latch {name} does not follow a flop")
                elif clock != clocks[last_flop][0]:
                    faults.append(f"chain {chain}: lockup latch {name} is on {clock}, its launching flop "
                                  f"{last_flop} on {clocks[last_flop][0]}")
                pending_latch = name
            else:
                if last_flop is not None:
                    changes = clocks[last_flop][0] != clock
                    if changes and pending_latch is None:
                        faults.append(f"chain {chain}: {last_flop} ({clocks[last_flop][0]}) feeds {name} "
                                      f"({clock}) with no lockup latch")
                    if not changes and pending_latch is not None:
                        faults.append(f"chain {chain}: lockup latch {pending_latch} between flops of one clock")
                    if changes and pending_latch is not None:
                        latches.append((chain, pending_latch, netlist.instances[pending_latch],
                                        clocks[last_flop][0], clock))
                pending_latch = None
                last_flop = name
                inversions += 1
            previous = (name, element["out"])
        else:
            if pending_latch is not None:
                faults.append(f"chain {chain} ends on lockup latch {pending_latch}")
            (source, pin), steps = circuit.trace_back(f"scan_out[{chain}]")
            if (source, pin) != previous:
                faults.append(f"chain {chain}: scan_out[{chain}] is driven from {source}/{pin}, "
                              f"expected {previous[0]}/{previous[1]}")
            inversions += steps
            summary = summaries.get(chain)
            if summary is not None and bool(inversions % 2) != summary["inverted"]:
                faults.append(f"chain {chain}: scan_out is {'inverted' if inversions % 2 else 'true'} in the "
                              f"netlist, the list says {'inverted' if summary['inverted'] else 'true'}")

    # synchronizer first stages: a register that takes an asynchronous input or another clock's register and
    # feeds one register of its own clock. Its chain successor must be that register.
    first_stages = []
    for inst in sorted(on_chain):
        if inst not in sequential or inst not in clocks or "D" not in netlist.connections[inst]:
            continue
        own = clocks[inst][0]
        foreign = False
        for source, pin in fan_in_sources(circuit, inst, "D", sequential) or ():
            if source == "port":
                foreign = foreign or pin in ASYNC_PORTS
            elif STATIC_SOURCES.match(source):
                continue
            elif source in clocks and clocks[source][0] not in SCAN_CLOCKS + (own,):
                foreign = True
        if not foreign:
            continue
        output = "QN" if "QN" in netlist.connections[inst] else "Q"
        sinks = functional_sinks(circuit, inst, output, sequential)
        # a register that feeds only itself (a toggle or a pointer) is no synchronizer
        if len(sinks) != 1 or next(iter(sinks)) == inst or clocks.get(next(iter(sinks)), ("",))[0] != own:
            continue
        first_stages.append((inst, next(iter(sinks))))
    if not first_stages:
        faults.append("no synchronizer first stage found on the chains, so the search for them is broken")
    for first, second in first_stages:
        chain = on_chain[first]
        names = [element["name"] for element in chains[chain]]
        index = names.index(first)
        successor = names[index + 1] if index + 1 < len(names) else f"scan_out[{chain}]"
        if successor != second:
            faults.append(f"chain {chain}: synchronizer first stage {first} feeds {successor} on the chain, "
                          f"not its second stage {second}")

    # scan ports on the east edge
    port_names = [f"scan_in[{chain}]" for chain in range(CHAINS)] + \
        [f"scan_out[{chain}]" for chain in range(CHAINS)] + ["scan_en"]
    die, pins = read_def_pins(def_path, set(port_names))
    for name in port_names:
        pin = pins.get(name)
        if pin is None or pin["place"] is None:
            faults.append(f"port {name} is not placed in {def_path}")
        elif pin["place"][0] + pin["extent"] < die[2]:
            faults.append(f"port {name} at x = {pin['place'][0] / 1000:.3f} um is not on the east edge "
                          f"(x = {die[2] / 1000:.3f} um)")

    print(f"check_scan: {len(chains)} chains, {sum(lengths.values())} scan flops of {len(scan_flops)} in the netlist")
    print("check_scan: lengths " + " ".join(str(lengths[chain]) for chain in sorted(lengths)) +
          f" (spread {spread:.3f}%)")
    print(f"check_scan: {len(handshake)} registers behind valid and ready outputs, each to be a plain flop on no "
          f"chain")
    for port, register, cell in handshake:
        state = f"chain {on_chain[register]}" if register in on_chain else \
            "scan flop" if SCAN_CELL.match(cell) else "non-scan"
        print(f"  {port}: {register} ({cell}), {state}")
    print(f"check_scan: {len(latches)} lockup latches")
    for chain, latch, cell, launch, capture in latches:
        print(f"  chain {chain}: {latch} ({cell}) from {launch} to {capture}")
    print("check_scan: synchronizer first stages " + ", ".join(f"{first} -> {second}" for first, second in
                                                                 first_stages))
    if faults:
        for fault in faults[:50]:
            print(f"check_scan: FAIL {fault}")
        if len(faults) > 50:
            print(f"check_scan: ... and {len(faults) - 50} more")
        return 1
    print("check_scan: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, gate_netlist.ReadError) as error:
        print(f"check_scan: ERROR {error}")
        sys.exit(2)
