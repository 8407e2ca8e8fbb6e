#!/usr/bin/env python3
# ============================================================================
# timing_classes.py : setup endpoints of the routed block by path class
# ============================================================================

import argparse
import collections
import csv
import re
import sys


class ParseError(Exception):
    pass


# ============================================================================
# Session tables
# ============================================================================
def read_table(path, columns):
    try:
        with open(path) as table:
            rows = list(csv.DictReader(table, delimiter="\t"))
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}")
    if rows and any(column not in rows[0] for column in columns):
        raise ParseError(f"{path} lacks one of the columns {', '.join(columns)}")
    for row in rows:
        if None in row or any(row[column] in (None, "") for column in columns):
            raise ParseError(f"{path}: unparsed row {row}")
    return rows


def read_summary(path):
    figures = {}
    for row in read_table(path, ["figure", "value"]):
        try:
            figures[row["figure"]] = float(row["value"])
        except ValueError:
            raise ParseError(f"{path}: unparsed figure {row['figure']} = {row['value']!r}")
    needed = ["period_ps", "threshold_ps", "endpoints", "worst_slack_ps", "total_negative_slack_ps"]
    missing = [name for name in needed if name not in figures]
    if missing:
        raise ParseError(f"{path} lacks {', '.join(missing)}")
    return figures


