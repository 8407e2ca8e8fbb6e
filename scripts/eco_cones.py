#!/usr/bin/env python3
# ==== eco_cones.py: edit list of a functional ECO from two netlists ==========

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

STATEMENT = re.compile(r"((?:\\\S*\s|[^;\\])*);")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+)$", re.S)
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)\s*(,|$)", re.S)
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
FLOP = re.compile(r"^DFF([HL])QNx(\d)_ASAP7_75t_(R|L|SL)$")

# Random words are this many vectors wide. Each block of a leaf's word is
# drawn with its own bias (the AND or OR of several draws), so that wide
# compares and sparse enables also switch.
WIDTH = 16384
BIASES = (("and", 1), ("and", 1), ("and", 3), ("or", 3), ("and", 5), ("or", 5), ("and", 2), ("or", 2))


class Failure(Exception):
    pass


# ============================================================================
# Libraries
# ============================================================================
def read_directions(lef_paths):
    directions = defaultdict(dict)
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def read_functions(liberty_paths):
    functions = defaultdict(dict)
    cell_line = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
    pin_line = re.compile(r"^\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)")
    function_line = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
    for path in liberty_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = cell_line.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = pin_line.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = function_line.match(line)
                if match and cell and pin and pin not in functions[cell]:
                    functions[cell][pin] = match.group(1)
    return functions


# Liberty expressions into Python on words of WIDTH bits
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*+^&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = expression()
            if take() != ")":
                raise Failure(f"unbalanced function '{text}'")
            result = inner
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        elif re.match(r"[A-Za-z_]", token):
            result = f"v['{token}']"
        else:
            raise Failure(f"cannot read function '{text}'")
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def product():
        result = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = product()
        while peek() == "^":
            take()
            result = f"({result} ^ {product()})"
        return result

    def expression():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    code = expression()
    if position != len(tokens):
        raise Failure(f"cannot read function '{text}'")
    return eval(f"lambda v, M: {code}")


