#!/usr/bin/env python3
"""Netlist part of a functional patch on a routed layout.

Usage: patch_netlist.py --start-netlist V --new-synth V --start-def DEF --chains TXT --out DIR

Registers of the new synthesized netlist are paired by name with those of the start layout's final netlist. Both are
simulated on the same random patterns, with ports, register outputs and macro outputs as leaves, scan_en at 0 and
clock gates read as enables. A register whose next state differs, or whose cone reaches a new register, and a macro
input or output port whose value differs, gets the cone that computes its new value: a net of the start with the same
values is reused, the rest is copied. Cells of the start layout that then drive nothing are removed.
New registers are scan flops, clocked from the nearest leaf net of their clock and stitched into their clock's
section of the nearest chain.

Writes DIR/edits.tcl (database edits), DIR/patch.json (the patch report's netlist part), DIR/scan_chains.txt and
DIR/scan_chains.def.
"""

import argparse
import collections
import gzip
import json
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_def  # noqa: E402

FUNCTION = re.compile(r"^(.*?)x[p0-9]+[a-z]*_ASAP7_75t_(R|L|SL)$")
TRANSPARENT = ("BUF", "HB1", "HB2", "HB3", "HB4")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ASYNC)")
TIE = re.compile(r"^TIE(HI|LO)")
SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
LOCKUP_PREFIX = "scan_lockup_"
# chains drive scan_out in the layout, and the RTL ties it low
SCAN_PORTS = ("scan_out",)
# both netlists are compared in functional mode
TEST_CONSTANTS = {"scan_en": 0}
CLOCK_PINS = ("CLK",)
PREFIX = "patch_"


class PatchError(Exception):
    pass


def function(master):
    match = FUNCTION.match(master)
    return match.group(1) if match else master


# gate-level netlist of one module, bit-blasted, as synthesis writes it

class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.aliases = {}


def _name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def _ports(declaration, widths):
    match = re.match(r"(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)", declaration, re.S)
    kind, bits, high, low, names = match.groups()
    found = []
    for name in names.split(","):
        name = _name(name)
        if not name:
            continue
        if bits:
            step = 1 if int(high) >= int(low) else -1
            found += [f"{name}[{index}]" for index in range(int(low), int(high) + step, step)]
        else:
            found.append(name)
    return kind, found


def _bits(expression, width):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [_name(part) for part in expression.strip("{}").split(",")]
        if width is not None and len(parts) != width:
            raise PatchError(f"concatenation of {len(parts)} for a bus of {width}")
        return parts
    return [_name(expression)]


def read_netlist(path, lef):
    if not os.path.exists(path):
        raise PatchError(f"missing netlist {path}")
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    body = text.split(");", 1)[1]
    netlist = Netlist()
    buses = collections.defaultdict(list)
    for master, pins in lef.items():
        for pin in pins.pins:
            base = re.match(r"(\w+)\[(\d+)\]$", pin)
            if base:
                buses[(master, base.group(1))].append(int(base.group(2)))
    statement_pattern = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output"):
            kind, names = _ports(statement, None)
            (netlist.inputs if kind == "input" else netlist.outputs).extend(names)
            continue
        if head == "wire":
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=")
            netlist.aliases[_name(left)] = _name(right)
            continue
        match = statement_pattern.match(statement)
        if not match or match.group(1) not in lef:
            raise PatchError(f"{path}: not parsed: {statement[:120]}")
        master, name, connections = match.groups()
        name = _name(name)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections):
            if (master, pin) in buses:
                indices = sorted(buses[(master, pin)], reverse=True)
                for index, net in zip(indices, _bits(expression, len(indices))):
                    pins[f"{pin}[{index}]"] = net
            else:
                pins[pin] = _bits(expression, 1)[0]
        netlist.cells[name] = (master, pins)
    return netlist


