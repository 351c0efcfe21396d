"""Readers for the kit's Liberty cells and for a flat gate-level netlist."""

import glob
import gzip
import os
import re

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
LIB_GROUPS = ("SIMPLE", "AO", "OA", "INVBUF", "SEQ")
LIB_FLAVORS = ("RVT", "LVT", "SLVT")


class ReadError(Exception):
    pass


def kit_liberty_files(lib_dir=LIB_DIR, corner="TT"):
    files = []
    for group in LIB_GROUPS:
        for flavor in LIB_FLAVORS:
            found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{flavor}_{corner}_nldm_*.lib*")))
            if not found:
                raise ReadError(f"no Liberty file for {group} {flavor} {corner} in {lib_dir}")
            files.append(found[0])
    return files


def _open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


GROUP_RE = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
ATTR_RE = re.compile(r"^\s*(\w+)\s*:\s*\"?(.*?)\"?\s*;")
CELL_ATTRS = {"clock_gating_integrated_cell", "area"}
PIN_ATTRS = {"direction", "function", "state_function", "internal_node"}
STATE_ATTRS = {"clocked_on", "next_state", "clear", "preset", "clear_preset_var1", "clear_preset_var2",
               "enable", "data_in"}


def read_liberty(paths):
    """Cells by name: pins (direction, function), ff, latch and statetable groups."""
    cells = {}
    for path in paths:
        if not os.path.exists(path):
            raise ReadError(f"missing Liberty file {path}")
        stack = []
        cell = None
        with _open_text(path) as text:
            for number, line in enumerate(text, 1):
                group = GROUP_RE.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).replace('"', "").strip()
                    stack.append((kind, name))
                    if kind == "cell" and len(stack) == 2:
                        cell = None if name in cells else {"pins": {}, "ff": [], "latch": [], "statetable": False}
                        if cell is not None:
                            cells[name] = cell
                    elif cell is not None and len(stack) == 3:
                        if kind in ("pin", "bus"):
                            cell["pins"][name] = {}
                        elif kind in ("ff", "latch"):
                            cell[kind].append({"names": [part.strip() for part in name.split(",")]})
                        elif kind == "statetable":
                            cell["statetable"] = True
                    if line.count("}"):
                        stack.pop()
                    continue
                if "{" in line:
                    raise ReadError(f"{path}:{number}: group header not parsed")
                if cell is not None and len(stack) >= 2:
                    attr = ATTR_RE.match(line)
                    if attr:
                        key, value = attr.group(1), attr.group(2)
                        if len(stack) == 2 and key in CELL_ATTRS:
                            cell[key] = value
                        elif len(stack) == 3 and stack[2][0] in ("pin", "bus") and key in PIN_ATTRS:
                            cell["pins"][stack[2][1]][key] = value
                        elif len(stack) == 3 and stack[2][0] in ("ff", "latch") and key in STATE_ATTRS:
                            cell[stack[2][0]][-1][key] = value
                for _ in range(line.count("}")):
                    if not stack:
                        raise ReadError(f"{path}:{number}: closing brace without a group")
                    stack.pop()
        if stack:
            raise ReadError(f"unbalanced groups at the end of {path}")
    if not cells:
        raise ReadError("no cells read from Liberty")
    return cells


def pin_directions(cells):
    return {name: {pin: info.get("direction", "") for pin, info in cell["pins"].items()}
            for name, cell in cells.items()}


TOKEN_RE = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){},;.:\[\]=]|\S")


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = {}
        self.connections = {}
        self.aliases = {}


def _net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


def read_netlist(path):
    """A flat netlist as written by OpenROAD: ports, instances with cell names and pin-to-net connections."""
    if not os.path.exists(path):
        raise ReadError(f"missing netlist {path}")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    netlist = Netlist()
    statements = _statements(text)
    for tokens in statements:
        head = tokens[0]
        if head == "module":
            if netlist.module is not None:
                raise ReadError("more than one module in the netlist")
            netlist.module = _net_name(tokens[1])
        elif head in ("input", "output", "inout"):
            width = None
            rest = tokens[1:]
            if rest and rest[0] == "[":
                close = rest.index("]")
                msb, lsb = int(rest[1]), int(rest[3])
                width = (msb, lsb)
                rest = rest[close + 1:]
            for name in rest:
                if name == ",":
                    continue
                netlist.ports[_net_name(name)] = (head, width)
        elif head in ("wire", "endmodule"):
            continue
        elif head == "assign":
            # only a plain copy of one net onto another is expected, such as two outputs tied together
            if len(tokens) != 4 or tokens[2] != "=" or not re.match(r"^[\\A-Za-z_]", tokens[3]):
                raise ReadError(f"assign statement not parsed: {' '.join(tokens[:6])}")
            netlist.aliases[_net_name(tokens[1])] = _net_name(tokens[3])
        else:
            if len(tokens) < 3 or tokens[2] != "(":
                raise ReadError(f"statement not parsed: {' '.join(tokens[:8])}")
            cell = tokens[0]
            inst = _net_name(tokens[1])
            if inst in netlist.instances:
                raise ReadError(f"instance {inst} appears twice")
            netlist.instances[inst] = cell
            netlist.connections[inst] = _pins(tokens[3:-1], inst)
    if netlist.module is None:
        raise ReadError("no module in the netlist")
    return netlist


def _statements(text):
    statements = []
    current = []
    for token in TOKEN_RE.findall(text):
        if token == ";":
            if current:
                statements.append(current)
            current = []
        elif token == "endmodule":
            if current:
                raise ReadError(f"statement not closed before endmodule: {' '.join(current[:8])}")
            statements.append([token])
        else:
            current.append(token)
    if current:
        raise ReadError(f"text after the last statement: {' '.join(current[:8])}")
    return statements


def _pins(tokens, inst):
    pins = {}
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == ",":
            position += 1
            continue
        if token != "." or tokens[position + 2] != "(":
            raise ReadError(f"connection of {inst} not parsed near {' '.join(tokens[position:position + 5])}")
        pin = tokens[position + 1]
        depth = 0
        end = position + 2
        while True:
            if tokens[end] == "(":
                depth += 1
            elif tokens[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        inner = tokens[position + 3:end]
        if inner and inner[0] == "{":
            pins[pin] = [_net_name(item) for item in inner[1:-1] if item != ","]
        elif len(inner) == 1:
            pins[pin] = _net_name(inner[0])
        elif not inner:
            pins[pin] = None
        else:
            raise ReadError(f"connection {inst}/{pin} not parsed: {' '.join(inner)}")
        position = end + 1
    return pins