# ============================================================================
# Netlists
# ============================================================================
class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.ports = {}
        self.cells = {}
        self.inputs = {}
        self.outputs = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
        body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
        for match in STATEMENT.finditer(body):
            statement = match.group(1).strip()
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind = declaration.group(1)
                if kind == "wire":
                    continue
                names = [name.strip() for name in declaration.group(5).split(",")]
                for name in names:
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = kind
                    else:
                        self.ports[name] = kind
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise Failure(f"{path}: cannot read '{statement[:80]}'")
            master, name = instance.group(1), unescape(instance.group(2))
            if master not in directions:
                raise Failure(f"{path}: {name} is a {master}, which no LEF describes")
            pins = {}
            for pin, value, _ in CONNECTION.findall(instance.group(3)):
                nets = [unescape(net) for net in NET.findall(value)]
                if value.startswith("{"):
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
                elif nets:
                    pins[pin] = nets[0]
            self.cells[name] = (master, pins)
            self.inputs[name] = []
            self.outputs[name] = []
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise Failure(f"{path}: {master} has no pin {pin}")
                if direction == "output":
                    if net in self.drivers:
                        raise Failure(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                    self.outputs[name].append((pin, net))
                else:
                    self.loads[net].append((name, pin))
                    self.inputs[name].append((pin, net))
        for port, kind in self.ports.items():
            if kind == "input":
                self.drivers[port] = (None, port)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def register_key(name):
    return name.split("$")[0]


def is_flop(master):
    return master.startswith("DFF")


def is_gate(master):
    return master.startswith("ICG")


def is_macro(master):
    return master.startswith("fake")


# ============================================================================
# Cones
# ============================================================================
# Leaves are register outputs, input ports, macro outputs and clock gate
# outputs, each named so that it matches between the two netlists. Sinks are
# register data pins, macro and clock gate inputs and output ports.
class Cones:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.leaf_of_net = {}
        self.flop_names = {}
        for name, (master, pins) in netlist.cells.items():
            if is_flop(master):
                key = register_key(name)
                if key in self.flop_names:
                    raise Failure(f"{netlist.path}: registers {name} and {self.flop_names[key]} share a name")
                self.flop_names[key] = name
        for net, (cell, pin) in netlist.drivers.items():
            if cell is None:
                self.leaf_of_net[net] = f"port:{pin}"
                continue
            master = netlist.cells[cell][0]
            if is_flop(master):
                self.leaf_of_net[net] = f"reg:{register_key(cell)}/{pin}"
            elif is_macro(master) or is_gate(master):
                self.leaf_of_net[net] = f"pin:{cell}/{pin}"

        self.sinks = {}
        for name, (master, pins) in netlist.cells.items():
            if is_flop(master):
                for pin, net in netlist.inputs[name]:
                    if pin != "CLK":
                        self.sinks[f"reg:{register_key(name)}/{pin}"] = net
            elif is_macro(master) or is_gate(master):
                for pin, net in netlist.inputs[name]:
                    self.sinks[f"pin:{name}/{pin}"] = net
        for port, kind in netlist.ports.items():
            if kind == "output":
                self.sinks[f"port:{port}"] = port

        self.order = self.topological_order()

    def gate_inputs(self, name):
        return self.netlist.inputs[name]

    def topological_order(self):
        netlist = self.netlist
        order, state = [], {}
        for start in netlist.cells:
            if start in state or not self.combinational(start):
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name) == 2:
                    continue
                if state.get(name) == 1:
                    continue
                state[name] = 1
                stack.append((name, True))
                for _, net in self.gate_inputs(name):
                    if net in self.leaf_of_net or net not in netlist.drivers:
                        continue
                    driver = netlist.drivers[net][0]
                    if state.get(driver) == 1:
                        raise Failure(f"{netlist.path}: combinational loop through {driver}")
                    if state.get(driver) != 2:
                        stack.append((driver, False))
        return order

    def combinational(self, name):
        master = self.netlist.cells[name][0]
        return not (is_flop(master) or is_gate(master) or is_macro(master))

    def simulate(self, leaf_words):
        mask = (1 << WIDTH) - 1
        values = {net: leaf_words(leaf) for net, leaf in self.leaf_of_net.items()}
        for name in self.order:
            master, pins = self.netlist.cells[name]
            inputs = {}
            for pin, net in self.gate_inputs(name):
                if net not in values:
                    raise Failure(f"{self.netlist.path}: net {net} into {name} has no driver")
                inputs[pin] = values[net]
            for pin, net in self.netlist.outputs[name]:
                function = self.functions.get(master, {}).get(pin)
                if function is None:
                    raise Failure(f"no function for {master}/{pin}")
                values[net] = function(inputs, mask)
        return values

    def supports(self, leaf_index):
        support = {net: 1 << leaf_index[leaf] for net, leaf in self.leaf_of_net.items()}
        for name in self.order:
            master, pins = self.netlist.cells[name]
            union = 0
            for _, net in self.gate_inputs(name):
                union |= support.get(net, 0)
            for pin, net in self.netlist.outputs[name]:
                support[net] = union
        return support

    def depends(self, sink_net, leaf, values):
        """Whether the sink's value changes in any vector when the leaf flips."""
        mask = (1 << WIDTH) - 1
        cells = self.cone(sink_net)
        flipped = {net: mask ^ values[net] for net, name in self.leaf_of_net.items() if name == leaf}
        if not flipped:
            return False
        for name in self.order:
            if name not in cells:
                continue
            master = self.netlist.cells[name][0]
            inputs = {pin: flipped.get(net, values[net]) for pin, net in self.gate_inputs(name)}
            for pin, net in self.netlist.outputs[name]:
                flipped[net] = self.functions[master][pin](inputs, mask)
        return flipped.get(sink_net, values[sink_net]) != values[sink_net]

    def cone_leaves(self, net):
        found = set()
        if net in self.leaf_of_net:
            found.add(self.leaf_of_net[net])
        for name in self.cone(net):
            for _, input_net in self.gate_inputs(name):
                if input_net in self.leaf_of_net:
                    found.add(self.leaf_of_net[input_net])
        return found

    def cone(self, net):
        """Gates between a sink net and its leaves."""
        cells, stack = set(), [net]
        while stack:
            net = stack.pop()
            if net in self.leaf_of_net or net not in self.netlist.drivers:
                continue
            driver = self.netlist.drivers[net][0]
            if driver in cells:
                continue
            cells.add(driver)
            stack.extend(net for _, net in self.gate_inputs(driver))
        return cells