LIBERTY_DIR = os.path.join(layout_def.FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
# blocks of patterns: words combined, and whether they lean to 1 (or) or to 0 (and)
BLOCKS = [(1, False), (1, False), (2, False), (2, True), (3, False), (3, True), (5, False), (5, True)]
BLOCK_BITS = 1024
PATTERN_BITS = BLOCK_BITS * len(BLOCKS)
# a net reused for a signal of the new netlist must take each value in this many patterns at least, so that two
# rarely true conditions are not taken for one
INFORMATIVE = 64


def read_functions():
    functions = {}
    paths = [os.path.join(LIBERTY_DIR, name) for name in sorted(os.listdir(LIBERTY_DIR))
             if re.match(r"asap7sc7p5t_(SIMPLE|AO|OA|INVBUF)_(RVT|LVT|SLVT)_SS_nldm_\d+\.lib\.gz$", name)]
    if len(paths) != 12:
        raise PatchError(f"found {len(paths)} of the 12 Liberty files in {LIBERTY_DIR}")
    for path in paths:
        with gzip.open(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "cell" and words[1].startswith("("):
                    cell = words[1].strip("()")
                    functions.setdefault(cell, {})
                elif words[0] == "pin" and words[1].startswith("("):
                    pin = words[1].strip("()")
                elif words[0] == "function" and cell and pin:
                    text = line.split('"')[1]
                    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    if not re.fullmatch(r"[\sA-Za-z0-9_()~&|^]+", expression):
                        raise PatchError(f"{path}: function of {cell} {pin} not parsed: {text}")
                    functions[cell][pin] = compile(expression, f"{cell}.{pin}", "eval")
    return functions


class Graph:
    """Drivers and loads of a netlist, and the value of every net in a set of random patterns."""

    def __init__(self, netlist, lef, functions, constants=None):
        self.netlist = netlist
        self.lef = lef
        self.functions = functions
        self.constants = constants or {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port in netlist.inputs:
            self.driver[port] = ("PORT", port)
        for name, (master, pins) in netlist.cells.items():
            directions = lef[master].pins
            for pin, net in pins.items():
                if directions.get(pin) == "OUTPUT":
                    if net in self.driver:
                        raise PatchError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.value = {}

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in self.driver:
            if net in seen:
                raise PatchError(f"alias loop at {net}")
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def kind(self, cell):
        master = self.netlist.cells[cell][0]
        if self.lef[master].block or SEQUENTIAL.match(master):
            return "register"
        if TIE.match(master):
            return "tie"
        if master.startswith("ICG"):
            return "clock_gate"
        if function(master) in TRANSPARENT:
            return "buffer"
        return "gate"

    def inputs(self, cell):
        master, pins = self.netlist.cells[cell]
        directions = self.lef[master].pins
        return sorted((pin, net) for pin, net in pins.items() if directions.get(pin) != "OUTPUT")

    # A leaf's patterns depend on its name only, so both netlists see the same ones. Blocks of patterns lean to 0
    # or to 1, so that a comparison with a constant address is met in some of them.
    @staticmethod
    def leaf(name):
        generator = random.Random(name)
        value = 0
        for words, lean in BLOCKS:
            block = generator.getrandbits(BLOCK_BITS)
            for _ in range(words - 1):
                block = (block | generator.getrandbits(BLOCK_BITS)) if lean else \
                    (block & generator.getrandbits(BLOCK_BITS))
            value = (value << BLOCK_BITS) | block
        return value

    def evaluate(self, net):
        net = self.resolve(net)
        stack = [net]
        mask = (1 << PATTERN_BITS) - 1
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                raise PatchError(f"net {current} has no driver")
            cell, pin = driver
            if cell == "PORT":
                if pin in self.constants:
                    self.value[current] = mask if self.constants[pin] else 0
                else:
                    self.value[current] = self.leaf("port " + pin)
                stack.pop()
                continue
            kind = self.kind(cell)
            if kind == "register":
                self.value[current] = self.leaf(f"register {register_name(cell)} {pin}")
                stack.pop()
                continue
            if kind == "tie":
                self.value[current] = mask if "HI" in self.netlist.cells[cell][0] else 0
                stack.pop()
                continue
            sources = [self.resolve(source) for _, source in self.inputs(cell)]
            pending = [source for source in sources if source not in self.value]
            if pending:
                if len(stack) > 5000000:
                    raise PatchError("combinational loop")
                stack.extend(pending)
                continue
            values = {input_pin: self.value[self.resolve(source)] for input_pin, source in self.inputs(cell)}
            master = self.netlist.cells[cell][0]
            if kind == "clock_gate":
                result = values["CLK"] & (values["ENA"] | values["SE"])
            else:
                if master not in self.functions or pin not in self.functions[master]:
                    raise PatchError(f"no function for {master} {pin}")
                result = eval(self.functions[master][pin], {}, values) & mask
            self.value[current] = result
            stack.pop()
        return self.value[net]

    # the clock port of a register and the product of the enables of the clock gates on its way
    def gating(self, cell):
        return self.gating_net(self.netlist.cells[cell][1]["CLK"], cell)

    def gating_net(self, net, cell=None):
        mask = (1 << PATTERN_BITS) - 1
        enable = mask
        net = self.resolve(net)
        cell = cell or net
        inverted = False
        for _ in range(100):
            driver, pin = self.driver[net]
            if driver == "PORT":
                return (pin, inverted), enable
            kind = self.kind(driver)
            pins = self.netlist.cells[driver][1]
            if kind == "clock_gate":
                enable &= self.evaluate(pins["ENA"]) | self.evaluate(pins["SE"])
                net = self.resolve(pins["CLK"])
            elif kind == "buffer":
                net = self.resolve(self.inputs(driver)[0][1])
            elif function(self.netlist.cells[driver][0]) in ("INV", "CKINV", "CKINVDC"):
                inverted = not inverted
                net = self.resolve(self.inputs(driver)[0][1])
            else:
                raise PatchError(f"clock of {cell} passes {driver}, neither buffer, inverter nor clock gate")
        raise PatchError(f"clock of {cell}: too many stages")

    # the value that a register holds after the edge: its D where its clock is enabled, else its own
    def next_state(self, cell):
        mask = (1 << PATTERN_BITS) - 1
        _, enable = self.gating(cell)
        held = ~self.leaf(f"register {register_name(cell)} QN") & mask
        pins = self.netlist.cells[cell][1]
        data = self.evaluate(pins["D"])
        if "SE" in pins:
            scan = self.evaluate(pins["SE"])
            data = (scan & self.evaluate(pins["SI"])) | (~scan & data & mask)
        return (enable & data) | (~enable & held & mask)

    def sinks(self):
        found = {}
        for cell in self.netlist.cells:
            if self.kind(cell) == "register":
                for pin, net in self.inputs(cell):
                    found[(register_name(cell), pin)] = net
        for port in self.netlist.outputs:
            if port.split("[")[0] not in SCAN_PORTS:
                found[("PORT", port)] = port
        return found


def informative(value):
    ones = bin(value).count("1")
    return INFORMATIVE <= ones <= PATTERN_BITS - INFORMATIVE


def register_name(cell):
    return cell.split("$", 1)[0]


# names as the layout database holds them: brackets inside an escaped Verilog name are escaped
def database_name(name, ports):
    if name in ports:
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def new_name(name):
    return PREFIX + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def tcl(text):
    return "{" + text + "}"


class Layout:
    """The start layout's cells, places and connections."""

    def __init__(self, path, lef):
        self.layout = layout_def.read_def(path)
        self.lef = lef
        self.net_of = collections.defaultdict(dict)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net, pairs in self.layout.nets.items():
            for cell, pin in pairs:
                if cell == "PIN":
                    if self.layout.ports.get(pin) == "INPUT":
                        self.driver[net] = ("PORT", pin)
                    else:
                        self.loads[net].append(("PORT", pin))
                    continue
                self.net_of[cell][pin] = net
                if lef[self.layout.masters[cell]].pins.get(pin) == "OUTPUT":
                    self.driver[net] = (cell, pin)
                else:
                    self.loads[net].append((cell, pin))
        self.by_register = {}
        for cell, master in self.layout.masters.items():
            if SEQUENTIAL.match(master) or lef[master].block:
                self.by_register[register_name(cell.replace("\\", ""))] = cell

    def place(self, cell):
        return self.layout.places[cell]

    def pin_place(self, cell, pin):
        if cell == "PORT":
            return None
        place = self.layout.places.get(cell)
        size = self.lef[self.layout.masters[cell]].size
        if place is None or size is None:
            return place
        return (place[0] + size[0] * self.layout.units / 2, place[1] + size[1] * self.layout.units / 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--start-netlist", required=True)
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    lef = layout_def.read_lefs(layout_def.KIT_LEFS + layout_def.MACRO_LEFS)
    functions = read_functions()
    # the start's final netlist is the layout itself, so each of its nets is a wire that the patch can reuse
    start = Graph(read_netlist(args.start_netlist, lef), lef, functions, TEST_CONSTANTS)
    new = Graph(read_netlist(args.new_synth, lef), lef, functions, TEST_CONSTANTS)
    layout = Layout(args.start_def, lef)
    ports = set(layout.layout.ports)

    # sinks whose value changed in some pattern, and new registers
    start_sinks = start.sinks()
    new_sinks = new.sinks()
    for key in start_sinks:
        if key[0] != "PORT" and key[1] in ("D", "CLK") and key not in new_sinks \
                and not key[0].startswith(LOCKUP_PREFIX):
            raise PatchError(f"{key[0]} {key[1]} of the start netlist is not in the new one; removing registers "
                             "is not supported")
    start_registers = {register_name(cell): cell for cell in start.netlist.cells if start.kind(cell) == "register"}
    new_by_register = {register_name(cell): cell for cell in new.netlist.cells if new.kind(cell) == "register"}

    # a flop's D and clock are compared as the state after the edge, so that an enable may sit in a clock gate in
    # one netlist and in a multiplexer in the other
    def flop(graph, cell):
        master, pins = graph.netlist.cells[cell]
        return (master.startswith("DFFHQN") and set(pins) == {"CLK", "D", "QN"}) or \
            (master.startswith("SDFH") and set(pins) == {"CLK", "D", "QN", "SE", "SI"})

    # nets of the new netlist that a new register reaches: their sinks change whatever the patterns show
    new_registers = sorted(cell for cell in new.netlist.cells if new.kind(cell) == "register"
                           and register_name(cell) not in start_registers)
    reaches_new = set()
    frontier = [new.netlist.cells[cell][1]["QN"] for cell in new_registers]
    while frontier:
        net = frontier.pop()
        if net in reaches_new:
            continue
        reaches_new.add(net)
        for cell, _ in new.loads.get(net, []):
            if new.kind(cell) in ("gate", "buffer", "clock_gate"):
                master, pins = new.netlist.cells[cell]
                frontier += [out for pin, out in pins.items() if lef[master].pins.get(pin) == "OUTPUT"]
    aliased = {new.resolve(net) for net in reaches_new}

    changed = []
    for key, net in sorted(new_sinks.items()):
        if key not in start_sinks or new.resolve(net) in aliased:
            changed.append(key)
            continue
        register, pin = key
        if register != "PORT" and flop(new, new_by_register[register]) and \
                flop(start, start_registers[register]) and pin in ("D", "CLK"):
            new_cell = new_by_register[register]
            start_cell_name = start_registers[register]
            if new.gating(new_cell)[0] != start.gating(start_cell_name)[0]:
                raise PatchError(f"clock port of {register} changed; not supported")
            if pin == "D" and new.next_state(new_cell) != start.next_state(start_cell_name):
                changed.append(key)
            continue
        if pin == "CLK":
            if new.gating(new_by_register[register]) != start.gating(start_registers[register]):
                raise PatchError(f"clock of {register} changed; not supported")
            continue
        if start.evaluate(start_sinks[key]) != new.evaluate(net):
            changed.append(key)

    # the new D behind the start's clock gates must give the new state
    mask = (1 << PATTERN_BITS) - 1
    for register, pin in changed:
        if register == "PORT" or pin != "D" or register not in start_registers:
            continue
        new_cell, start_cell_name = new_by_register[register], start_registers[register]
        _, enable = start.gating(start_cell_name)
        held = ~Graph.leaf(f"register {register} QN") & mask
        patched = (enable & new.evaluate(new.netlist.cells[new_cell][1]["D"])) | (~enable & held & mask)
        if patched != new.next_state(new_cell):
            raise PatchError(f"the new D of {register} behind the start's clock gates differs from the new state")

    # clock gates of the start netlist by clock port and enable
    start_gates = {}
    for cell in start.netlist.cells:
        if start.kind(cell) == "clock_gate":
            pins = start.netlist.cells[cell][1]
            root, enable = start.gating_net(pins["GCLK"])
            start_gates[(root, enable)] = cell

    # the start netlist's gate output for each informative value
    known = {}
    for net, (cell, pin) in list(start.driver.items()):
        if cell == "PORT" or start.kind(cell) != "gate":
            continue
        value = start.evaluate(net)
        if informative(value):
            known.setdefault(value, []).append(net)

    # the layout net that carries a start netlist net: the net of its driver's pin, past buffers the layout removed
    def layout_net(net):
        for _ in range(100):
            cell, pin = start.driver[start.resolve(net)]
            if cell == "PORT":
                # past the input buffer that the layout put at the port
                found = pin
                while True:
                    loads = layout.loads.get(found, [])
                    if len(loads) == 1 and loads[0][0] != "PORT" \
                            and function(layout.layout.masters[loads[0][0]]) in TRANSPARENT:
                        found = layout.net_of[loads[0][0]][output_pin(loads[0][0])]
                    else:
                        return found
            if start.kind(cell) == "register":
                layout_cell = layout.by_register.get(register_name(cell))
            else:
                layout_cell = database_name(cell, ports)
                if layout_cell not in layout.layout.masters:
                    layout_cell = None
            if layout_cell is not None and pin in layout.net_of[layout_cell]:
                return layout.net_of[layout_cell][pin]
            if start.kind(cell) == "buffer":
                net = start.inputs(cell)[0][1]
                continue
            candidate = database_name(net, ports)
            if candidate in layout.layout.nets:
                return candidate
            return None
        raise PatchError(f"start net {net}: buffer chain too long")

    def output_pin(cell):
        for pin, direction in lef[layout.layout.masters[cell]].pins.items():
            if direction == "OUTPUT":
                return pin
        raise PatchError(f"{cell} has no output")

    # copies of new gates, and layout nets for the new netlist's nets
    added = {}
    added_nets = {}
    signal_net = {}
    reused = {}

    def signal(net):
        net = new.resolve(net)
        if net in signal_net:
            return signal_net[net]
        cell, pin = new.driver[net]
        value = new.evaluate(net)
        if cell == "PORT":
            if pin not in start.driver:
                raise PatchError(f"input port {pin} is not in the start netlist")
            found = layout_net(pin)
            if found is None:
                raise PatchError(f"input port {pin} has no net in the layout")
        elif new.kind(cell) == "register":
            if cell in new_registers:
                found = new_name(net)
                added_nets[found] = {"driver": (database_name(cell, ports), pin)}
            else:
                layout_cell = layout.by_register.get(register_name(cell))
                if layout_cell is None or pin not in layout.net_of[layout_cell]:
                    raise PatchError(f"register {cell} output {pin} is not in the layout")
                found = layout.net_of[layout_cell][pin]
        elif new.kind(cell) == "buffer":
            found = signal(new.inputs(cell)[0][1])
        elif new.kind(cell) == "gate" and informative(value) and \
                any(layout_net(candidate) for candidate in known.get(value, [])):
            found = next(layout_net(candidate) for candidate in known[value] if layout_net(candidate))
            reused[found] = net
        elif new.kind(cell) == "clock_gate":
            gate = start_gates.get(new.gating_net(net))
            layout_gate = database_name(gate, ports) if gate else None
            if layout_gate not in layout.net_of or "GCLK" not in layout.net_of[layout_gate]:
                raise PatchError(f"clock gate {cell} has no match in the start layout")
            found = layout.net_of[layout_gate]["GCLK"]
        else:
            name = new_name(cell)
            found = new_name(net)
            added_nets[found] = {"driver": (name, pin)}
            signal_net[net] = found
            master, pins = new.netlist.cells[cell]
            if name not in added:
                added[name] = {"master": master, "pins": {}, "source": cell, "kind": "gate"}
            added[name]["pins"][pin] = found
            for input_pin, source in new.inputs(cell):
                if input_pin not in added[name]["pins"]:
                    added[name]["pins"][input_pin] = signal(source)
        signal_net[net] = found
        return found

    # new registers: scan flops named as synthesis names them
    for cell in new_registers:
        master, pins = new.netlist.cells[cell]
        if not master.startswith("DFFHQN"):
            raise PatchError(f"new register {cell} is a {master}; only plain flops are supported")
        added[database_name(cell, ports)] = {"master": SCAN_FLOP, "pins": {}, "source": cell, "kind": "register"}

    # changed sinks: the layout pin, or the first pin of a buffer chain that the layout added in front of it
    reconnect = []
    for register, pin in changed:
        if register == "PORT":
            raise PatchError(f"output port {pin} changed; not supported")
        new_cell = next(cell for cell in new.netlist.cells if register_name(cell) == register
                        and new.kind(cell) == "register")
        net = new.netlist.cells[new_cell][1][pin]
        if new_cell in new_registers:
            if pin in CLOCK_PINS:
                continue
            added[database_name(new_cell, ports)]["pins"][pin] = signal(net)
            continue
        if pin in CLOCK_PINS:
            raise PatchError(f"clock of {register} changed; not supported")
        layout_cell = layout.by_register[register]
        head = (layout_cell, pin)
        while True:
            old = layout.net_of[head[0]].get(head[1])
            driver = layout.driver.get(old)
            if driver is None or driver[0] == "PORT":
                break
            if function(layout.layout.masters[driver[0]]) not in TRANSPARENT or len(layout.loads[old]) != 1:
                break
            head = (driver[0], lef[layout.layout.masters[driver[0]]].pins and
                    next(p for p, d in lef[layout.layout.masters[driver[0]]].pins.items() if d == "INPUT"))
        reconnect.append({"register": layout_cell, "pin": pin, "head": list(head),
                          "old_net": layout.net_of[head[0]][head[1]], "new_net": signal(net)})

    # places: a new cell goes to the middle of the pins it joins, cells joined only to new cells settle in turn
    places = {}
    pins_of_net = collections.defaultdict(list)
    for name, cell in added.items():
        for pin, net in cell["pins"].items():
            pins_of_net[net].append(name)
    for item in reconnect:
        pins_of_net[item["new_net"]].append(item["head"][0])

    def net_points(net):
        points = []
        if net in layout.layout.nets:
            for cell, pin in layout.layout.nets[net]:
                point = layout.pin_place(cell, pin) if cell != "PIN" else None
                if point:
                    points.append(point)
        for cell in pins_of_net.get(net, []):
            if cell in places:
                points.append(places[cell])
            elif cell in layout.layout.places and layout.layout.places[cell]:
                points.append(layout.pin_place(cell, None))
        return points

    for sweep in range(20):
        for name, cell in added.items():
            points = []
            for net in cell["pins"].values():
                points += net_points(net)
            if points:
                places[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # clock of each new register: the leaf net of its clock nearest to it
    clock_buffers = set()
    for cell, master in layout.layout.masters.items():
        if function(master) in ("BUF", "CKBUF", "INV", "CKINV", "CKINVDC"):
            clock_buffers.add(cell)

    def leaves(root):
        found = []
        stack = [root]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            clocked = False
            for cell, pin in layout.loads.get(net, []):
                if cell == "PORT":
                    continue
                if cell in clock_buffers and function(layout.layout.masters[cell]) in ("BUF", "CKBUF"):
                    stack.append(layout.net_of[cell][output_pin(cell)])
                elif pin in CLOCK_PINS and SEQUENTIAL.match(layout.layout.masters[cell]):
                    clocked = True
            if clocked:
                found.append(net)
        return found

    clocks = {}
    for cell in new_registers:
        name = database_name(cell, ports)
        root = signal(new.netlist.cells[cell][1]["CLK"])
        candidates = leaves(root)
        if not candidates:
            raise PatchError(f"no leaf net of clock net {root} for {cell}")
        here = places.get(name)
        if here is None:
            raise PatchError(f"new register {cell} has no place")

        def distance(net):
            driver = layout.driver[net]
            point = layout.pin_place(*driver) if driver[0] != "PORT" else None
            if point is None:
                return math.inf
            return abs(point[0] - here[0]) + abs(point[1] - here[1])

        leaf = min(candidates, key=distance)
        added[name]["pins"]["CLK"] = leaf
        clocks[name] = {"root": root, "leaf": leaf, "leaf_distance_um": round(distance(leaf) / layout.layout.units, 2)}

    # scan: each new flop goes between two neighbours of its own clock's section, on the chain passing nearest
    chains = collections.OrderedDict()
    summary_lines = {}
    with open(args.chains) as handle:
        for line in handle:
            if re.match(r"# chain \d+ ", line):
                summary_lines[int(line.split()[2])] = line
                continue
            if line.startswith("#") or not line.strip():
                continue
            chain, position, cell, pin_in, pin_out, clock, inverted = line.split()
            chains.setdefault(int(chain), []).append([cell, pin_in, pin_out, clock])
    scan = {}
    for cell in new_registers:
        name = database_name(cell, ports)
        clock_net = clocks[name]["root"]
        own_clock = "core_clk" if clock_net.endswith("core_clk") else "regs_clk"
        here = places[name]
        best = None
        for chain, elements in chains.items():
            for index in range(len(elements) - 1):
                first, second = elements[index], elements[index + 1]
                if first[0] in added or second[0] in added:
                    continue
                latch = first[1] == "D"
                if own_clock == "core_clk":
                    if first[3] != "core_clk" or latch or (second[1] == "SI" and second[3] != "core_clk"):
                        continue
                else:
                    if not (latch or first[3] == "regs_clk") or second[3] != "regs_clk":
                        continue
                a = layout.pin_place(first[0], None)
                b = layout.pin_place(second[0], None)
                # the wire that the new flop adds and drives, so that it joins a short link beside it rather
                # than a long hop that merely passes it
                cost = abs(a[0] - here[0]) + abs(a[1] - here[1]) + abs(b[0] - here[0]) + abs(b[1] - here[1])
                if best is None or cost < best[0]:
                    best = (cost, chain, index)
        if best is None:
            raise PatchError(f"no chain section of {own_clock} for {cell}")
        _, chain, index = best
        first, second = chains[chain][index], chains[chain][index + 1]
        previous_net = layout.net_of[first[0]][first[2]]
        # the next element's scan input, or the first pin of a buffer chain in front of it
        head = (second[0], second[1])
        while True:
            old = layout.net_of[head[0]][head[1]]
            driver = layout.driver.get(old)
            if driver is None or driver[0] == first[0] or len(layout.loads[old]) != 1:
                break
            if function(layout.layout.masters[driver[0]]) not in TRANSPARENT:
                break
            head = (driver[0], next(p for p, d in lef[layout.layout.masters[driver[0]]].pins.items()
                                    if d == "INPUT"))
        added[name]["pins"]["SI"] = previous_net
        added[name]["pins"]["SE"] = layout.net_of[first[0]]["SE"] if "SE" in layout.net_of[first[0]] else \
            layout.net_of[second[0]]["SE"]
        scan[name] = {"chain": chain, "after": first[0], "before": second[0], "head": list(head),
                      "head_old_net": layout.net_of[head[0]][head[1]], "clock": own_clock}
        chains[chain].insert(index + 1, [name, "SI", "QN", own_clock])
        # the flop's output net takes the next element's scan input
        qn_net = added[name]["pins"].get("QN")
        if qn_net is None:
            qn_net = new_name(new.resolve(new.netlist.cells[cell][1]["QN"]))
            added[name]["pins"]["QN"] = qn_net
            added_nets.setdefault(qn_net, {"driver": (name, "QN")})
        scan[name]["head_new_net"] = qn_net
    for name, cell in added.items():
        if cell["kind"] == "register":
            qn = new_name(new.resolve(new.netlist.cells[cell["source"]][1]["QN"]))
            cell["pins"].setdefault("QN", qn)
            missing = {"CLK", "D", "SE", "SI", "QN"} - set(cell["pins"])
            if missing:
                raise PatchError(f"new register {name} lacks {sorted(missing)}")

    # cells of the start layout that drive nothing once the changed sinks and chain links are moved
    removed_loads = collections.defaultdict(set)
    for item in reconnect:
        removed_loads[item["old_net"]].add(tuple(item["head"]))
    for item in scan.values():
        removed_loads[item["head_old_net"]].add(tuple(item["head"]))
    removed = []
    frontier = list(removed_loads)
    removed_set = set()
    while frontier:
        net = frontier.pop()
        if net in ports:
            continue
        loads = [load for load in layout.loads.get(net, []) if load not in removed_loads[net]
                 and load[0] not in removed_set]
        used = loads or any(net in cell["pins"].values() for cell in added.values()) or \
            any(item["new_net"] == net for item in reconnect)
        if used:
            continue
        driver = layout.driver.get(net)
        if driver is None or driver[0] == "PORT":
            continue
        cell = driver[0]
        master = layout.layout.masters[cell]
        if SEQUENTIAL.match(master) or lef[master].block or master.startswith("ICG") or cell in removed_set:
            continue
        outputs = [layout.net_of[cell][pin] for pin, direction in lef[master].pins.items()
                   if direction == "OUTPUT" and pin in layout.net_of[cell]]
        if any(other != net and layout.loads.get(other) for other in outputs):
            continue
        removed_set.add(cell)
        removed.append({"cell": cell, "master": master, "place": layout.place(cell)})
        for pin, source in layout.net_of[cell].items():
            if lef[master].pins.get(pin) != "OUTPUT":
                removed_loads[source].add((cell, pin))
                frontier.append(source)
    removed_nets = sorted({net for item in removed for net in
                           [layout.net_of[item["cell"]][p] for p, d in lef[item["master"]].pins.items()
                            if d == "OUTPUT" and p in layout.net_of[item["cell"]]]})

    # nets whose pins change
    touched = set()
    for name, cell in added.items():
        touched.update(cell["pins"].values())
    for item in reconnect:
        touched.update([item["old_net"], item["new_net"]])
    for item in scan.values():
        touched.update([item["head_old_net"], item["head_new_net"]])
    for item in removed:
        touched.update(layout.net_of[item["cell"]].values())
    touched -= set(removed_nets)
    touched = sorted(net for net in touched if net not in ("VDD", "VSS"))

    # database edits
    units = layout.layout.units
    lines = ["# generated by scripts/patch_netlist.py", "set block [ord::get_db_block]", "set db [ord::get_db]", ""]
    lines.append("# removed cells")
    for item in removed:
        lines.append(f"odb::dbInst_destroy [$block findInst {tcl(item['cell'])}]")
    for net in removed_nets:
        lines.append(f"odb::dbNet_destroy [$block findNet {tcl(net)}]")
    lines.append("")
    lines.append("# new nets")
    for net in sorted(added_nets):
        lines.append(f"odb::dbNet_create $block {tcl(net)}")
    lines.append("")
    lines.append("# new cells, at the middle of their pins until legalized")
    for name, cell in sorted(added.items()):
        x, y = places[name]
        lines.append(f"set cell [odb::dbInst_create $block [$db findMaster {cell['master']}] {tcl(name)}]")
        lines.append(f"$cell setLocation {int(x)} {int(y)}")
        lines.append("$cell setPlacementStatus PLACED")
        for pin, net in sorted(cell["pins"].items()):
            lines.append(f"[$cell findITerm {tcl(pin)}] connect [$block findNet {tcl(net)}]")
    lines.append("")
    lines.append("# changed register inputs")
    for item in reconnect:
        lines.append(f"set pin [[$block findInst {tcl(item['head'][0])}] findITerm {item['head'][1]}]")
        lines.append("$pin disconnect")
        lines.append(f"$pin connect [$block findNet {tcl(item['new_net'])}]")
    lines.append("")
    lines.append("# chain links through the new flops")
    for name, item in scan.items():
        lines.append(f"set pin [[$block findInst {tcl(item['head'][0])}] findITerm {item['head'][1]}]")
        lines.append("$pin disconnect")
        lines.append(f"$pin connect [$block findNet {tcl(item['head_new_net'])}]")
    with open(os.path.join(args.out, "edits.tcl"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "registers.txt"), "w") as handle:
        names = {item["register"] for item in reconnect} | {database_name(cell, ports) for cell in new_registers}
        handle.write("".join(f"{name}\n" for name in sorted(names)))
    with open(os.path.join(args.out, "new_registers.txt"), "w") as handle:
        handle.write("".join(f"{database_name(cell, ports)}\n" for cell in new_registers))
    with open(os.path.join(args.out, "touched_nets.tcl"), "w") as handle:
        handle.write("# generated by scripts/patch_netlist.py\nset touched_nets {\n")
        handle.write("".join(f"  {tcl(net)}\n" for net in touched) + "}\n")

    # chain list and chain DEF with the new flops
    with open(os.path.join(args.out, "scan_chains.txt"), "w") as handle:
        handle.write("# chain position instance in out clock inverted\n")
        definition = ["VERSION 5.8 ;", "DESIGN fanon_wme ;", f"UNITS DISTANCE MICRONS {units} ;", "",
                      f"SCANCHAINS {len(chains)} ;"]
        for chain, elements in chains.items():
            inverted = 0
            inversions = 0
            position = 0
            definition += [f"- chain_{chain}", f"  + START PIN scan_in[{chain}]", "  + ORDERED"]
            for cell, pin_in, pin_out, clock in elements:
                handle.write(f"{chain} {position} {cell} {pin_in} {pin_out} {clock} {inverted}\n")
                bits = 1 if pin_out == "QN" else 0
                definition.append(f"    {cell} ( IN {pin_in} ) ( OUT {pin_out} ) ( BITS {bits} )")
                if pin_out == "QN":
                    inverted ^= 1
                    inversions += 1
                    position += 1
            handle.write(f"# chain {chain} length {position} inversions {inversions} scan_out "
                         f"{'true' if inversions % 2 == 0 else 'inverted'}\n")
            definition += [f"  + STOP PIN scan_out[{chain}] ;"]
        definition += ["END SCANCHAINS", "", "END DESIGN"]
    with open(os.path.join(args.out, "scan_chains.def"), "w") as handle:
        handle.write("\n".join(definition) + "\n")

    report = {
        "changed_sinks": [list(key) for key in changed],
        "new_registers": [database_name(cell, ports) for cell in new_registers],
        "added": [{"cell": name, "master": cell["master"], "kind": cell["kind"], "from": cell["source"],
                   "target": [round(places[name][0] / units, 3), round(places[name][1] / units, 3)],
                   "pins": cell["pins"]} for name, cell in sorted(added.items())],
        "removed": removed,
        "removed_nets": removed_nets,
        "added_nets": sorted(added_nets),
        "reconnected": reconnect,
        "clocks": clocks,
        "scan": scan,
        "touched_nets": touched,
    }
    with open(os.path.join(args.out, "patch.json"), "w") as handle:
        json.dump(report, handle, indent=1, default=list)
    print(f"patch: {len(changed)} changed sinks, {len(new_registers)} new registers, {len(added)} cells added, "
          f"{len(removed)} removed, {len(touched)} nets touched")


if __name__ == "__main__":
    try:
        main()
    except (PatchError, layout_def.LayoutError) as error:
        print(f"patch_netlist: {error}", file=sys.stderr)
        sys.exit(1)
