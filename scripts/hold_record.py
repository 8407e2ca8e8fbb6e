#!/usr/bin/env python3
# ============================================================================
# hold_record.py : hold buffers by endpoint class and clock branch
# ============================================================================

import argparse
import collections
import csv
import statistics
import sys

CLASSES = ["scan hop", "SRAM input", "port", "other functional"]


def read_table(path, columns):
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        sys.exit(f"hold_record: {path} holds no rows")
    missing = [column for column in columns if column not in rows[0]]
    if missing:
        sys.exit(f"hold_record: {path} lacks the columns {', '.join(missing)}")
    return rows


def number(text):
    return float(text) if text not in ("", "-") else None


# Paths from or to a port form one class, scan_in to a chain's first flop
# included.
def path_class(row):
    master = row["endpoint_master"]
    pin = row["endpoint"].rsplit("/", 1)[-1]
    if master == "port" or row["start_master"] == "port":
        return "port"
    if master.startswith("fake"):
        return "SRAM input"
    if pin == "SI":
        return "scan hop"
    return "other functional"


# A buffer off every worst path is classed by the pins that it drives
def class_of_loads(loads):
    pins = {load.rsplit("/", 1)[-1] for load in loads.split()}
    if pins == {"SI"}:
        return "scan hop"
    if any(pin != pin.upper() for pin in pins):
        return "SRAM input"
    if any("/" not in load for load in loads.split()):
        return "port"
    return "other functional"


HOP_RELATIONS = ["same leaf buffer", "same clock gate", "across clock gates"]


def hop_relation(row):
    if row["launch_leaf"] == row["capture_leaf"]:
        return "same leaf buffer"
    if row["launch_gate"] == row["capture_gate"]:
        return "same clock gate"
    return "across clock gates"


def median(values):
    values = [value for value in values if value is not None]
    return f"{statistics.median(values):.1f}" if values else "-"