# ============================================================================
# Path report
# ============================================================================
# One path of report_checks -format full with input pins shown. A data line
# holds a delay (absent on some lines), a time, an optional edge and a
# description.
VALUE_LINE = re.compile(r"^\s*(-?\d+\.\d+)?\s+(-?\d+\.\d+)\s+(?:([\^v])\s+)?(\S.*?)\s*$")
PIN = re.compile(r"^(\S+) \(([\w.]+)\)$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
MESSAGE = re.compile(r"^\[(WARNING|INFO) [A-Z]+-\d+\]")
LAUNCH_LINES = {"clock network delay (propagated)", "clock network delay (ideal)", "clock source latency",
                "input external delay"}
REQUIRED_LINES = {"clock network delay (propagated)", "clock network delay (ideal)", "clock source latency",
                  "clock uncertainty", "clock reconvergence pessimism", "library setup time",
                  "clock gating setup time", "output external delay", "max_delay"}


def new_path():
    return {"start": None, "end": None, "group": None, "pins": [], "launch_ps": 0.0, "capture_ps": 0.0,
            "pessimism_ps": 0.0, "external_ps": 0.0, "max_delay": False, "slack_ps": None}


def read_paths(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}")
    paths = []
    current = None
    part = None
    continuation = False
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        stripped = line.strip()
        if not stripped or MESSAGE.match(stripped) or re.fullmatch(r"-+", stripped):
            continue
        if continuation and re.fullmatch(r"\(.*\)", stripped):
            continuation = False
            continue
        continuation = False
        if stripped.startswith("Startpoint: "):
            if current is not None:
                raise ParseError(f"{where}: a path starts before the last one ended")
            current = new_path()
            part = "head"
            current["start"] = stripped.split()[1]
            continuation = "(" not in stripped
            continue
        if current is None:
            raise ParseError(f"{where}: unparsed line outside a path: {stripped[:80]!r}")
        if stripped.startswith("Endpoint: "):
            current["end"] = stripped.split()[1]
            continuation = "(" not in stripped
            continue
        if stripped.startswith("Path Group: "):
            current["group"] = stripped.split(": ", 1)[1]
            continue
        if stripped.startswith("Path Type: "):
            if stripped != "Path Type: max":
                raise ParseError(f"{where}: not a setup path: {stripped!r}")
            continue
        if re.fullmatch(r"Delay\s+Time\s+Description", stripped):
            part = "arrival"
            continue

        found = VALUE_LINE.match(line)
        if not found or part not in ("arrival", "required", "slack"):
            raise ParseError(f"{where}: unparsed line: {stripped[:80]!r}")
        delay = float(found.group(1)) if found.group(1) else None
        time = float(found.group(2))
        description = found.group(4)
        pin = PIN.match(description) if found.group(3) else None

        if part == "arrival":
            if pin:
                current["pins"].append((pin.group(1), pin.group(2), delay or 0.0, time))
            elif description == "data arrival time":
                part = "required"
            elif CLOCK_EDGE.match(description):
                pass
            elif description in LAUNCH_LINES and not current["pins"]:
                if description.startswith("clock network delay"):
                    current["launch_ps"] = delay or 0.0
                elif description == "input external delay":
                    current["external_ps"] += delay or 0.0
            else:
                raise ParseError(f"{where}: unparsed line in the data path: {stripped[:80]!r}")
        elif part == "required":
            if pin or CLOCK_EDGE.match(description):
                pass
            elif description == "data required time":
                part = "slack"
            elif description in REQUIRED_LINES:
                if description.startswith("clock network delay"):
                    current["capture_ps"] = delay or 0.0
                elif description == "clock reconvergence pessimism":
                    current["pessimism_ps"] = delay or 0.0
                elif description == "output external delay":
                    current["external_ps"] += -(delay or 0.0)
                elif description == "max_delay":
                    current["max_delay"] = True
            else:
                raise ParseError(f"{where}: unparsed line in the required time: {stripped[:80]!r}")
        else:
            if description in ("data required time", "data arrival time"):
                pass
            elif re.fullmatch(r"slack \((MET|VIOLATED)\)", description):
                current["slack_ps"] = time
                finish_path(current, where)
                paths.append(current)
                current = None
                part = None
            else:
                raise ParseError(f"{where}: unparsed line in the slack: {stripped[:80]!r}")
    if current is not None:
        raise ParseError(f"{path}: the last path has no slack")
    return paths


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


# Depth, delays and flavours of the data path. A pin line on the instance
# of the line before it is an output, and its delay is the cell's; any
# other pin line is an input, whose delay is the wire's. The first line is
# the launching clock pin, or an input port whose delay is the driver's.
def finish_path(path, where):
    pins = path["pins"]
    if len(pins) < 2 or path["start"] is None or path["end"] is None:
        raise ParseError(f"{where}: a path without its start, end or data pins")
    cells = collections.OrderedDict()
    cell_ps = wire_ps = 0.0
    for index, (name, master, delay, _) in enumerate(pins):
        if index == 0:
            if master == "in":
                path["external_ps"] += delay
            continue
        if instance_of(name) is not None and instance_of(name) == instance_of(pins[index - 1][0]):
            cells[instance_of(name)] = master
            cell_ps += delay
        else:
            wire_ps += delay
    first, launch = pins[0], pins[1]
    path["start_pin"] = launch[0] if instance_of(launch[0]) == instance_of(first[0]) and instance_of(first[0]) else first[0]
    path["start_port"] = first[1] == "in"
    path["end_pin"] = pins[-1][0]
    path["end_port"] = pins[-1][1] == "out"
    path["cells"] = cells
    path["cell_ps"] = cell_ps
    path["wire_ps"] = wire_ps
    path["arrival_ps"] = pins[-1][3]


# ============================================================================
# Path classes
# ============================================================================
def register_name(name):
    name = re.sub(r"\$_.*$", "", name.replace("\\", ""))
    return re.sub(r"(\[\d+\])+$", "", name)


def unit_of(name, port):
    if port:
        return "port"
    register = register_name(name)
    return register.rsplit(".", 1)[0] if "." in register else "top"


PORT_INTERFACES = [
    ("gate", r"gate_t\w+"),
    ("source", r"source_t\w+"),
    ("solution", r"solution_t\w+"),
    ("load", r"load_t\w+"),
    ("scan", r"scan_(in|out|en)"),
    ("ring", r"ring_(in|out)_\w+"),
]

SRAM_GATE = re.compile(r"^(u_lane\d+\.u_bank\.u_(read|write)_clock_gate"
                       r"|u_sequencer\.u_schedule_(low|high)\.u_clock_gate"
                       r"|u_event\.u_node_table\.u_clock_gate"
                       r"|u_solution_out\.u_solution_store\.u_clock_gate)\.u_icg$")
BANK = re.compile(r"^u_lane\d+\.u_bank\.u_macro$")
TABLE_SRAM = re.compile(r"^(u_sequencer\.u_schedule_(low|high)|u_event\.u_node_table"
                        r"|u_solution_out\.u_solution_store)\.u_macro$")
WRITE_PINS = ("wdata_in", "waddr_in", "wen_in", "wmask_in", "wd_in", "we_in")
DIGIT_LOOP = {"pending_digit", "partial_sum", "partial_carry", "quotient", "quotient_minus"}
INDEX_FED = {"read_row", "read_column", "exchange_read_index", "vector_read_index", "stage_vector_index"}

# Lane registers that address the working vector. The lanes share its
# region select and its write forwarding, so these reach every lane.
VECTOR_PORT = {"vector_read_region", "vector_read_index", "exchange_read_index", "stage_vector_write",
               "stage_vector_region", "stage_vector_index", "stage_raw_write"}

# Forward of a lane's vector write data into the first multiply stage of
# any lane, its own included. The start pattern follows the RTL's name of
# the write data register.
FORWARD_CLASS = "lane forward to multiply 1"
FORWARD_START = r"u_lane\d+\.u_fma\.write_data"
FORWARD_END = r"u_lane\d+\.u_fma\.multiply1_\w+"

# FMA registers by the stage that they close
FMA_STAGES = [
    ("operands", r"multiplicand_\w+|multiplier|negate_product"),
    ("multiply 1", r"multiply1_\w+"),
    ("multiply 2", r"multiply2_\w+"),
    ("multiply 3", r"multiply3_\w+|addend"),
    ("align", r"align_\w+"),
    ("add 1", r"add1_\w+"),
    ("add 2", r"add2_\w+"),
    ("normalize", r"normalize1_\w+"),
    ("round", r"result"),
]


def port_interface(name):
    base = name.split("[")[0]
    for interface, pattern in PORT_INTERFACES:
        if re.fullmatch(pattern, base):
            return interface
    return None


def sram_pin(pin):
    return pin.rsplit("/", 1)[-1].split("[")[0]


def path_class(path):
    start = register_name(path["start"])
    end_instance = instance_of(path["end_pin"])
    end = register_name(end_instance) if end_instance else path["end_pin"]
    start_unit = unit_of(path["start"], path["start_port"])
    end_unit = unit_of(end, path["end_port"])
    lane_start = re.match(r"^u_lane(\d+)\.", start)
    lane_end = re.match(r"^u_lane(\d+)\.", end)

    if path["max_delay"] or start in ("rst_n", "ring_rst_n"):
        return "crossings and resets"
    if path["start_port"] or path["end_port"]:
        port = path["start"] if path["start_port"] else path["end_pin"]
        interface = port_interface(port)
        return f"port, {interface}" if interface else f"port {port}"
    if end_instance and SRAM_GATE.match(end):
        return "SRAM clock-gate enables"
    if end_instance and BANK.match(end):
        return "bank write" if sram_pin(path["end_pin"]) in WRITE_PINS else "bank read"
    if BANK.match(start):
        return "bank read"
    if end_instance and TABLE_SRAM.match(end):
        return "table SRAM write" if sram_pin(path["end_pin"]) in WRITE_PINS else "table SRAM read"
    if TABLE_SRAM.match(start):
        return "table SRAM read"
    if start.startswith("u_reciprocal.") and end.startswith("u_reciprocal.") \
            and end.split(".", 1)[1] in DIGIT_LOOP:
        return "reciprocal digit loop"
    if start == "u_reciprocal.result" or end == "u_reciprocal.divisor_held":
        return "pivot broadcast"
    if re.fullmatch(FORWARD_START, start) and re.fullmatch(FORWARD_END, end):
        return FORWARD_CLASS
    if lane_start and lane_end and lane_start.group(1) == lane_end.group(1):
        field = end.split(".", 1)[1]
        if start.endswith(".index_table") or (start.endswith(".entry_a") and field in INDEX_FED):
            return "index tables"
    elif start.endswith(".index_table"):
        return "index tables"
    if start.startswith("u_sequencer.issue_") or re.match(r"^u_lane\d+\.entry_", start):
        return "schedule-field broadcasts"
    if (start_unit == "u_vector") != (end_unit == "u_vector"):
        return "working vector ports"
    if lane_start and (start.split(".", 1)[1] in VECTOR_PORT
                       or (lane_end and lane_start.group(1) != lane_end.group(1))):
        return "working vector ports"
    if lane_start and lane_end and lane_start.group(1) == lane_end.group(1):
        lane = lane_start.group(1)
        if end.startswith(f"u_lane{lane}.u_fma."):
            register = end.rsplit(".", 1)[1]
            for stage, pattern in FMA_STAGES:
                if re.fullmatch(pattern, register):
                    return f"lane {lane} FMA {stage}"
        return f"lane {lane} stage 1 and write"
    return f"other, {start_unit} to {end_unit}"


# ============================================================================
# Tables
# ============================================================================
def flavour(master):
    if master.startswith("fake"):
        return "macro"
    for suffix in ("SL", "L", "R"):
        if master.endswith(f"_{suffix}"):
            return suffix
    return "other"


def rst_table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", "   " + rule,
             "   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(),
             "   " + rule]
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += ["   " + rule, ""]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True)
    parser.add_argument("--endpoints", required=True)
    parser.add_argument("--paths", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--threshold", type=float, default=0.0, help="slack below which an endpoint is listed (ps)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--classes", help="every listed endpoint with its class, as TSV")
    parser.add_argument("--source", default="")
    arguments = parser.parse_args()

    try:
        summary = read_summary(arguments.summary)
        listed = read_table(arguments.endpoints, ["endpoint", "slack_ps"])
        paths = read_paths(arguments.paths)
        cells = read_table(arguments.cells, ["instance", "master", "unit"])
    except ParseError as error:
        sys.exit(f"timing_classes: {error}")

    # The session's lists against its own totals
    problems = []
    if summary["threshold_ps"] < 0:
        problems.append(f"the session listed endpoints below {summary['threshold_ps']} ps, so not every failing one")
    if arguments.threshold > summary["threshold_ps"]:
        problems.append(f"threshold {arguments.threshold} ps above the session's {summary['threshold_ps']} ps")
    if len(listed) != summary["endpoints"] or len(paths) != summary["endpoints"]:
        problems.append(f"the session found {summary['endpoints']:.0f} endpoints below its threshold, "
                        f"the endpoint list holds {len(listed)} and the report {len(paths)} paths")
    if summary["worst_slack_ps"] < summary["threshold_ps"] and not paths:
        problems.append(f"worst slack {summary['worst_slack_ps']} ps but no path in {arguments.paths}")
    reported = collections.Counter(path["end_pin"] for path in paths)
    for row in listed:
        name = row["endpoint"].replace("\\", "")
        if not reported[name]:
            problems.append(f"endpoint {name} has no path in the report")
    if not cells:
        problems.append(f"{arguments.cells} holds no cell")

    # A class named by its registers must find them, or its paths would
    # pass unseen into another class after a change of the RTL.
    registers = {register_name(row["instance"]) for row in cells if re.match(r"(SDF|DFF)", row["master"])}
    for pattern in (FORWARD_START, FORWARD_END):
        if not any(re.fullmatch(pattern, name) for name in registers):
            problems.append(f"class {FORWARD_CLASS}: no placed register matches {pattern}")
    if problems:
        sys.exit("timing_classes: " + "; ".join(problems[:5]))

    # Worst path of each endpoint
    worst_of = {}
    for path in paths:
        known = worst_of.get(path["end_pin"])
        if known is None or path["slack_ps"] < known["slack_ps"]:
            worst_of[path["end_pin"]] = path
    ends = sorted(worst_of.values(), key=lambda path: path["slack_ps"])
    failing = [path for path in ends if path["slack_ps"] < 0]
    total = sum(path["slack_ps"] for path in failing)
    if abs(total - summary["total_negative_slack_ps"]) > 0.01 * len(failing) + 0.1:
        sys.exit(f"timing_classes: failing slacks sum to {total:.2f} ps, the timer's total is "
                 f"{summary['total_negative_slack_ps']:.2f} ps")
    if ends and abs(ends[0]["slack_ps"] - summary["worst_slack_ps"]) > 0.02:
        sys.exit(f"timing_classes: worst listed slack {ends[0]['slack_ps']:.2f} ps, "
                 f"the timer's {summary['worst_slack_ps']:.2f} ps")
    chosen = [path for path in ends if path["slack_ps"] < arguments.threshold]
    for path in chosen:
        path["class"] = path_class(path)

    lines = []
    if arguments.source:
        lines += [f"Setup paths at SS in functional mode of {arguments.source}, clk at "
                  f"{summary['period_ps']:g} ps, endpoints below {arguments.threshold:+g} ps.", ""]

    # By class
    by_class = collections.defaultdict(list)
    for path in chosen:
        by_class[path["class"]].append(path)
    order = sorted(by_class, key=lambda name: by_class[name][0]["slack_ps"])
    rows = []
    for name in order:
        members = by_class[name]
        below = [path for path in members if path["slack_ps"] < 0]
        rows.append([name, len(members), len(below), f"{members[0]['slack_ps']:+.1f}",
                     f"{sum(path['slack_ps'] for path in below):.1f}"])
    rows.append(["all", len(chosen), len(failing), f"{ends[0]['slack_ps']:+.1f}" if ends else "-", f"{total:.1f}"])
    lines += rst_table("Setup endpoints by path class",
                       ["Class", "Endpoints listed", "Failing", "Worst slack (ps)", "TNS (ps)"], rows)

    # Worst path of each class. The skew is the capture clock, with the
    # pessimism of the common clock path given back, less the launch clock.
    rows = []
    for name in order:
        path = by_class[name][0]
        rows.append([name, f"{path['slack_ps']:+.1f}", path["start"].replace("\\", ""),
                     path["end_pin"].replace("\\", "")])
    lines += rst_table("Worst path of each class", ["Class", "Slack (ps)", "Start", "End"], rows)
    rows = []
    for name in order:
        path = by_class[name][0]
        flavours = collections.Counter(flavour(master) for master in path["cells"].values())
        skew = path["capture_ps"] + path["pessimism_ps"] - path["launch_ps"]
        rows.append([name, len(path["cells"]), f"{path['cell_ps']:.1f}", f"{path['wire_ps']:.1f}",
                     f"{path['external_ps']:.1f}", f"{path['launch_ps']:.1f}", f"{skew:+.1f}",
                     flavours["R"], flavours["L"], flavours["SL"], flavours["macro"]])
    lines += rst_table("Depth, delays and flavours of the worst path of each class",
                       ["Class", "Cells", "Cell (ps)", "Wire (ps)", "Outside (ps)", "Launch clock (ps)",
                        "Skew (ps)", "R", "L", "SL", "Macro"], rows)

    # Cell flavours by unit
    per_unit = collections.defaultdict(collections.Counter)
    for row in cells:
        kind = flavour(row["master"])
        if kind == "macro":
            continue
        if kind == "other":
            sys.exit(f"timing_classes: cell {row['instance']} of {row['master']} has no threshold flavour")
        per_unit[row["unit"]][kind] += 1
    rows = []
    every = collections.Counter()
    for unit in sorted(per_unit, key=lambda unit: -sum(per_unit[unit].values())):
        counts = per_unit[unit]
        every.update(counts)
        count = sum(counts.values())
        rows.append([unit, count, counts["R"], counts["L"], counts["SL"], f"{100.0 * counts['SL'] / count:.1f}"])
    count = sum(every.values())
    rows.append(["all", count, every["R"], every["L"], every["SL"], f"{100.0 * every['SL'] / count:.1f}"])
    lines += rst_table("Placed cells by unit and threshold flavour",
                       ["Unit", "Cells", "R", "L", "SL", "SL share (%)"], rows)

    lines += [f"Worst slack {summary['worst_slack_ps']:+.1f} ps, {len(failing)} failing endpoints, "
              f"TNS {summary['total_negative_slack_ps']:.1f} ps.", ""]

    if arguments.classes:
        with open(arguments.classes, "w") as table:
            table.write("\t".join(["endpoint", "slack_ps", "class", "start", "cells", "cell_ps", "wire_ps",
                                   "R", "L", "SL"]) + "\n")
            for path in chosen:
                flavours = collections.Counter(flavour(master) for master in path["cells"].values())
                table.write("\t".join([path["end_pin"], f"{path['slack_ps']:.2f}", path["class"], path["start"],
                                       str(len(path["cells"])), f"{path['cell_ps']:.2f}", f"{path['wire_ps']:.2f}",
                                       str(flavours["R"]), str(flavours["L"]), str(flavours["SL"])]) + "\n")

    with open(arguments.out, "w") as record:
        record.write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
