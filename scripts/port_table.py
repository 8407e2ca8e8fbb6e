#!/usr/bin/env python3
# ==== port_table.py: Liberty port constraints against the SDC budgets ========
#
# The view holds neither the clock uncertainty nor the OCV derate, so the
# margin is taken before derating:
#
#   input margin  = period - uncertainty - external delay - insertion - setup
#   output margin = period - uncertainty - external delay + insertion
#                   - clock-to-output
#
# The port delays count from the mean clock arrival at the registers, taken
# from a sign-off report where one is given and otherwise from the midpoint
# of the view's shortest and longest clock tree path.

import argparse
import json
import os
import re
import sys
from bisect import bisect_right

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_handoff import ParseError, parse  # noqa: E402

# Interfaces by port name, in the order of the table
INTERFACES = [
    ("gate", r"gate_t\w+"),
    ("source", r"source_t\w+"),
    ("solution", r"solution_t\w+"),
    ("load", r"load_t\w+"),
    ("ring", r"ring_(in|out)_\w+"),
    ("scan", r"scan_(in|out|en)"),
    ("reset", r"(ring_)?rst_n"),
]

PORTS = re.compile(r"\[get_ports\s+(?:\{([^}]+)\}|([^\]\s]+))\]")
DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s+-clock\s+\[get_clocks\s+\{?(\w+)\}?\](?:\s+-(max|min)\b)?")
CLOCK = re.compile(r"^create_clock\s+-name\s+(\w+)\s+-period\s+([\d.]+)")
UNCERTAINTY = re.compile(r"^set_clock_uncertainty\s+-setup\s+([\d.]+)\s+\{?(\w+)\}?")
LOAD = re.compile(r"^set_load\s+(?:-pin_load\s+)?([\d.]+)\s")


def ports_in(text):
    return [(braced or plain).strip() for braced, plain in PORTS.findall(text)]


def read_sdc(path):
    clocks, uncertainty, delays, loads, held = {}, {}, {}, {}, set()
    bounded = set()
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if match := CLOCK.match(line):
            clocks[match.group(1)] = float(match.group(2))
        elif match := UNCERTAINTY.match(line):
            uncertainty[match.group(2)] = float(match.group(1))
        elif match := DELAY.match(line):
            direction, value, clock, bound = match.groups()
            ports = ports_in(line)
            if len(ports) != 1:
                raise ParseError(f"{path}: cannot read {line[:80]!r}")
            entry = delays.setdefault(ports[0], {"direction": direction, "clock": clock})
            if entry["clock"] != clock:
                raise ParseError(f"{path}: port {ports[0]} has delays on two clocks")
            for side in [bound] if bound else ["max", "min"]:
                entry[side] = float(value)
        elif line.startswith(("set_input_delay", "set_output_delay")):
            raise ParseError(f"{path}: cannot read {line[:80]!r}")
        elif match := LOAD.match(line):
            for port in ports_in(line):
                loads[port] = float(match.group(1))
        elif line.startswith("set_case_analysis"):
            held.update(ports_in(line))
        elif line.startswith("set_max_delay") and "-from" in line:
            origin = line.split("-from", 1)[1].split("-to", 1)[0]
            bounded.update(ports_in(origin))
    if not clocks or not delays:
        raise ParseError(f"{path}: no clocks or no port delays")
    return clocks, uncertainty, delays, loads, held, bounded


# One table of the view at a point, by its template's variables
def lookup(table, templates, point):
    values = table.complex.get("values")
    if not values:
        raise ParseError(f"table {table.kind} without values")
    rows = [[float(item) for item in row.split(",") if item.strip()] for row in values[0]]
    name = table.args[0] if table.args else "scalar"
    if name == "scalar" or (len(rows) == 1 and len(rows[0]) == 1):
        return rows[0][0]
    template = templates.get(name)
    if template is None:
        raise ParseError(f"table {table.kind} uses an unknown template {name}")
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            continue
        index = table.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
        if not index:
            raise ParseError(f"template {name} has no index_{number}")
        key = "load" if "capacitance" in variable else "transition"
        axes.append(([float(item) for item in index[0][0].split(",")], point[key]))
    if len(axes) == 1:
        rows = [[value] for value in rows[0]] if len(rows) == 1 else rows
        column = [row[0] for row in rows]
        return interpolate(axes[0][0], column, axes[0][1])
    first, second = axes
    line = [interpolate(second[0], row, second[1]) for row in rows]
    return interpolate(first[0], line, first[1])


