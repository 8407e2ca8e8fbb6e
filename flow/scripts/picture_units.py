#!/usr/bin/env python3
# ============================================================================
# picture_units.py : placed block with each unit in its own colour
# ============================================================================

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units by instance prefix, in legend order
UNITS = [
    ("lane 0",       r"u_lane0\.",                               "#e6194b"),
    ("lane 1",       r"u_lane1\.",                               "#f58231"),
    ("lane 2",       r"u_lane2\.",                               "#ffe119"),
    ("reciprocal",   r"u_reciprocal\.",                          "#000000"),
    ("vector",       r"u_vector\.",                              "#4363d8"),
    ("sequencer",    r"u_sequencer\.",                           "#3cb44b"),
    ("event unit",   r"u_event\.",                               "#42d4f4"),
    ("stream ports", r"u_(gate_in|source_in|solution_out)\.",    "#f032e6"),
    ("load port",    r"u_load\.",                                "#808000"),
    ("ring",         r"u_ring\.",                                "#9a6324"),
]
OTHER_COLOUR = "#a9a9a9"
SKIPPED_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
NO_PROPAGATION_PINS = {"SI", "SE", "CLK"}

MACRO_LABELS = [
    (r"u_lane(\d)\.u_bank", "bank {0}"),
    (r"u_sequencer\.u_schedule_low", "schedule low"),
    (r"u_sequencer\.u_schedule_high", "schedule high"),
    (r"u_event\.u_node_table", "node table"),
    (r"u_solution_out\.u_solution_store", "solution store"),
]


# ============================================================================
# LEF and DEF
# ============================================================================
def read_lefs(paths):
    sizes, outputs, blocks = {}, collections.defaultdict(set), set()
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return sizes, outputs, blocks


def read_def(path):
    units, die = 1000, None
    components, nets = {}, []
    section = None
    statement = ""
    with open(path) as lines:
        for line in lines:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    die = numbers[:4]
                elif stripped.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif stripped.startswith("NETS "):
                    section = "NETS"
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if section == "COMPONENTS":
                name, master = words[1], words[2]
                placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
                if placed:
                    components[name] = (master, int(placed.group(2)), int(placed.group(3)), placed.group(4))
            else:
                pins = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
                nets.append((words[1], [(inst, pin) for inst, pin in pins if inst != "PIN"]))
    if die is None:
        sys.exit(f"picture_units: no DIEAREA in {path}")
    return units, die, components, nets


# ============================================================================
# Unit of every cell
# ============================================================================
# Named cells carry their unit in the name. A cell that synthesis left
# without one takes the unit of the nearest named cell that it drives, and
# failing that the unit of its driver. Scan, enable and clock pins are not
# followed, since the chains cross units.
def assign_units(components, nets, outputs):
    patterns = [(index, re.compile(pattern)) for index, (_, pattern, _) in enumerate(UNITS)]
    unit = {}
    for name in components:
        plain = name.replace("\\", "")
        for index, pattern in patterns:
            if pattern.match(plain):
                unit[name] = index
                break

    drivers_of = collections.defaultdict(set)
    loads_of = collections.defaultdict(set)
    for _, pins in nets:
        driver = [inst for inst, pin in pins if inst in components and pin in outputs[components[inst][0]]]
        if len(driver) != 1:
            continue
        loads = [inst for inst, pin in pins
                 if inst in components and pin not in outputs[components[inst][0]] and pin not in NO_PROPAGATION_PINS]
        for load in loads:
            drivers_of[load].add(driver[0])
            loads_of[driver[0]].add(load)

    for neighbours in (drivers_of, loads_of):
        pending = collections.deque(unit)
        while pending:
            name = pending.popleft()
            for other in neighbours[name]:
                if other not in unit and not SKIPPED_MASTERS.match(components[other][0]):
                    unit[other] = unit[name]
                    pending.append(other)
    return unit


# ============================================================================
# Drawing
# ============================================================================
def box_of(component, sizes, units, layout):
    master, x, y, orient = component
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    scale = 1.0 / (units * layout.dbu)
    return db.Box(round(x * scale), round(y * scale),
                  round(x * scale + width / layout.dbu), round(y * scale + height / layout.dbu))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--counts", help="cells of each unit, written as TSV")
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    sizes, outputs, blocks = read_lefs(arguments.lef)
    units, die, components, nets = read_def(arguments.def_file)
    unit = assign_units(components, nets, outputs)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("nsv")
    layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
    other_layer = layout.layer(100, 0)
    macro_layer = layout.layer(200, 0)
    die_layer = layout.layer(201, 0)
    text_layer = layout.layer(202, 0)
    scale = 1.0 / (units * layout.dbu)

    die_box = db.Box(round(die[0] * scale), round(die[1] * scale), round(die[2] * scale), round(die[3] * scale))
    top.shapes(die_layer).insert(die_box)

    # Cells
    counts = collections.Counter()
    for name, component in components.items():
        master = component[0]
        if SKIPPED_MASTERS.match(master) or master not in sizes:
            continue
        box = box_of(component, sizes, units, layout)
        if master in blocks:
            top.shapes(macro_layer).insert(box)
            plain = name.replace("\\", "")
            for pattern, label in MACRO_LABELS:
                found = re.match(pattern, plain)
                if found:
                    text = db.Text(label.format(*found.groups()), db.Trans(box.center()))
                    text.halign, text.valign = db.HAlign.HAlignCenter, db.VAlign.VAlignCenter
                    top.shapes(text_layer).insert(text)
            continue
        index = unit.get(name)
        top.shapes(layers[index] if index is not None else other_layer).insert(box)
        counts[UNITS[index][0] if index is not None else "other"] += 1

    # Legend east of the die
    step = die_box.height() // (len(UNITS) + 2)
    swatch = step // 2
    legend_x = die_box.right + step // 2
    for index, (label, _, _) in enumerate(list(UNITS) + [("other", None, None)]):
        y = die_box.top - (index + 1) * step
        layer = layers[index] if index < len(UNITS) else other_layer
        top.shapes(layer).insert(db.Box(legend_x, y, legend_x + swatch, y + swatch))
        text = db.Text(label, db.Trans(db.Point(legend_x + swatch + swatch // 3, y + swatch // 2)))
        text.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)

    # View
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", str(step * layout.dbu * 0.3))
    view.set_config("text-font", "0")
    view.set_config("text-color", "#000000")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)

    def style(layer_index, colour, fill=True, width=1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer_index).layer}/0@1"
        properties.fill_color = int(colour[1:], 16) if fill else 0xffffff
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0 if fill else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    view.clear_layers()
    style(die_layer, "#000000", fill=False)
    style(other_layer, OTHER_COLOUR)
    for index, (_, _, colour) in enumerate(UNITS):
        style(layers[index], colour)
    style(macro_layer, "#000000", fill=False, width=2)
    style(text_layer, "#000000")

    view.max_hier()
    frame = die_box.enlarged(step // 4, step // 4)
    frame = db.Box(frame.left, frame.bottom, legend_x + 5 * step, frame.top)
    view.zoom_box(frame.to_dtype(layout.dbu))
    height = round(arguments.width * frame.height() / frame.width())
    view.save_image(arguments.out, arguments.width, height)

    if arguments.counts:
        with open(arguments.counts, "w") as table:
            table.write("unit\tcells\n")
            for label, _, _ in list(UNITS) + [("other", None, None)]:
                table.write(f"{label}\t{counts[label]}\n")
    print(" ".join(f"{label}: {counts[label]}" for label, _, _ in list(UNITS) + [("other", None, None)]))


if __name__ == "__main__":
    main()
