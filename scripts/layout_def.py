import collections
import os
import re

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
KIT_LEFS = [os.path.join(LEF_DIR, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("R", "L", "SL")]
MACRO_LEFS = [os.path.join(LEF_DIR, f"{master}.lef")
              for master in ("fakeram7_64x256", "fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64")]

# buffers, inverters and the kit's delay cells pass a signal on unchanged
PASSING = re.compile(r"^(BUF|INV|CKINV|HB)")
FLOP = re.compile(r"^(SDF|DFF|ASYNC)")
LATCH = re.compile(r"^(DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")
# the macro LEFs mark no pin as a clock, so their clocks are known by name
MACRO_CLOCK_PINS = {"clk", "rclk", "wclk"}
PORT = "PIN"


class LayoutError(Exception):
    pass


class Master:
    def __init__(self):
        self.pins = {}
        self.clock_pins = set()
        self.size = None
        self.block = False


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            raise LayoutError(f"missing LEF {path}")
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    master = masters[words[1]] = Master()
                    name = words[1]
                elif master is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    master.size = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    master.block = words[1] == "BLOCK"
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins[pin] = "INPUT"
                elif pin and words[0] == "DIRECTION":
                    master.pins[pin] = words[1]
                elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    del master.pins[pin]
                    pin = None
                elif pin and words[0] == "USE" and words[1] == "CLOCK":
                    master.clock_pins.add(pin)
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) == 2 and words[1] == name:
                    master = None
    for name, master in masters.items():
        if master.block:
            master.clock_pins |= MACRO_CLOCK_PINS & set(master.pins)
    return masters


def _connections(words):
    pairs = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "(":
            pairs.append((words[index + 1], words[index + 2]))
            index = words.index(")", index)
        elif word in ("+", ";"):
            return pairs, True
        index += 1
    return pairs, False


class Layout:
    def __init__(self):
        self.units = None
        self.masters = {}
        self.places = {}
        self.ports = {}
        self.nets = {}


# components, ports and the pins of each net, with the routing skipped
def read_def(path, with_nets=True):
    if not os.path.exists(path):
        raise LayoutError(f"missing DEF {path}")
    layout = Layout()
    declared = {}
    section = None
    statement = []
    net = None
    collecting = False
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section == "NETS":
                text = line.lstrip()
                if text.startswith("- "):
                    words = text.split()
                    net = words[1]
                    if net in layout.nets:
                        raise LayoutError(f"{path}:{number}: net {net} twice")
                    pairs, done = _connections(words[2:])
                    layout.nets[net] = pairs
                    collecting = not done
                elif text.startswith("END NETS"):
                    section = None
                elif collecting:
                    pairs, done = _connections(text.split())
                    layout.nets[net].extend(pairs)
                    collecting = not done
                continue
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    layout.units = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                    section = words[0]
                    declared[section] = int(words[1])
                    if section == "NETS" and not with_nets:
                        section = "skipped"
                elif words[0] == "END" and words[1:] == ["DESIGN"]:
                    ended = True
                continue
            if section == "skipped":
                if words == ["END", "NETS"]:
                    section = None
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                if statement:
                    raise LayoutError(f"{path}:{number}: statement left open in {section}")
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                raise LayoutError(f"{path}:{number}: not parsed: {' '.join(statement)[:100]}")
            if section == "COMPONENTS":
                name = statement[1]
                layout.masters[name] = statement[2]
                layout.places[name] = None
                for status in ("PLACED", "FIXED", "FIRM"):
                    if status in statement:
                        index = statement.index(status)
                        layout.places[name] = (int(statement[index + 2]), int(statement[index + 3]))
            elif section == "PINS":
                direction = statement[statement.index("DIRECTION") + 1] if "DIRECTION" in statement else "INPUT"
                layout.ports[statement[1]] = direction
            statement = []
    found = {"COMPONENTS": len(layout.masters), "PINS": len(layout.ports)}
    if with_nets:
        found["NETS"] = len(layout.nets)
    for name, count in found.items():
        if name not in declared:
            raise LayoutError(f"{path}: no {name} section")
        if declared[name] != count:
            raise LayoutError(f"{path}: {name} declares {declared[name]} but holds {count}")
    if layout.units is None:
        raise LayoutError(f"{path}: no UNITS line")
    if section or not ended:
        raise LayoutError(f"{path}: ends before END DESIGN")
    return layout


class Netlist:
    def __init__(self, layout, lef_masters):
        self.masters = layout.masters
        self.lef = lef_masters
        self.net_of = collections.defaultdict(dict)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, master in layout.masters.items():
            if master not in lef_masters:
                raise LayoutError(f"master {master} of {name} is in no LEF")
        for net, pairs in layout.nets.items():
            for instance, pin in pairs:
                if instance == PORT:
                    if layout.ports.get(pin) == "INPUT":
                        self.driver[net] = (PORT, pin)
                    else:
                        self.loads[net].append((PORT, pin))
                    continue
                master = layout.masters.get(instance)
                if master is None:
                    raise LayoutError(f"net {net} names unknown instance {instance}")
                direction = lef_masters[master].pins.get(pin)
                if direction is None:
                    raise LayoutError(f"pin {pin} of {instance} ({master}) is in no LEF")
                self.net_of[instance][pin] = net
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.masters[instance]

    def passing(self, instance):
        return instance != PORT and PASSING.match(self.masters[instance]) is not None

    def pin_net(self, instance, direction):
        for pin, pin_direction in self.lef[self.masters[instance]].pins.items():
            if pin_direction == direction:
                return self.net_of[instance].get(pin)
        return None

    # the first pins past buffers and inverters that an output reaches
    def sinks(self, instance):
        found = []
        seen = set()
        stack = [self.pin_net(instance, "OUTPUT")]
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads.get(net, ()):
                if self.passing(load):
                    stack.append(self.pin_net(load, "OUTPUT"))
                else:
                    found.append((load, pin))
        return found

    # the driver of an input, back through buffers and inverters
    def source(self, instance):
        seen = set()
        net = self.pin_net(instance, "INPUT")
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or not self.passing(driver[0]):
                return driver
            net = self.pin_net(driver[0], "INPUT")
        return None

    # buffers and inverters that reach a clock pin through buffers and inverters only
    def clock_buffers(self):
        stack = []
        for net, loads in self.loads.items():
            if any(load != PORT and pin in self.lef[self.masters[load]].clock_pins for load, pin in loads):
                stack.append(net)
        seen = set(stack)
        found = set()
        while stack:
            driver = self.driver.get(stack.pop())
            if driver is None or not self.passing(driver[0]) or driver[0] in found:
                continue
            found.add(driver[0])
            net = self.pin_net(driver[0], "INPUT")
            if net is not None and net not in seen:
                seen.add(net)
                stack.append(net)
        return found
