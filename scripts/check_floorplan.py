#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import glob
import math
import os
import re
import sys

# ============================================================================
# Targets of the specification
# ============================================================================
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
KEEPOUT_UM = 20.0
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")
TOP_SIGNAL_LAYER = 7
CHAIN_LIMIT = 1000

SIDES = (
    ("gate_", "west"),
    ("source_", "west"),
    ("solution_", "east"),
    ("load_", "south"),
    ("ring_in_", "south"),
    ("ring_out_", "south"),
    ("scan_", "south"),
    ("clk", "south"),
    ("ring_clk", "south"),
    ("rst_n", "south"),
    ("ring_rst_n", "south"),
)
PIN_LAYERS = {"west": "M4", "east": "M4", "south": "M5"}

# DEF orientation of a macro whose pins face east (MY) or west (R0)
FACING_EAST = "FN"
FACING_WEST = "N"

# Lanes with a bank in the east column
BANK_LANES = (0, 1, 2)
FLOP_MASTER = re.compile(r"^(DFF|SDF)")


class Findings:
    def __init__(self):
        self.misses = []

    def miss(self, message):
        self.misses.append(message)


# ============================================================================
# Readers
# ============================================================================
def read_settings(path):
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(.+?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1].split()
                settings[match.group(1)] = value
    return settings


def read_lefs(folder, site_name):
    """Sizes, output pins and the site of the kit's LEF views."""
    sizes, outputs = {}, {}
    for path in sorted(glob.glob(os.path.join(folder, "*.lef"))):
        macro, pin, in_site = None, None, False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE":
                    in_site = words[1] == site_name
                elif words[0] == "MACRO":
                    macro, in_site = words[1], False
                    outputs[macro] = set()
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "SIZE" and in_site:
                    sizes["__site__"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro, pin = None, None
    return sizes, outputs


def statements(lines):
    """Joins a DEF section into statements that start with '-'."""
    current = []
    for line in lines:
        text = line.strip()
        if text.startswith("- "):
            if current:
                yield " ".join(current)
            current = [text]
        elif current:
            current.append(text)
    if current:
        yield " ".join(current)


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [],
              "special_layers": {}, "routed_layers": set()}
    sections = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if name:
                if words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                else:
                    sections[name].append(line)
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[0:4]
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                name = words[0]
                sections[name] = []

    place = re.compile(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    for text in statements(sections.get("COMPONENTS", [])):
        words = text.split()
        match = place.search(text)
        location = (int(match.group(1)), int(match.group(2)), match.group(3)) if match else None
        design["components"][words[1]] = (words[2], location)

    for text in statements(sections.get("PINS", [])):
        words = text.split()
        layer = re.search(r"\+ LAYER (\w+)", text)
        match = place.search(text)
        net = re.search(r"\+ NET (\S+)", text)
        design["pins"][words[1]] = {
            "layer": layer.group(1) if layer else None,
            "location": (int(match.group(1)), int(match.group(2))) if match else None,
            "net": net.group(1) if net else words[1],
        }

    connection = re.compile(r"\( (\S+) (\S+) \)")
    for text in statements(sections.get("NETS", [])):
        words = text.split()
        terminals = [(inst, pin) for inst, pin in connection.findall(text.split("+")[0])]
        design["nets"][words[1]] = terminals
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", text):
            design["routed_layers"].add(layer)

    for text in statements(sections.get("SPECIALNETS", [])):
        words = text.split()
        for layer in re.findall(r"(?:ROUTED|NEW|\+ RECT|\+ POLYGON) (M\d+)", text):
            design["special_layers"].setdefault(layer, set()).add(words[1])
        design.setdefault("special_shapes", []).append(text)

    for text in statements(sections.get("BLOCKAGES", [])):
        numbers = [int(value) for value in re.findall(r"\( (-?\d+) (-?\d+) \)", text) for value in value]
        kind = re.search(r"- (LAYER (\w+)|PLACEMENT)", text)
        layer = kind.group(2) if kind and kind.group(2) else "PLACEMENT"
        design["blockages"].append((layer, numbers[0:4]))
    return design


# ============================================================================
# Geometry
# ============================================================================
def component_box(design, sizes, name):
    master, location = design["components"][name]
    width, height = sizes[master]
    x, y, orientation = location
    units = design["units"]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


# ============================================================================
# Checks
# ============================================================================
def check_settings(settings, findings):
    aspect = float(settings["die_width"]) / float(settings["die_height"])
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        findings.miss(f"settings: die {settings['die_width']} x {settings['die_height']} um is {aspect:.3f}:1, "
                      f"target {ASPECT}:1")
    if abs(float(settings["keepout_size"]) - KEEPOUT_UM) > 1e-9:
        findings.miss(f"settings: keepout_size {settings['keepout_size']}, target {KEEPOUT_UM}")
    if not set(KEEPOUT_LAYERS) <= set(settings["keepout_layers"]):
        findings.miss(f"settings: keepout_layers {settings['keepout_layers']} leave out some of M1 to M4")
    for key in ("signal_layers", "clock_layers"):
        top = int(settings[key].split("-")[1][1:])
        if top > TOP_SIGNAL_LAYER:
            findings.miss(f"settings: {key} {settings[key]} reaches above M{TOP_SIGNAL_LAYER}")
    if int(settings["scan_chain_limit"]) > CHAIN_LIMIT:
        findings.miss(f"settings: scan_chain_limit {settings['scan_chain_limit']} is over {CHAIN_LIMIT}")


def netlist_area(path, sizes):
    area = 0.0
    instance = re.compile(r"^\s*(\w+)\s+\\?\S+\s*\($")
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) in sizes:
                width, height = sizes[match.group(1)]
                area += width * height
    return area


