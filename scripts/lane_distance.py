#!/usr/bin/env python3
# ============================================================================
# lane_distance.py : lane registers to bank read pins and vector
# ============================================================================

import argparse
import glob
import math
import os
import re
import sys

BANK_MASTER = "fakeregfile_64x64"
READ_PINS = re.compile(r"^(rdata_out\[\d+\]|raddr_in\[\d+\]|ren_in|rclk)$")
FLOP_MASTER = re.compile(r"^(DFF|SDF)")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")


class Failure(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================
def read_lef(paths):
    """Sizes of every macro, and pin rectangles of the bank."""
    sizes, pins = {}, {}
    for path in paths:
        macro, pin, in_port = None, None, False
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "PORT":
                    in_port = True
                elif words[0] == "RECT" and in_port and macro == BANK_MASTER and pin:
                    pins.setdefault(pin, []).append(tuple(float(value) for value in words[1:5]))
                elif words[0] == "END" and len(words) == 1:
                    in_port = False
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin, in_port = None, False
                    elif words[1] == macro:
                        macro = None
    return sizes, pins


def read_components(path):
    """Master, lower left corner (um) and orientation of every placed component."""
    units, components, inside, pending = None, {}, False, ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("COMPONENTS "):
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                inside = False
                break
            pending = f"{pending} {text}".strip()
            if not pending.endswith(";"):
                continue
            words = pending.split()
            if len(words) < 3 or words[0] != "-":
                raise Failure(f"unparsed component statement: {pending[:100]}")
            match = PLACEMENT.search(pending)
            components[words[1]] = (words[2], match.groups() if match else None)
            pending = ""
    if units is None or not components or inside:
        raise Failure(f"{path} has no UNITS line or no complete COMPONENTS section")
    placed = {}
    for name, (master, location) in components.items():
        if location:
            x, y, orientation = location
            placed[name] = (master, int(x) / units, int(y) / units, orientation)
        else:
            placed[name] = (master, None, None, None)
    return placed


# ============================================================================
# Geometry
# ============================================================================
def to_die(x, y, point, size, orientation):
    """Macro point in the die after the DEF orientation, the corner at x y."""
    px, py = point
    width, height = size
    moved = {
        "N": (px, py),
        "S": (width - px, height - py),
        "FN": (width - px, py),
        "FS": (px, height - py),
        "W": (height - py, px),
        "E": (py, width - px),
        "FW": (height - py, width - px),
        "FE": (py, px),
    }
    if orientation not in moved:
        raise Failure(f"unknown orientation {orientation}")
    return x + moved[orientation][0], y + moved[orientation][1]


def centre(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def register_centre(components, sizes, prefix):
    points = []
    for name, (master, x, y, orientation) in components.items():
        if not name.startswith(prefix) or not FLOP_MASTER.match(master) or x is None:
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        points.append((x + width / 2, y + height / 2))
    return (centre(points), len(points)) if points else (None, 0)


def read_pin_centre(components, pins, size, lane):
    name = f"u_lane{lane}.u_bank.u_macro"
    entry = components.get(name) or components.get(name.replace(".", "/"))
    if entry is None or entry[0] != BANK_MASTER:
        raise Failure(f"lane {lane} has no bank {name} of {BANK_MASTER}")
    _, x, y, orientation = entry
    if x is None:
        raise Failure(f"bank {name} is not placed")
    points = []
    for pin, rects in pins.items():
        if READ_PINS.match(pin):
            for x1, y1, x2, y2 in rects:
                points.append(to_die(x, y, ((x1 + x2) / 2, (y1 + y2) / 2), size, orientation))
    if not points:
        raise Failure(f"{BANK_MASTER} has no read pins in its LEF view")
    return centre(points), orientation


# ============================================================================
# Main
# ============================================================================
def measure(arguments):
    lef_folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    bank_lef = os.path.join(lef_folder, f"{BANK_MASTER}.lef")
    if not os.path.isfile(bank_lef):
        raise Failure(f"{bank_lef} is missing")
    if not os.path.isfile(arguments.def_path):
        raise Failure(f"{arguments.def_path} is missing")
    cell_lefs = sorted(glob.glob(os.path.join(lef_folder, "asap7sc7p5t_*.lef")))
    sizes, pins = read_lef(cell_lefs + [bank_lef])
    if BANK_MASTER not in sizes:
        raise Failure(f"{bank_lef} has no size for {BANK_MASTER}")
    components = read_components(arguments.def_path)

    vector, vector_count = register_centre(components, sizes, "u_vector.")
    if vector is None:
        raise Failure("no registers of u_vector in the DEF")
    print(f"vector registers {vector_count}, centre {vector[0]:.1f} {vector[1]:.1f} um")
    print(f"{'lane':<5} {'registers':>9} {'register x':>10} {'y':>7} {'bank':>5} {'read pin x':>10} {'y':>7} "
          f"{'to bank':>8} {'to vector':>9}")
    over = []
    for lane in range(arguments.lanes):
        registers, count = register_centre(components, sizes, f"u_lane{lane}.")
        if registers is None:
            raise Failure(f"no registers of lane {lane} (u_lane{lane}) in the DEF")
        pin_centre, orientation = read_pin_centre(components, pins, sizes[BANK_MASTER], lane)
        to_bank = math.dist(registers, pin_centre)
        to_vector = math.dist(registers, vector)
        print(f"{lane:<5} {count:>9} {registers[0]:10.1f} {registers[1]:7.1f} {orientation:>5} "
              f"{pin_centre[0]:10.1f} {pin_centre[1]:7.1f} {to_bank:8.1f} {to_vector:9.1f}")
        if arguments.limit is not None and to_bank > arguments.limit:
            over.append(f"lane {lane} is {to_bank:.1f} um from its bank, over {arguments.limit:g} um")
    return over


def main():
    parser = argparse.ArgumentParser(description="Distance of each lane's registers to its bank's read pins.")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--limit", type=float, help="largest distance in um that passes")
    parser.add_argument("--lanes", type=int, default=3)
    arguments = parser.parse_args()
    try:
        over = measure(arguments)
    except (Failure, OSError, ValueError, IndexError) as error:
        print(f"lane_distance: FAIL, {error}")
        return 1
    for message in over:
        print(f"MISS {message}")
    if over:
        print(f"lane_distance: FAIL, {len(over)} of {arguments.lanes} lanes over the limit")
        return 1
    print("lane_distance: PASS" if arguments.limit is not None else "lane_distance: measured, no limit given")
    return 0


if __name__ == "__main__":
    sys.exit(main())
