#!/usr/bin/env python3
# ============================================================================
# clone_record.py : clone record written from placed timing
# ============================================================================

import argparse
import collections
import csv
import re
import sys
import textwrap

MAX_FANOUT = 24

# Reason for each register that the RTL keeps as copies
REASONS = {
    "u_fma.multiplicand_rows": "A Booth multiplicand bit feeds 26 selectors, so each copy serves rows 0 to 6 "
                               "or 7 to 12",
    "read_select_a": "Operand A select, one copy for each half word",
    "read_select_b": "Operand B select, one copy for each half word",
    "read_line": "Own-factor line select, one copy for each half word",
    "read_partial": "Partial-sum read select, one copy for each half word",
    "read_source": "Partial-sum source select, one copy for each half word",
    "line_forward": "Factor forward select, one copy for each half word",
    "addend_select": "Stage-5 addend select, one copy for each half word",
    "u_fma.forward_rows": "Vector forward select of multiplicand A, one copy for rows 0 to 6 and one for 7 to 12",
    "u_fma.forward_exponent": "Vector forward select of multiplicand A, a third copy for its exponent and sign",
    "u_fma.forward_multiplier": "Vector forward select of multiplier B, one copy for each half word",
}

# Module of a kept register and its path below each lane
MODULE_PATHS = {"nsv_lane": "", "nsv_fma": "u_fma."}


def register_name(instance):
    name = re.sub(r"\$_.*$", "", instance.replace("\\", ""))
    return re.sub(r"\[\d+\]$", "", name)


def kept_registers(rtl_files):
    kept = []
    for path in rtl_files:
        module = None
        with open(path) as source:
            for line in source:
                found = re.match(r"\s*module\s+(\w+)", line)
                if found:
                    module = found.group(1)
                found = re.match(r"\s*\(\*\s*keep\s*\*\)\s*logic\s*(\[[^\]]*\])?\s*(\w+)\s*;", line)
                if found:
                    if module not in MODULE_PATHS:
                        sys.exit(f"clone_record: kept register {found.group(2)} in module {module}, "
                                 "whose place below a lane is not known")
                    kept.append(MODULE_PATHS[module] + found.group(2))
    return kept


# Copies of one register share a name but for the half that each serves
def clone_family(name):
    return re.sub(r"_(low|high)(_rows)?$", lambda found: found.group(2) or "", name)


def synthesized_flops(netlist):
    flops = set()
    pattern = re.compile(r"^\s*(DFF|SDF|ASYNC_DFF)\w*\s+\\?(\S+)\s*\(")
    with open(netlist) as source:
        for line in source:
            found = pattern.match(line)
            if found:
                flops.add(found.group(2))
    return flops


def read_table(path):
    with open(path) as table:
        return list(csv.DictReader(table, delimiter="\t"))


def rst_table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    lines.append("   " + rule)
    lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append("   " + rule)
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    return lines


def heading(text, number=None):
    title = f"{number}. {text}" if number else text
    return [title, "=" * len(title), ""]


def paragraph(text):
    return textwrap.wrap(text, width=76, break_on_hyphens=False) + [""]