def check_outline(design, sizes, settings, synthesized_area, findings):
    units = design["units"]
    x1, y1, x2, y2 = design["die"]
    width, height = (x2 - x1) / units, (y2 - y1) / units
    aspect = width / height
    fixed = (round(float(settings["die_width"]) * units), round(float(settings["die_height"]) * units))
    if (x2 - x1, y2 - y1) != fixed:
        findings.miss(f"outline: die {width:.3f} x {height:.3f} um, the settings fix "
                      f"{settings['die_width']} x {settings['die_height']} um")
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        findings.miss(f"outline: die {width:.3f} x {height:.3f} um is {aspect:.3f}:1, target {ASPECT}:1")
    site_width, row_height = (round(size * units) for size in sizes["__site__"])
    if (x2 - x1) % site_width or (y2 - y1) % row_height:
        findings.miss(f"outline: die {width:.3f} x {height:.3f} um is off the site grid")

    # Starting utilization from the synthesized area and the fixed core
    margin = int(settings["core_margin_rows"]) * sizes["__site__"][1]
    core_area = (width - 2 * margin) * (height - 2 * margin)
    start = synthesized_area / core_area
    if abs(start - UTILIZATION) > UTILIZATION_TOLERANCE:
        findings.miss(f"outline: starting utilization {100 * start:.1f}%, target {100 * UTILIZATION:.0f}%")
    placed = 0.0
    for master, location in design["components"].values():
        if master in sizes and not master.startswith(("FILLER", "DECAP")):
            placed += sizes[master][0] * sizes[master][1]
    rows = round((height - 2 * margin) / sizes["__site__"][1])
    print(f"die {width:.3f} x {height:.3f} um ({aspect:.3f}:1), core {width - 2 * margin:.3f} x "
          f"{height - 2 * margin:.3f} um, margin {margin:.3f} um, {rows} rows")
    print(f"utilization: {100 * start:.1f}% at the floorplan, {100 * placed / core_area:.1f}% placed")


def keepout_box(design):
    size = round(KEEPOUT_UM * design["units"])
    x2, y2 = design["die"][2], design["die"][3]
    return (x2 - size, y2 - size, x2, y2)


