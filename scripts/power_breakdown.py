#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : sign-off power by unit, part, clock gate and duty
# ============================================================================

import argparse
import collections
import csv
import json
import re
import sys
import tomllib

from layout_read import Layout, lef_directions

FLOP = re.compile(r"(DFF|SDF)")
MACRO = re.compile(r"fake")
CLOCK_PORTS = ("clk", "ring_clk")
MACRO_CLOCK_PINS = ("clk", "rclk", "wclk")
MACRO_ENABLE_PINS = ("ce_in", "ren_in", "wen_in", "we_in")


def read_power(path):
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not rows or any(column not in rows[0] for column in columns):
        sys.exit(f"power_breakdown: {path} is empty or lacks the columns {', '.join(columns)}")
    power = {}
    for row in rows:
        power[row["instance"]] = (row["cell"], *(1e3 * float(row[column]) for column in columns[2:5]))
    return power


# Toggle rate (1/s) and static probability of every pin, keyed instance/pin
def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as source:
        lines = source.read().split("\n")
    # The table ends in the loop that applies it
    for line in lines:
        if line.startswith("foreach"):
            break
        if line:
            found = pattern.match(line)
            if not found:
                sys.exit(f"power_breakdown: unparsed activity line: {line.strip()[:80]}")
            name = found.group(1).replace("\\", "")
            instance, dot, pin = name.rpartition(".")
            key = f"{instance}/{pin}" if dot else name
            activity[key] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        sys.exit(f"power_breakdown: {path} holds no activity")
    return activity


def clock_nets(layout):
    found = set()
    pending = [net for net, pins in layout.pins.items() if ("PIN", net) in pins and net in CLOCK_PORTS]
    if not pending:
        sys.exit("power_breakdown: no clock port net in the DEF")
    while pending:
        net = pending.pop()
        if net in found:
            continue
        found.add(net)
        for instance, pin in layout.pins[net]:
            if instance == "PIN" or net in layout.outputs.get(instance, []):
                continue
            master = layout.masters[instance]
            if layout.is_buffer(instance) or (master.startswith("ICG") and pin == "CLK"):
                pending.extend(layout.outputs.get(instance, []))
    return found


def clock_source(layout, instance, pin):
    """Clock gate or port that drives a clock pin, through buffers"""
    for net, pins in [(net, layout.pins[net]) for net in layout.inputs.get(instance, [])]:
        if (instance, pin) in pins:
            source = layout.source_net(net)
            driver = layout.driver.get(source, ("PIN", source))[0]
            return source if driver == "PIN" else driver
    return "unconnected"


def register_group(instance):
    name = re.sub(r"\[\d+\]", "", instance)
    return re.sub(r"\$.*", "", name)