def slack_text(value):
    return value if value == "-" else f"{float(value):+.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True)
    parser.add_argument("--flops", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--source", required=True, help="the layout that the figures come from")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    timing = read_table(arguments.timing)
    final = read_table(arguments.flops)
    if not timing or not final:
        sys.exit("clone_record: the timing session wrote no rows")
    final_names = {row["instance"] for row in final}
    by_register = collections.defaultdict(list)
    for name in final_names:
        by_register[register_name(name)].append(name)
    lanes = sorted({int(found.group(1)) for name in final_names
                    for found in [re.match(r"u_lane(\d+)\.", name)] if found})

    # Clones written in the RTL
    kept = kept_registers(arguments.rtl)
    families = collections.OrderedDict()
    for name in kept:
        families.setdefault(clone_family(name), []).append(name)
    rtl_rows = []
    for family, names in families.items():
        if family not in REASONS:
            sys.exit(f"clone_record: the copies {', '.join(names)} have no recorded reason")
        counts = []
        for name in names:
            found = [len(by_register.get(f"u_lane{lane}.{name}", [])) for lane in lanes]
            if 0 in found or len(set(found)) != 1:
                sys.exit(f"clone_record: register {name} has {found} flops in lanes {lanes}")
            counts.append(found[0])
        rtl_rows.append([", ".join(f"``{name}``" for name in names), len(names),
                         " + ".join(str(count) for count in counts), REASONS[family]])

    # Broadcast registers
    rows_by_register = collections.OrderedDict()
    for row in timing:
        rows_by_register.setdefault(row["register"], []).append(row)
    broadcast_rows = []
    worst_slack = None
    worst_fanout = 0
    for register, rows in rows_by_register.items():
        first = rows[0]
        worst_fanout = max(worst_fanout, int(first["fanout"]))
        by_lane = {row["lane"]: row for row in rows}
        cells = []
        for lane in lanes:
            row = by_lane.get(str(lane))
            if row is None:
                cells.append("-")
                continue
            cells.append(f"{row['loads']} / {float(row['distance_um']):.0f} / {slack_text(row['slack_ps'])}")
            if row["slack_ps"] != "-":
                value = float(row["slack_ps"])
                worst_slack = value if worst_slack is None else min(worst_slack, value)
        other = by_lane.get("other")
        cells.append(f"{other['loads']} / {float(other['distance_um']):.0f}" if other else "-")
        broadcast_rows.append([f"``{register}``", first["bits"], first["fanout"], first["depth"],
                               f"{float(first['routed_um']):.0f}"] + cells)
    if worst_slack is None:
        sys.exit("clone_record: no setup slack to any lane")
    needed = [row[0] for row in broadcast_rows if int(row[2]) > MAX_FANOUT] + \
             [f"``{row['register']}`` to lane {row['lane']}" for row in timing
              if row["slack_ps"] != "-" and float(row["slack_ps"]) < 0]

    # Register copies of the layout tools
    synthesized = synthesized_flops(arguments.synth)
    spares = {name for name in final_names if name.startswith("spare_")}
    added = sorted(final_names - synthesized - spares)
    removed = sorted(synthesized - final_names)
    suffixed = sorted(name for name in final_names if re.search(r"(clone|_dup|_copy)\w*$", name))

    lines = [
        ".. " + "=" * 75,
        ".. clones.rst : record of cloned registers",
        ".. " + "=" * 75,
        "",
        ".. Generated by scripts/clone_record.py from the timing session",
        "   flow/scripts/clone_record.tcl (make clone-record). Edit the scripts, not",
        "   this file.",
        "",
        "=" * 42,
        "Logone-NSV Solver Engine: Clone Record",
        "=" * 42,
        "",
    ]
    lines += heading("Clones in the RTL", 1)
    lines += paragraph(
        "A register is cloned where one copy would drive more than 24 loads or where its loads lie on both "
        "halves of a word whose select is on the critical read path. Every clone is written in the RTL with "
        "its own name and a keep attribute, so that synthesis does not join the copies. The clones of each "
        f"lane are listed below, with the flops of each copy as found in every lane of {arguments.source}.")
    lines += rst_table("Clones of each lane", ["Registers (in each lane)", "Copies", "Flops", "Reason"], rtl_rows)
    lines += [""]
    lines += heading("Broadcast registers", 2)
    lines += paragraph(
        "The schedule word is held in the sequencer's issue register and captured again by the entry "
        "register of each lane. The reciprocal's result register drives every lane directly. The figures "
        f"below come from {arguments.source}, timed with the sign-off parasitics at SS, the functional "
        "constraints, the slow Liberty and 5% OCV.")
    lines += paragraph(
        "Fanout counts the loads on the register's own net, without its scan successor. Buffers is the "
        "longest chain of buffers and inverters between the register and a load, and Routed the longest "
        "routed tree of one bit. Each lane column gives the loads in that lane, the distance in um from the "
        "register to its farthest load there, and the worst setup slack in ps from the register into the "
        "lane. A load belongs to the lane whose registers it feeds. Loads outside the lanes are counted "
        "apart. A slack into a bank's pins rests on the typical-only SRAM views and is an estimate.")
    header = ["Register", "Bits", "Fanout", "Buffers", "Routed (um)"] + \
             [f"Lane {lane}" for lane in lanes] + ["Other"]
    lines += rst_table("Broadcast registers at SS", header, broadcast_rows)
    lines += [""]
    if needed:
        lines += paragraph("Placed timing calls for a clone of the registers below, which exceed 24 loads "
                           "or miss setup:")
        lines += [f"- {item}" for item in needed] + [""]
    else:
        lines += paragraph(f"No broadcast register drives more than {worst_fanout} loads, and the worst setup "
                           f"slack from one into a lane is {worst_slack:+.1f} ps, so placed timing calls for "
                           "no clone.")
    lines += heading("Register copies in the netlist", 3)
    summary = (f"Synthesis wrote {len(synthesized):,} flops, and the routed netlist holds "
               f"{len(final_names):,}, of which {len(spares)} are spare flops.")
    if added or removed or suffixed:
        lines += paragraph(summary + " The layout tools changed the registers listed below.")
        rows = [[f"``{name}``", "added"] for name in added] + \
               [[f"``{name}``", "removed"] for name in removed] + \
               [[f"``{name}``", "clone suffix"] for name in suffixed if name not in added]
        lines += rst_table("Register changes by the layout tools", ["Flop", "Change"], rows)
    else:
        lines += paragraph(summary + " Every other flop has the name that synthesis gave it, and none "
                           "carries a clone suffix, so the layout tools copied no register.")

    with open(arguments.out, "w") as document:
        document.write("\n".join(lines))
    print(f"clone_record: {len(rows_by_register)} broadcast registers, worst slack {worst_slack:+.1f} ps, "
          f"{len(added)} added and {len(removed)} removed flops; wrote {arguments.out}")


if __name__ == "__main__":
    main()