def check_keepout(design, sizes, findings):
    box = keepout_box(design)
    for name, (master, location) in design["components"].items():
        if location and overlaps(component_box(design, sizes, name), box):
            findings.miss(f"keep-out: {name} ({master}) lies in the northeast corner")
    blocked = {layer for layer, rect in design["blockages"] if covers(rect, box)}
    for layer in ("PLACEMENT",) + KEEPOUT_LAYERS:
        if layer not in blocked:
            findings.miss(f"keep-out: no {layer.lower()} blockage covers the northeast corner")
    for x, y, count, step in design["rows"]:
        row = (x, y, x + count * step, y + 1)
        if overlaps(row, box):
            findings.miss(f"keep-out: a row at ({x}, {y}) runs into the northeast corner")
    wire = re.compile(r"(?:ROUTED|NEW) (M\d+) (\d+)(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+)(?: -?\d+)? \)"
                      r"(?: \( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \))?")
    for text in design.get("special_shapes", []):
        for layer, width, x1, y1, x2, y2 in wire.findall(text):
            if layer not in KEEPOUT_LAYERS:
                continue
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 in ("", "*") else int(x2)
            y2 = y1 if y2 in ("", "*") else int(y2)
            half = int(width) // 2
            shape = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
            if overlaps(shape, box):
                findings.miss(f"keep-out: a supply wire on {layer} enters the northeast corner")
                return


def expected_side(port):
    for prefix, side in SIDES:
        if port == prefix or (prefix.endswith("_") and port.startswith(prefix)):
            return side
    return None


def check_pins(design, findings):
    x1, y1, x2, y2 = design["die"]
    for port, pin in design["pins"].items():
        if port in ("VDD", "VSS"):
            continue
        if pin["location"] is None:
            findings.miss(f"pins: {port} is not placed")
            continue
        x, y = pin["location"]
        side = ("west" if x <= x1 + 100 else "east" if x >= x2 - 100 else
                "south" if y <= y1 + 100 else "north" if y >= y2 - 100 else "inside")
        want = expected_side(port)
        if want is None:
            findings.miss(f"pins: {port} belongs to no interface")
        elif side != want:
            findings.miss(f"pins: {port} is on the {side} edge, its interface goes {want}")
        elif pin["layer"] != PIN_LAYERS[want]:
            findings.miss(f"pins: {port} is on {pin['layer']}, the {want} edge uses {PIN_LAYERS[want]}")


def rtl_lanes(path="rtl/nsv.sv"):
    text = open(path).read()
    found = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", text)
    if not found:
        raise SystemExit(f"check_floorplan: no LANES parameter in {path}")
    return int(found.group(1))