def interpolate(index, values, x):
    if len(index) != len(values):
        raise ParseError("a table's values do not match its index")
    if len(index) == 1:
        return values[0]
    position = min(max(bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[position], index[position + 1]
    y0, y1 = values[position], values[position + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def pins_of(cell):
    for group in cell.groups:
        if group.kind == "pin":
            yield group
        elif group.kind == "bus":
            yield from group.find("pin")


# Worst late value of one arc kind on a pin, at the point given
def worst(pin, kinds, templates, point):
    found = None
    for timing in pin.find("timing"):
        if timing.attributes.get("timing_type") not in kinds or "sdf_cond" in timing.attributes:
            continue
        for table in timing.groups:
            if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                value = lookup(table, templates, point)
                found = value if found is None else max(found, value)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--cell", default="nsv")
    parser.add_argument("--untimed", nargs="*", default=[],
                        help="inputs that need no setup arc, with the reason in the caller")
    parser.add_argument("--signoff", help="sign-off report.json that gives the mean clock arrival")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--transition", type=float, default=20.0,
                        help="transition at every pin, clock and data, in the view's time unit")
    arguments = parser.parse_args()

    try:
        with open(arguments.liberty) as handle:
            library = parse(handle.read())
        clocks, uncertainty, delays, loads, held, bounded = read_sdc(arguments.sdc)
    except (OSError, ParseError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    unit = library.attributes.get("time_unit", "").strip('"')
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = [cell for cell in library.find("cell") if cell.args and cell.args[0] == arguments.cell]
    if len(cells) != 1:
        print(f"FAIL {len(cells)} cells named {arguments.cell} in {arguments.liberty}")
        return 1
    pins = {pin.args[0]: pin for pin in pins_of(cells[0])}

    untimed_ports = set(arguments.untimed)
    failures = []
    rows = []
    try:
        figures = {}
        if arguments.signoff:
            with open(arguments.signoff) as handle:
                figures = json.load(handle).get("figures", {})
        insertion = {}
        source = {}
        for clock in clocks:
            if clock not in pins:
                raise ParseError(f"clock {clock} is no pin of the view")
            if arguments.signoff:
                key = f"clock_arrival_{clock}_{arguments.mode}_{arguments.corner}_ns"
                if key not in figures:
                    raise ParseError(f"{arguments.signoff} gives no figure {key}")
                insertion[clock] = float(figures[key]) * 1000.0
                source[clock] = "sign-off mean"
                continue
            point = {"transition": arguments.transition, "load": 0.0}
            shortest = worst(pins[clock], {"min_clock_tree_path"}, templates, point)
            longest = worst(pins[clock], {"max_clock_tree_path"}, templates, point)
            if shortest is None or longest is None:
                raise ParseError(f"clock {clock} has no clock tree path in the view")
            insertion[clock] = (shortest + longest) / 2
            source[clock] = "view midpoint"

        for interface, pattern in INTERFACES:
            members = sorted(port for port in set(delays) | set(pins)
                             if re.fullmatch(pattern + r"(\[\d+\])?", port) and port not in clocks)
            if not members:
                failures.append(f"interface {interface} has no port")
                continue
            for direction in ("input", "output"):
                group = [port for port in members if pins.get(port) is not None
                         and pins[port].attributes.get("direction") == direction]
                if not group:
                    continue
                timed = [port for port in group if port in delays and port not in held
                         and port not in bounded and port not in untimed_ports]
                untimed = [port for port in group if port not in timed]
                if not timed:
                    rows.append((interface, direction, len(group), "-", "-", "-", "untimed", "-", "-", "-"))
                    continue
                by_clock = {}
                for port in timed:
                    by_clock.setdefault(delays[port]["clock"], []).append(port)
                for clock, ports in sorted(by_clock.items()):
                    period = clocks[clock]
                    setup_uncertainty = uncertainty.get(clock, 0.0)
                    external = max(delays[port].get("max", 0.0) for port in ports)
                    values = []
                    for port in ports:
                        point = {"transition": arguments.transition, "load": loads.get(port, 0.0)}
                        kinds = {"setup_rising"} if direction == "input" else {"rising_edge"}
                        value = worst(pins[port], kinds, templates, point)
                        if value is None:
                            failures.append(f"{port} has a delay in the SDC but no arc in the view")
                            continue
                        values.append(value)
                    if not values:
                        continue
                    value = max(values)
                    if direction == "input":
                        margin = period - setup_uncertainty - external - insertion[clock] - value
                    else:
                        margin = period - setup_uncertainty - external + insertion[clock] - value
                    if margin < 0:
                        failures.append(f"{interface} {direction}s on {clock}: margin {margin:.1f}")
                    rows.append((interface, direction, len(ports), clock, f"{period:.1f}",
                                 f"{external:.1f}", "setup" if direction == "input" else "clock-to-output",
                                 f"{value:.1f}", f"{insertion[clock]:.1f}", f"{margin:.1f}"))
                if untimed:
                    rows.append((interface, direction, len(untimed), "-", "-", "-", "untimed", "-", "-", "-"))
    except (ParseError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    header = ("Interface", "Direction", "Ports", "Clock", "Period", "External", "View arc", "Value",
              "Insertion", "Margin")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    print(f"view {arguments.liberty}, constraints {arguments.sdc}, times in {unit or 'the view unit'}, "
          f"transition {arguments.transition:g}")
    print("insertion: " + ", ".join(f"{clock} {insertion[clock]:.1f} ({source[clock]})" for clock in clocks))
    for row in [header] + rows:
        print("  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
    for failure in failures:
        print(f"FAIL {failure}")
    print("PORT TABLE " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
