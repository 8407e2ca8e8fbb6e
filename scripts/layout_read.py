# ============================================================================
# layout_read.py : DEF and LEF readers, units of a flat netlist
# ============================================================================

import collections
import re
import sys


def lef_directions(paths):
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[(master, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    if not directions:
        sys.exit("layout_read: no pin directions in the LEF files")
    return directions


def unescape(name):
    return name.replace("\\", "")


def net_length(routing):
    length = 0
    for segment in re.split(r"\bNEW\b", routing):
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment.split("RECT")[0])
        previous = None
        for x, y in points:
            if previous is None:
                previous = (int(x), int(y))
                continue
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    return length


class Layout:
    """Components and signal nets of a DEF: masters, net pins, routed length (um)"""

    def __init__(self, path, lengths=True):
        self.masters = {}
        self.pins = {}
        self.lengths = {}
        units = None
        section = None
        statement = []
        with open(path) as def_file:
            for line in def_file:
                if section is None:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        units = float(line.split()[3])
                    elif line.startswith("COMPONENTS"):
                        section = "components"
                    elif line.startswith("NETS"):
                        section = "nets"
                    continue
                if line.startswith("END "):
                    section = None
                    continue
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                if section == "components":
                    words = text.split()
                    self.masters[unescape(words[1])] = words[2]
                else:
                    head, _, routing = text.partition("+ ROUTED")
                    name = unescape(head.split()[1])
                    self.pins[name] = [(unescape(inst), pin)
                                       for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                    self.lengths[name] = net_length(routing) / units if lengths else 0.0
        if units is None or not self.masters or not self.pins:
            sys.exit(f"layout_read: {path} lacks units, components or nets")

    def connect(self, directions):
        """Driver pin of every net, and the nets on each instance's inputs and outputs"""
        self.driver = {}
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        for net, pins in self.pins.items():
            for instance, pin in pins:
                if instance == "PIN":
                    self.driver.setdefault(net, ("PIN", pin))
                    continue
                direction = directions.get((self.masters.get(instance), pin))
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                    self.outputs[instance].append(net)
                elif direction in ("INPUT", "INOUT"):
                    self.inputs[instance].append(net)

    def units(self, order=("loads", "drivers")):
        """Unit (top-level instance u_*) of every instance. A cell without a
        hierarchical name takes the unit that most of its loads have, passed
        back through unnamed cells, and failing that the unit of its drivers
        (or the other way round, by order)."""
        unit = {name: name.split(".")[0] for name in self.masters if name.startswith("u_")}
        pending = [name for name in self.masters if name not in unit]
        for direction in order:
            changed = True
            while changed and pending:
                changed = False
                left = []
                for name in pending:
                    votes = collections.Counter()
                    if direction == "loads":
                        for net in self.outputs.get(name, []):
                            for instance, pin in self.pins[net]:
                                if instance in unit and instance != name:
                                    votes[unit[instance]] += 1
                    else:
                        for net in self.inputs.get(name, []):
                            instance = self.driver.get(net, ("PIN", ""))[0]
                            if instance in unit:
                                votes[unit[instance]] += 1
                    if votes:
                        unit[name] = votes.most_common(1)[0][0]
                        changed = True
                    else:
                        left.append(name)
                pending = left
        for name in pending:
            unit[name] = "top level"
        return unit

    def is_buffer(self, instance):
        return re.match(r"(BUF|HB|INV|CKINV)", self.masters.get(instance, "")) is not None

    def source_net(self, net):
        """Net before every buffer and inverter that drives this one"""
        for _ in range(64):
            instance = self.driver.get(net, ("PIN", ""))[0]
            if instance == "PIN" or not self.is_buffer(instance) or not self.inputs.get(instance):
                return net
            net = self.inputs[instance][0]
        return net

    def loads_beyond_buffers(self, net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.pins[net]:
                if instance == "PIN":
                    found.append(("PIN", pin))
                elif net in self.outputs.get(instance, []):
                    continue
                elif self.is_buffer(instance):
                    pending.extend(self.outputs.get(instance, []))
                else:
                    found.append((instance, pin))
        return found