def table(title, header, rows, widths=None):
    widths = widths or [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    print(title)
    print("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                    for index, (cell, width) in enumerate(zip(header, widths))))
    for row in rows:
        print("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="sign-off power/instances.tsv")
    parser.add_argument("--activity", required=True, help="sign-off activity/activity.tcl")
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--limits", required=True, help="TOML with [power] macro_mw")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--edge-pj", type=float, default=1.345, help="macro clock-pin energy per edge")
    parser.add_argument("--tolerance", type=float, default=0.01, help="mW")
    parser.add_argument("--json")
    arguments = parser.parse_args()

    power = read_power(arguments.instances)
    activity = read_activity(arguments.activity)
    figures = json.load(open(arguments.report))["figures"]
    with open(arguments.limits, "rb") as limits:
        fixed = tomllib.load(limits).get("power", {}).get("macro_mw", {})
    layout = Layout(arguments.def_path, lengths=False)
    layout.connect(lef_directions(arguments.lef))
    unit = layout.units()
    clocks = clock_nets(layout)
    frequency = activity["clk"][0] / 2
    missing = [name for name, master in layout.masters.items()
               if name not in power and not master.startswith(("FILLER", "DECAP", "TAPCELL"))]
    if missing:
        sys.exit(f"power_breakdown: {len(missing)} placed cells have no power row, first {missing[0]}")

    # Part of every instance, as the sign-off groups them
    parts = {}
    for instance, (cell, *_) in power.items():
        if MACRO.match(cell):
            parts[instance] = "macro"
        elif any(net in clocks for net in layout.outputs.get(instance, [])):
            parts[instance] = "clock"
        elif FLOP.match(cell):
            parts[instance] = "sequential"
        else:
            parts[instance] = "combinational"

    # By part
    sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    for instance, (cell, internal, switching, leakage) in power.items():
        key = (parts[instance], instance if parts[instance] == "macro" else unit.get(instance, "top level"))
        for index, value in enumerate((internal, switching, leakage)):
            sums[key][index] += value
        sums[key][3] += 1
    fixed_of = {instance: fixed.get(power[instance][0], 0.0) for instance in power if parts[instance] == "macro"}
    rows = []
    part_total = collections.Counter()
    for key in sorted(sums, key=lambda key: (["macro", "sequential", "clock", "combinational"].index(key[0]), key[1])):
        internal, switching, leakage, count = sums[key]
        extra = fixed_of.get(key[1], 0.0)
        total = internal + switching + leakage + extra
        part_total[key[0]] += total
        rows.append([f"{key[0]} {key[1]}", count, f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}",
                     f"{extra:.3f}", f"{total:.3f}"])
    table("Power by part and unit (mW, TT, estimate: typical-only SRAM views)",
          ["Part", "Cells", "Internal", "Switching", "Leakage", "Fixed", "Total"], rows)

    # Parts summed
    rows = []
    for part in ["macro", "sequential", "clock", "combinational"]:
        chosen = [value for key, value in sums.items() if key[0] == part]
        columns = [sum(value[index] for value in chosen) for index in range(3)]
        extra = sum(fixed_of.values()) if part == "macro" else 0.0
        rows.append([part, *(f"{value:.3f}" for value in columns), f"{extra:.3f}", f"{sum(columns) + extra:.3f}"])
    table("Power by part (mW, estimate)", ["Part", "Internal", "Switching", "Leakage", "Fixed", "Total"], rows)

    # By unit
    by_unit = collections.Counter()
    for (part, owner), (internal, switching, leakage, count) in sums.items():
        name = owner.split(".")[0] if part == "macro" else owner
        by_unit[name] += internal + switching + leakage + fixed_of.get(owner, 0.0)
    total = sum(by_unit.values())
    table("Power by unit (mW)", ["Unit", "Power", "Share (%)"],
          [[name, f"{value:.3f}", f"{100 * value / total:.1f}"] for name, value in by_unit.most_common()])

    # Sums against the sign-off figures
    checks = [("macro_power_mw", part_total["macro"]), ("sequential_power_mw", part_total["sequential"]),
              ("clock_power_mw", part_total["clock"]), ("combinational_power_mw", part_total["combinational"]),
              ("power_mw", total)]
    misses = []
    rows = []
    for name, value in checks:
        if name not in figures:
            sys.exit(f"power_breakdown: {arguments.report} has no {name}")
        rows.append([name, f"{figures[name]:.3f}", f"{value:.3f}", f"{value - figures[name]:+.3f}"])
        if abs(value - figures[name]) > arguments.tolerance:
            misses.append(name)
    table("Sums against the sign-off figures (mW)", ["Figure", "Sign-off", "Sum", "Difference"], rows)

    # SRAM makeup
    rows = []
    for instance in sorted(fixed_of):
        cell, internal, switching, leakage = power[instance]
        edges = 0.0
        clock_rates = []
        for pin in MACRO_CLOCK_PINS:
            if f"{instance}/{pin}" in activity:
                rate = activity[f"{instance}/{pin}"][0]
                edges += rate * arguments.edge_pj * 1e-9
                clock_rates.append(f"{pin} {rate / (2 * frequency):.3f} ({clock_source(layout, instance, pin)})")
        other = internal - edges
        rows.append([instance, f"{fixed_of[instance]:.3f}", f"{leakage:.3f}", f"{edges:.3f}", f"{other:.3f}",
                     f"{switching:.3f}", f"{fixed_of[instance] + internal + switching + leakage:.3f}",
                     ", ".join(clock_rates)])
    table(f"SRAM makeup (mW; clock edges at {arguments.edge_pj} pJ, clock running share of {frequency / 1e6:.0f} MHz)",
          ["Macro", "Fixed", "Leakage", "Clock edges", "Other pins", "Switching", "Total", "Clock running (source)"], rows)

    # SRAM enable duties
    rows = []
    for instance in sorted(fixed_of):
        duties = []
        for pin in MACRO_ENABLE_PINS:
            if f"{instance}/{pin}" in activity:
                duties.append(f"{pin} {activity[f'{instance}/{pin}'][1]:.4f}")
        rows.append([instance, ", ".join(duties) or "no enable pin in the activity"])
    table("SRAM enable duty (static probability of the pin)", ["Macro", "Enables"], rows)

    # Clock gates
    gates = sorted(instance for instance in layout.masters if layout.masters[instance].startswith("ICG"))
    behind = collections.Counter()
    group_source = collections.defaultdict(collections.Counter)
    flops = [instance for instance in power if parts[instance] == "sequential"]
    for instance in flops:
        source = clock_source(layout, instance, "CLK")
        behind[source] += 1
        group_source[register_group(instance)][source] += 1
    rows = []
    for gate in gates:
        enable = activity.get(f"{gate}/ENA", (0.0, float("nan")))[1]
        gated = activity.get(f"{gate}/GCLK", (0.0, 0.0))[0] / activity.get(f"{gate}/CLK", (1.0, 0.0))[0]
        rows.append([gate, f"{enable:.4f}", f"{gated:.4f}", behind[gate]])
    gated_flops = sum(behind[gate] for gate in gates)
    table("Clock gates (enable static probability, gated clock edges over input edges)",
          ["Gate", "Enable duty", "Edge share", "Flops"], rows)
    print(f"Flops behind a clock gate: {gated_flops} of {len(flops)} ({100 * gated_flops / len(flops):.1f} %)")
    for source in sorted(set(behind) - set(gates)):
        print(f"Flops on {source}: {behind[source]}")
    print()

    # Clock-pin internal power of a flop on the free clock: the intercept of
    # internal power against output toggle rate over the free-running SDFHx1
    samples = []
    for instance in flops:
        if not power[instance][0].startswith("SDFHx1") or clock_source(layout, instance, "CLK") not in CLOCK_PORTS:
            continue
        outputs = [activity.get(f"{instance}/{pin}") for pin in ("QN", "Q")]
        outputs = [value for value in outputs if value]
        if outputs and abs(activity.get(f"{instance}/CLK", (0, 0))[0] - 2 * frequency) < 0.01 * frequency:
            samples.append((outputs[0][0], power[instance][1]))
    if len(samples) < 100:
        sys.exit("power_breakdown: too few free-running flops for the clock-pin estimate")
    mean_x = sum(x for x, _ in samples) / len(samples)
    mean_y = sum(y for _, y in samples) / len(samples)
    slope = sum((x - mean_x) * (y - mean_y) for x, y in samples) / sum((x - mean_x) ** 2 for x, _ in samples)
    clock_pin_mw = mean_y - slope * mean_x
    print(f"Clock-pin internal power of SDFHx1 on the free clock: {1e3 * clock_pin_mw:.2f} uW "
          f"(fit over {len(samples)} flops, {1e9 * slope:.3f} pJ per output edge)")
    print()

    # Free-running register groups
    rows = []
    free_groups = []
    for group, sources in group_source.items():
        free = sum(count for source, count in sources.items() if source in CLOCK_PORTS)
        if not free:
            continue
        members = [instance for instance in flops if register_group(instance) == group]
        seq = sum(sum(power[instance][1:]) for instance in members)
        free_groups.append((seq, group, free, len(members)))
    for seq, group, free, count in sorted(free_groups, reverse=True)[:25]:
        rows.append([group, free, count, f"{seq:.3f}"])
    free_total = sum(item[0] for item in free_groups)
    free_count = sum(item[2] for item in free_groups)
    table(f"Free-running register groups, largest 25 of {len(free_groups)} "
          f"({free_count} flops, {free_total:.3f} mW sequential)",
          ["Register", "Free flops", "Flops", "Sequential (mW)"], rows)

    # Word-level gate of the working vector. A write of random data flips
    # half the bits, so the write duty of a word is taken as twice the mean
    # output toggle rate of its bits over the clock, an estimate.
    words = collections.defaultdict(list)
    for instance in flops:
        found = re.match(r"u_vector\.working\[(\d+)\]\[\d+\]", instance)
        if found:
            words[int(found.group(1))].append(instance)
    if not words:
        sys.exit("power_breakdown: no u_vector.working registers")
    rows = []
    saving = 0.0
    for word in sorted(words):
        members = words[word]
        rates = [activity.get(f"{instance}/QN", activity.get(f"{instance}/Q", (0.0, 0.0)))[0] for instance in members]
        duty = min(1.0, 2 * sum(rates) / len(rates) / (2 * frequency))
        clock_pin = sum(clock_pin_mw * activity.get(f"{instance}/CLK", (0.0, 0.0))[0] / (2 * frequency)
                        for instance in members)
        saving += clock_pin * (1 - duty)
        rows.append([f"working[{word}]", len(members), f"{duty:.4f}", f"{clock_pin:.3f}",
                     f"{clock_pin * (1 - duty):.3f}"])
    table("Working vector words (write duty estimated from output toggles)",
          ["Word", "Flops", "Write duty", "Clock pins (mW)", "Gate saves (mW)"], rows)
    print(f"Word-level gates of the working vector save about {saving:.3f} mW (estimate)")

    if arguments.json:
        with open(arguments.json, "w") as out:
            json.dump({"parts": dict(part_total), "units": dict(by_unit), "gated_flops": gated_flops,
                       "flops": len(flops), "working_gate_saving_mw": saving}, out, indent=1)
    if misses:
        sys.exit(f"power_breakdown: sums miss the sign-off figures: {', '.join(misses)}")


if __name__ == "__main__":
    main()