def register_centre(design, sizes, prefix):
    units = design["units"]
    points = []
    for name, (master, location) in design["components"].items():
        if location and name.startswith(prefix) and FLOP_MASTER.match(master) and master in sizes:
            box = component_box(design, sizes, name)
            points.append(((box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units))
    if not points:
        return None
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def check_bank(design, sizes, name, lane, orientation, box, vector, findings):
    """Pins toward the lane's registers, and the bank beyond them from the vector."""
    units = design["units"]
    registers = register_centre(design, sizes, f"u_lane{lane}.")
    if registers is None:
        findings.miss(f"macros: lane {lane} has no placed registers to hold bank {name} to")
        return
    if orientation == FACING_WEST:
        pins = (box[0] / units, (box[1] + box[3]) / 2 / units)
        toward = registers[0] < pins[0]
    elif orientation == FACING_EAST:
        pins = (box[2] / units, (box[1] + box[3]) / 2 / units)
        toward = registers[0] > pins[0]
    else:
        findings.miss(f"macros: bank {name} is {orientation}, its pins must face west or east")
        return
    if not toward:
        findings.miss(f"macros: bank {name} is {orientation}, its pins face away from lane {lane}'s "
                      f"registers at x {registers[0]:.1f} um")
    if vector is None:
        findings.miss("macros: the working vector has no placed registers")
    elif math.dist(pins, vector) <= math.dist(registers, vector):
        findings.miss(f"macros: bank {name} stands between lane {lane} and the working vector")


def check_macros(design, sizes, settings, findings):
    units = design["units"]
    margin = round(int(settings["core_margin_rows"]) * sizes["__site__"][1] * units)
    x1, y1, x2, y2 = design["die"]
    core = (x1 + margin, y1 + margin, x2 - margin, y2 - margin)
    center_x = (core[0] + core[2]) / 2
    halo = round(float(settings["macro_halo"]) * units)
    macros = [name for name, (master, _) in design["components"].items() if master in settings["macro_masters"]]
    lanes = rtl_lanes()
    if len(macros) != lanes + 4:
        findings.miss(f"macros: found {len(macros)}, the plan has {lanes + 4} ({lanes} lanes)")
    vector = register_centre(design, sizes, "u_vector.")
    banks = []
    for name in macros:
        master, (x, y, orientation) = design["components"][name]
        box = component_box(design, sizes, name)
        middle_x, middle_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        side = "west" if middle_x < center_x else "east"
        lane = re.search(r"u_lane(\d+)[./\\]", name)
        if master == "fakeregfile_64x64":
            if not lane or int(lane.group(1)) not in BANK_LANES:
                findings.miss(f"macros: bank {name} has no place in the plan")
                continue
            if side != "east":
                findings.miss(f"macros: bank {name} is in the west half, the banks stand east")
            check_bank(design, sizes, name, int(lane.group(1)), orientation, box, vector, findings)
            banks.append((-middle_y, int(lane.group(1))))
            continue
        facing = FACING_EAST if side == "west" else FACING_WEST
        if orientation != facing:
            findings.miss(f"macros: {name} is {orientation}, its pins must face the center ({facing})")
        if re.search(r"u_sequencer[./]u_schedule_(low|high)", name):
            third = (core[2] - core[0]) / 3
            if box[1] > core[1] + halo or not (core[0] + third <= middle_x <= core[2] - third):
                findings.miss(f"macros: schedule RAM {name} is not at the south center")
        elif re.search(r"u_event[./]u_node_table", name):
            if box[0] > core[0] + halo:
                findings.miss(f"macros: node table {name} is not on the west edge")
        elif re.search(r"u_solution_out[./]u_solution_store", name):
            if box[2] < core[2] - halo:
                findings.miss(f"macros: solution store {name} is not on the east edge")
        else:
            findings.miss(f"macros: {name} has no region in the plan")
    # The banks follow the order in which placement stacks the lanes
    order = tuple(lane for _, lane in sorted(banks))
    heights = {lane: register_centre(design, sizes, f"u_lane{lane}.") for lane in order}
    if None not in heights.values():
        lane_order = tuple(sorted(order, key=lambda lane: -heights[lane][1]))
        if order != lane_order:
            findings.miss(f"macros: banks of lanes {order} from north to south, their lanes' registers stand {lane_order}")


def check_layers(design, findings):
    for layer in design["routed_layers"]:
        if int(layer[1:]) > TOP_SIGNAL_LAYER:
            findings.miss(f"layers: signal wires on {layer}, above M{TOP_SIGNAL_LAYER}")
    for layer in ("M8", "M9"):
        for net in design["special_layers"].get(layer, ()):
            if net not in ("VDD", "VSS"):
                findings.miss(f"layers: {net} on {layer}, which carries power alone")
    if not design["special_layers"].get("M9"):
        findings.miss("layers: no supply straps on M9")


# ============================================================================
# Scan chains
# ============================================================================
def read_chains(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["chain", "clock", "position", "instance"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for line in handle:
            chain, clock, position, instance = line.rstrip("\n").split("\t")
            chains.setdefault(int(chain), []).append((int(position), clock, instance))
    return {chain: sorted(members) for chain, members in chains.items()}


def net_drivers(design, outputs):
    drivers = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst == "PIN":
                drivers.setdefault(net, ("PIN", pin))
            elif pin in outputs.get(design["components"].get(inst, ("", None))[0], ()):
                drivers[net] = (inst, pin)
    return drivers


def check_chains(design, outputs, chains, settings, findings):
    pin_net = {}
    for net, terminals in design["nets"].items():
        for terminal in terminals:
            pin_net[terminal] = net
    drivers = net_drivers(design, outputs)
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst == "PIN" and pin.startswith("scan_out"):
                drivers.pop(net, None)
                for other, other_pin in terminals:
                    if other != "PIN" and other_pin in outputs.get(design["components"][other][0], ()):
                        drivers[net] = (other, other_pin)

    # Follows a flop's clock pin back through gates and buffers to a port.
    def clock_root(inst):
        pin = "CLK"
        for _ in range(64):
            net = pin_net.get((inst, pin))
            if net is None or net not in drivers:
                return None
            inst, out = drivers[net]
            if inst == "PIN":
                return out
            master = design["components"][inst][0]
            if master.startswith("ICG"):
                pin = "CLK"
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                pin = "A"
            else:
                return None
        return None

    # Follows a scan input back through buffers and inverter pairs, which
    # repair may put in or reuse, to the flop or port that drives it. An odd
    # number of inverters is no link of the chain.
    def source_of(net):
        inverted = False
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            inst, out = drivers[net]
            if inst == "PIN":
                return None if inverted else ("PIN", out)
            master = design["components"][inst][0]
            if re.match(r"(BUF|HB)", master):
                pass
            elif re.match(r"(INV|CKINV)", master):
                inverted = not inverted
            else:
                return None if inverted else (inst, out)
            net = pin_net.get((inst, "A"))
        return None

    def scan_out_driven_by(port, source):
        return source_of(pin_net.get(("PIN", port))) == source

    # Spare flops are for metal-only changes and belong to no chain.
    first_stages = settings["sync_first_stage"]
    spare_prefix = settings.get("spare_prefix", "spare_")
    components = {name: entry for name, entry in design["components"].items()
                  if not name.startswith(spare_prefix)}
    scan_flops = {name for name, (master, _) in components.items() if master.startswith("SDF")}
    plain = [name for name, (master, _) in components.items()
             if re.match(r"(DFF|DHL|DLL)", master)]
    for name in plain[:10]:
        findings.miss(f"scan: {name} is a plain flop, not a scan flop")
    seen = set()
    for chain, members in sorted(chains.items()):
        names = [instance for _, _, instance in members]
        clocks = {clock for _, clock, _ in members}
        if len(names) > CHAIN_LIMIT:
            findings.miss(f"scan: chain {chain} has {len(names)} flops, over {CHAIN_LIMIT}")
        if len(clocks) != 1:
            findings.miss(f"scan: chain {chain} mixes the clocks {sorted(clocks)}")
        if any(fnmatch.fnmatchcase(names[-1], pattern) for pattern in first_stages):
            findings.miss(f"scan: chain {chain} ends on the synchronizer first stage {names[-1]}")
        if (chain == 0) != (clocks == {"ring_clk"}):
            findings.miss(f"scan: chain {chain} is on {sorted(clocks)}; the constraints time chain 0 "
                          f"alone against ring_clk")
        previous = ("PIN", f"scan_in[{chain}]")
        for name in names:
            if name not in scan_flops:
                findings.miss(f"scan: chain {chain} lists {name}, which is no scan flop in the layout")
                previous = None
                continue
            if name in seen:
                findings.miss(f"scan: {name} is on two chains")
            seen.add(name)
            if source_of(pin_net.get((name, "SI"))) != previous:
                findings.miss(f"scan: chain {chain} is broken before {name}")
            root = clock_root(name)
            if root not in clocks:
                findings.miss(f"scan: {name} on chain {chain} is clocked by {root}")
            previous = (name, "QN")
        if not scan_out_driven_by(f"scan_out[{chain}]", previous):
            findings.miss(f"scan: chain {chain} does not end on scan_out[{chain}]")
    missing = scan_flops - seen
    for name in sorted(missing)[:10]:
        findings.miss(f"scan: {name} is on no chain")
    print(f"scan: {len(chains)} chains, {len(seen)} flops, longest "
          f"{max((len(members) for members in chains.values()), default=0)}")


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    arguments = parser.parse_args()

    for path in (arguments.def_path, arguments.chains, arguments.netlist, arguments.settings):
        if not os.path.isfile(path):
            print(f"check_floorplan: FAIL, {path} is missing")
            return 1

    settings = read_settings(arguments.settings)
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes, outputs = read_lefs(folder, settings["site_name"])
    design = read_def(arguments.def_path)
    chains = read_chains(arguments.chains)
    findings = Findings()

    check_settings(settings, findings)
    check_outline(design, sizes, settings, netlist_area(arguments.netlist, sizes), findings)
    check_keepout(design, sizes, findings)
    check_pins(design, findings)
    check_macros(design, sizes, settings, findings)
    check_layers(design, findings)
    check_chains(design, outputs, chains, settings, findings)

    for message in findings.misses[:50]:
        print(f"MISS {message}")
    if findings.misses:
        print(f"check_floorplan: FAIL, {len(findings.misses)} misses")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