def leaf_words_factory():
    cache = {}
    block = WIDTH // len(BIASES)

    def words(leaf):
        if leaf not in cache:
            seed = int.from_bytes(hashlib.sha256(leaf.encode()).digest()[:8], "little")
            generator = random.Random(seed)
            value = 0
            for index, (operation, depth) in enumerate(BIASES):
                bits = generator.getrandbits(block)
                for _ in range(depth - 1):
                    other = generator.getrandbits(block)
                    bits = bits & other if operation == "and" else bits | other
                value |= bits << (index * block)
            cache[leaf] = value
        return cache[leaf]
    return words


def clock_source(netlist, net):
    """Clock port or clock gate that drives a clock net."""
    driver = netlist.drivers.get(net)
    if driver is None:
        return None
    cell, pin = driver
    if cell is None:
        return f"port:{pin}"
    return f"gate:{cell}"


# ============================================================================
# Edit list
# ============================================================================
def tcl_word(text):
    return "{" + text + "}"


# The database escapes the brackets of instance names.
def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def scan_twin(master):
    match = FLOP.match(master)
    if not match:
        raise Failure(f"{master} has no scan twin")
    edge, drive, flavour = match.groups()
    return f"SDF{edge}x{drive}_ASAP7_75t_{flavour}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the routed release")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--units", required=True, help="instances of the modules that the patch edits, by commas")
    parser.add_argument("--tcl", required=True, help="edit list for the layout")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        directions = read_directions(arguments.lef)
        functions = {cell: {pin: compile_function(text) for pin, text in pins.items()}
                     for cell, pins in read_functions(arguments.liberty).items()}
        old = Cones(Netlist(arguments.old, directions), functions)
        new = Cones(Netlist(arguments.new, directions), functions)

        # Registers by name
        old_registers = set(old.flop_names)
        new_registers = set(new.flop_names)
        added = sorted(new_registers - old_registers)
        removed = sorted(old_registers - new_registers)
        if removed:
            raise Failure(f"the patch drops {len(removed)} registers ({removed[0]} first), "
                          "whose scan chains the layout script cannot bridge")

        # Clocks of the kept registers must not change.
        for key in sorted(old_registers & new_registers):
            old_clock = clock_source(old.netlist, old.netlist.cells[old.flop_names[key]][1]["CLK"])
            new_clock = clock_source(new.netlist, new.netlist.cells[new.flop_names[key]][1]["CLK"])
            if old_clock != new_clock:
                raise Failure(f"register {key} moves from clock {old_clock} to {new_clock}")

        # Cone comparison: leaves by name, then random values on the leaves
        leaves = sorted(set(old.leaf_of_net.values()) | set(new.leaf_of_net.values()))
        leaf_index = {leaf: index for index, leaf in enumerate(leaves)}
        words = leaf_words_factory()
        old_values = old.simulate(words)
        new_values = new.simulate(words)
        old_support = old.supports(leaf_index)
        new_support = new.supports(leaf_index)

        units = [unit for unit in arguments.units.split(",") if unit]
        changed = []
        redundant = []
        reasons = {}
        for sink, net in sorted(new.sinks.items()):
            if sink not in old.sinks:
                reasons[sink] = "new"
            elif old_values.get(old.sinks[sink]) != new_values.get(net):
                reasons[sink] = "values"
            elif old_support.get(old.sinks[sink], 0) != new_support.get(net, 0):
                # In a unit that the patch edits, a leaf that one cone alone
                # reads is a change, since random values rarely reach a wide
                # compare. Elsewhere synthesis leaves some leaves in a cone
                # that its value never depends on, so there the leaf must
                # change the value in some vector when it flips.
                old_net = old.sinks[sink]
                if any(sink.startswith(f"reg:{unit}.") or sink.startswith(f"pin:{unit}.") for unit in units):
                    reasons[sink] = "leaves"
                    changed.append(sink)
                    continue
                old_leaves, new_leaves = old.cone_leaves(old_net), new.cone_leaves(net)
                if any(old.depends(old_net, leaf, old_values) for leaf in old_leaves - new_leaves) or \
                   any(new.depends(net, leaf, new_values) for leaf in new_leaves - old_leaves):
                    reasons[sink] = "leaves"
                else:
                    redundant.append(sink)
                    continue
            else:
                continue
            changed.append(sink)
        lost_sinks = sorted(set(old.sinks) - set(new.sinks))
        if lost_sinks:
            raise Failure(f"sink {lost_sinks[0]} of the routed release has no counterpart")

        # Gates of every changed cone, shared gates once
        copied = set()
        for sink in changed:
            copied |= new.cone(new.sinks[sink])
        copied = sorted(copied)

        # Leaves that the copied gates read
        nets_inside = set()
        for name in copied:
            master, pins = new.netlist.cells[name]
            for pin, net in pins.items():
                nets_inside.add(net)

        def net_word(net):
            leaf = new.leaf_of_net.get(net)
            if leaf is None:
                return "eco_net:" + net
            if leaf.startswith("reg:"):
                key = leaf[4:].split("/")[0]
                if key in added:
                    return "eco_net:" + net
                return "reg:" + db_name(old.flop_names[key]) + "/" + leaf.split("/")[1]
            return leaf

        for sink in changed:
            nets_inside.add(new.sinks[sink])

        with open(arguments.tcl, "w") as output:
            output.write("# Generated by scripts/eco_cones.py from\n")
            output.write(f"# {arguments.old} and {arguments.new}\n\n")

            output.write("# New nets\n")
            new_nets = set()
            for net in sorted(nets_inside):
                word = net_word(net)
                if word.startswith("eco_net:"):
                    new_nets.add(net)
            for key in added:
                new_nets.add(new.netlist.cells[new.flop_names[key]][1]["QN"])
            for net in sorted(new_nets):
                output.write(f"eco_add_net {tcl_word(net)}\n")

            output.write("\n# Gates of the changed cones\n")
            for name in copied:
                master, pins = new.netlist.cells[name]
                connections = " ".join(f"{pin} {tcl_word(net_word(net))}" for pin, net in sorted(pins.items()))
                output.write(f"eco_add_gate {tcl_word(name)} {master} {{{connections}}}\n")

            output.write("\n# New registers: name, scan master, data, output, clock source\n")
            for key in added:
                name = new.flop_names[key]
                master, pins = new.netlist.cells[name]
                clock = clock_source(new.netlist, pins["CLK"])
                output.write(f"eco_add_register {tcl_word(db_name(name))} {scan_twin(master)} "
                             f"{tcl_word(net_word(pins['D']))} {tcl_word('eco_net:' + pins['QN'])} "
                             f"{tcl_word(clock)}\n")

            output.write("\n# Kept sinks on new cones\n")
            for sink in changed:
                if sink.startswith("reg:"):
                    key, pin = sink[4:].split("/")
                    if key in added:
                        continue
                    target = f"reg:{db_name(old.flop_names[key])}/{pin}"
                else:
                    target = sink
                output.write(f"eco_move_sink {tcl_word(target)} {tcl_word(net_word(new.sinks[sink]))}\n")


            output.write("\n# Registers by clock source, for the clock and scan hook-up\n")
            by_clock = defaultdict(list)
            for key in sorted(old_registers & new_registers):
                name = old.flop_names[key]
                by_clock[clock_source(old.netlist, old.netlist.cells[name][1]["CLK"])].append(name)
            for clock in sorted(by_clock):
                output.write(f"eco_clock_members {tcl_word(clock)} {{\n")
                for name in by_clock[clock]:
                    output.write(f"    {tcl_word(db_name(name))}\n")
                output.write("}\n")

        # Report
        counts = defaultdict(int)
        for sink in changed:
            counts[reasons[sink]] += 1
        with open(arguments.report, "w") as report:
            report.write(f"{'registers added':<28} {len(added):>8}\n")
            report.write(f"{'sinks changed':<28} {len(changed):>8}\n")
            for reason in ("new", "leaves", "values"):
                report.write(f"{'  by ' + reason:<28} {counts[reason]:>8}\n")
            report.write(f"{'sinks with redundant leaves':<28} {len(redundant):>8}\n")
            report.write(f"{'gates copied':<28} {len(copied):>8}\n")
            report.write(f"{'vectors a cone':<28} {WIDTH:>8}\n\n")
            report.write("sink\treason\tcone gates\n")
            for sink in changed:
                report.write(f"{sink}\t{reasons[sink]}\t{len(new.cone(new.sinks[sink]))}\n")
            for sink in redundant:
                report.write(f"{sink}\tunchanged, redundant leaves\t0\n")
        print(open(arguments.report).read().split("\n\n")[0])
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