def hold_window(row):
    launch = number(row["launch_ps"])
    return None if launch is None else number(row["required_ps"]) - launch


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
    parser.add_argument("--endpoints", required=True)
    parser.add_argument("--buffers", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", default="")
    arguments = parser.parse_args()

    endpoints = read_table(arguments.endpoints, ["endpoint", "endpoint_master", "start", "start_master",
                                                 "hold_buffers", "slack_ps", "required_ps", "launch_ps",
                                                 "capture_ps", "launch_gate", "launch_leaf", "capture_gate",
                                                 "capture_leaf", "buffer_names"])
    buffers = read_table(arguments.buffers, ["buffer", "master", "loads"])

    # Class of every hold buffer
    classes_of_buffer = collections.defaultdict(set)
    for row in endpoints:
        row["class"] = path_class(row)
        for name in filter(None, row["buffer_names"].split(",")):
            classes_of_buffer[name].add(row["class"])
    buffer_class = {}
    off_paths = 0
    shared = 0
    for row in buffers:
        found = classes_of_buffer.get(row["buffer"])
        if not found:
            buffer_class[row["buffer"]] = class_of_loads(row["loads"])
            off_paths += 1
        elif len(found) > 1:
            buffer_class[row["buffer"]] = min(found, key=CLASSES.index)
            shared += 1
        else:
            buffer_class[row["buffer"]] = next(iter(found))
    unknown = set(classes_of_buffer) - set(buffer_class)
    if unknown:
        sys.exit(f"hold_record: {len(unknown)} buffers on hold paths are missing from {arguments.buffers}")

    lines = []

    if arguments.source:
        lines += [f"Hold paths at FF of {arguments.source}.", ""]

    # By path class
    per_class = collections.Counter(buffer_class.values())
    ends = collections.Counter(row["class"] for row in endpoints)
    fixed = collections.Counter(row["class"] for row in endpoints if int(row["hold_buffers"]) > 0)
    rows = []
    for name in CLASSES:
        chosen = [row for row in endpoints if row["class"] == name]
        if not chosen and not per_class[name]:
            continue
        worst = min(chosen, key=lambda row: number(row["slack_ps"])) if chosen else None
        rows.append([name, per_class[name], f"{100.0 * per_class[name] / max(len(buffers), 1):.1f}", fixed[name],
                     ends[name], f"{float(worst['slack_ps']):+.1f}" if worst else "-",
                     worst["endpoint"] if worst else "-"])
    rows.append(["all", len(buffers), "100.0", sum(fixed.values()), len(endpoints), "", ""])
    lines += rst_table("Hold buffers and worst hold slack by path class",
                       ["Path class", "Buffers", "Share (%)", "Endpoints buffered", "Endpoints",
                        "Worst slack (ps)", "Worst endpoint"], rows)
    lines += [f"Buffers on the worst hold paths of more than one class: {shared}, counted once in the first "
              f"class above. Buffers on no worst hold path, classed by their loads: {off_paths}.", ""]

    # Scan hops by clock branch
    hops = [row for row in endpoints if row["class"] == "scan hop"]
    rows = []
    for relation in HOP_RELATIONS:
        chosen = [row for row in hops if hop_relation(row) == relation]
        rows.append([relation, len(chosen), sum(int(row["hold_buffers"]) > 0 for row in chosen),
                     sum(int(row["hold_buffers"]) for row in chosen), median(hold_window(row) for row in chosen)])
    lines += rst_table("Scan hops by clock branch",
                       ["Launch and capture", "Hops", "Hops buffered", "Buffers on path", "Hold window (ps)"], rows)

    # Every hold buffer once, the scan hop buffers by the clock branch of
    # the hop whose worst path passes them
    relations_of_buffer = collections.defaultdict(set)
    for row in hops:
        for name in filter(None, row["buffer_names"].split(",")):
            relations_of_buffer[name].add(HOP_RELATIONS.index(hop_relation(row)))
    per_branch = collections.Counter()
    for name, kind in buffer_class.items():
        if kind == "scan hop":
            found = relations_of_buffer.get(name)
            per_branch[HOP_RELATIONS[min(found)] if found else "off the worst paths"] += 1
    rows = [[f"scan hop, {relation}", per_branch[relation]]
            for relation in HOP_RELATIONS + ["off the worst paths"] if relation in HOP_RELATIONS or per_branch[relation]]
    rows += [[name, per_class[name]] for name in CLASSES if name != "scan hop"]
    rows.append(["all", len(buffers)])
    lines += rst_table("Hold buffers by class and clock branch", ["Class", "Buffers"], rows)

    # SRAM pins by macro
    rows = []
    by_macro = collections.defaultdict(list)
    for row in endpoints:
        if row["class"] == "SRAM input":
            by_macro[row["endpoint"].rsplit("/", 1)[0]].append(row)
    for macro in sorted(by_macro):
        chosen = by_macro[macro]
        rows.append([macro, len(chosen), sum(int(row["hold_buffers"]) > 0 for row in chosen),
                     sum(int(row["hold_buffers"]) for row in chosen),
                     median(number(row["capture_ps"]) for row in chosen),
                     median(number(row["launch_ps"]) for row in chosen)])
    lines += rst_table("SRAM input pins",
                       ["Macro", "Pins", "Pins buffered", "Buffers on path", "Capture clock (ps)",
                        "Launch clock (ps)"], rows)

    # Port registers by port
    rows = []
    by_port = collections.defaultdict(list)
    for row in endpoints:
        if row["class"] == "port" and row["start_master"] == "port" and row["endpoint_master"] != "port":
            by_port[row["start"].split("[")[0]].append(row)
    for port in sorted(by_port):
        chosen = by_port[port]
        rows.append([port, len(chosen), sum(int(row["hold_buffers"]) > 0 for row in chosen),
                     sum(int(row["hold_buffers"]) for row in chosen),
                     median(number(row["capture_ps"]) for row in chosen)])
    lines += rst_table("Port registers by input port",
                       ["Port", "Registers", "Registers buffered", "Buffers on path", "Capture clock (ps)"], rows)

    # Worst endpoints of each class, SRAM pins split by pin group
    def worst_group(row):
        if row["class"] != "SRAM pin":
            return row["class"]
        pin = row["endpoint"].rsplit("/", 1)[-1].split("[")[0]
        return "bank write data" if pin == "wdata_in" and ".u_bank." in row["endpoint"] else f"SRAM {pin}"
    groups_of_buffer = collections.defaultdict(set)
    for row in endpoints:
        for name in filter(None, row["buffer_names"].split(",")):
            groups_of_buffer[name].add(worst_group(row))
    per_group = collections.Counter()
    for name, kind in buffer_class.items():
        if kind == "SRAM pin":
            found = sorted(group for group in groups_of_buffer.get(name, ()) if "SRAM" in group or "bank" in group)
            per_group[found[0] if found else "off the worst paths"] += 1
    rows = [[group, count] for group, count in per_group.most_common()]
    lines += rst_table("Hold buffers on the worst paths into SRAM pins, by pin group", ["Pin group", "Buffers"], rows)

    rows = []
    grouped = collections.defaultdict(list)
    for row in endpoints:
        grouped[worst_group(row)].append(row)
    for group in sorted(grouped, key=lambda group: min(number(row["slack_ps"]) for row in grouped[group])):
        for row in sorted(grouped[group], key=lambda row: number(row["slack_ps"]))[:3]:
            rows.append([group, row["endpoint"], row["start"], row["hold_buffers"], f"{float(row['slack_ps']):+.1f}"])
    lines += rst_table("Worst hold endpoints of each class",
                       ["Class", "Endpoint", "Start", "Buffers on path", "Slack (ps)"], rows)

    worst = min(endpoints, key=lambda row: number(row["slack_ps"]))
    lines += [f"Worst hold slack: {float(worst['slack_ps']):+.1f} ps at {worst['endpoint']}.", ""]

    with open(arguments.out, "w") as record:
        record.write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
