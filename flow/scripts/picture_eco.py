#!/usr/bin/env python3
# ============================================================================
# picture_eco.py : routed ECO block with its added and removed cells marked
# ============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

SKIPPED_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
KEPT_COLOUR = "#c8c8c8"
ADDED_COLOUR = "#d62728"
REMOVED_COLOUR = "#1f4fd8"


# ============================================================================
# LEF and DEF
# ============================================================================
def read_lefs(paths):
    sizes, blocks = {}, set()
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes, blocks


def read_components(path):
    units, die = 1000, None
    components = {}
    inside = False
    statement = ""
    with open(path) as lines:
        for line in lines:
            stripped = line.strip()
            if not inside:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", stripped)][:4]
                elif stripped.startswith("COMPONENTS "):
                    inside = True
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
            if placed:
                components[words[1]] = (words[2], int(placed.group(2)), int(placed.group(3)), placed.group(4))
    if die is None:
        sys.exit(f"picture_eco: no DIEAREA in {path}")
    return units, die, components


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
    parser.add_argument("--start", required=True, help="routed DEF before the ECO")
    parser.add_argument("--final", required=True, help="routed DEF after the ECO")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    sizes, blocks = read_lefs(arguments.lef)
    _, _, start = read_components(arguments.start)
    units, die, final = read_components(arguments.final)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("nsv")
    kept_layer = layout.layer(1, 0)
    added_layer = layout.layer(2, 0)
    removed_layer = layout.layer(3, 0)
    macro_layer = layout.layer(200, 0)
    die_layer = layout.layer(201, 0)
    text_layer = layout.layer(202, 0)
    scale = 1.0 / (units * layout.dbu)

    die_box = db.Box(round(die[0] * scale), round(die[1] * scale), round(die[2] * scale), round(die[3] * scale))
    top.shapes(die_layer).insert(die_box)

    # Cells of the final block, then the places of the removed ones
    added = removed = 0
    for name, component in final.items():
        master = component[0]
        if SKIPPED_MASTERS.match(master) or master not in sizes:
            continue
        box = box_of(component, sizes, units, layout)
        if master in blocks:
            top.shapes(macro_layer).insert(box)
        elif name in start:
            top.shapes(kept_layer).insert(box)
        else:
            top.shapes(added_layer).insert(box)
            added += 1
    for name, component in start.items():
        if name in final or SKIPPED_MASTERS.match(component[0]) or component[0] not in sizes:
            continue
        top.shapes(removed_layer).insert(box_of(component, sizes, units, layout))
        removed += 1

    # Legend east of the die
    step = die_box.height() // 6
    swatch = step // 2
    legend_x = die_box.right + step // 2
    entries = [(f"added ({added})", added_layer), (f"removed ({removed})", removed_layer), ("kept", kept_layer)]
    for index, (label, layer) in enumerate(entries):
        y = die_box.top - (index + 1) * step
        top.shapes(layer).insert(db.Box(legend_x, y, legend_x + swatch, y + swatch))
        text = db.Text(label, db.Trans(db.Point(legend_x + swatch + swatch // 3, y + swatch // 2)))
        text.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)

    # View
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", str(step * layout.dbu * 0.25))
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

    # Added and removed cells are drawn with a wide frame so that single
    # cells show at 800 pixels
    view.clear_layers()
    style(die_layer, "#000000", fill=False)
    style(kept_layer, KEPT_COLOUR)
    style(removed_layer, REMOVED_COLOUR, width=3)
    style(added_layer, ADDED_COLOUR, width=3)
    style(macro_layer, "#000000", fill=False, width=2)
    style(text_layer, "#000000")

    view.max_hier()
    frame = die_box.enlarged(step // 4, step // 4)
    frame = db.Box(frame.left, frame.bottom, legend_x + 4 * step, frame.top)
    view.zoom_box(frame.to_dtype(layout.dbu))
    height = round(arguments.width * frame.height() / frame.width())
    view.save_image(arguments.out, arguments.width, height)
    print(f"picture_eco: {added} cells added, {removed} removed")


if __name__ == "__main__":
    main()
