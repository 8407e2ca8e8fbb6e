#!/usr/bin/env python3
# ============================================================================
# wire_breakdown.py : routed wire length by unit and net class
# ============================================================================

import argparse
import collections
import json
import re
import sys

from layout_read import Layout, lef_directions

# Classes of the nets between units, by the source of the buffered tree and
# its last loads. A source cell takes the unit of its drivers, a load cell
# that of its loads, so a read multiplexer counts in the unit it reads.
LANE = re.compile(r"u_lane\d$")
NET_CLASSES = ["bank read data", "bank write data", "vector read ports", "pivot reciprocal broadcast",
               "pivot values", "schedule-field broadcast"]


def net_class(source, source_pin, source_unit, load_units, load_pins):
    if re.match(r"u_lane\d\.u_bank\.u_macro$", source) and source_pin.startswith("rdata_out"):
        return "bank read data"
    if any(re.match(r"u_lane\d\.u_bank\.u_macro/wdata_in", pin) for pin in load_pins):
        return "bank write data"
    lanes = any(LANE.match(unit) for unit in load_units)
    if source_unit == "u_vector" and lanes:
        return "vector read ports"
    if source_unit == "u_reciprocal" and lanes:
        return "pivot reciprocal broadcast"
    if LANE.match(source_unit) and "u_reciprocal" in load_units:
        return "pivot values"
    if source_unit == "u_sequencer" and lanes:
        return "schedule-field broadcast"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report", help="sign-off report.json whose wire_length_um the sum must meet")
    parser.add_argument("--tolerance", type=float, default=0.001, help="relative")
    parser.add_argument("--json")
    parser.add_argument("--top", type=int, default=5)
    arguments = parser.parse_args()

    directions = lef_directions(arguments.lef)
    layout = Layout(arguments.def_path)
    layout.connect(directions)
    unit = layout.units()
    source_side = layout.units(("drivers", "loads"))

    # Class of every buffered tree, by its source net
    tree_class = {}
    for name in layout.pins:
        source_net = layout.source_net(name)
        if source_net in tree_class:
            continue
        instance, pin = layout.driver.get(source_net, (None, None))
        if instance in (None, "PIN"):
            tree_class[source_net] = None
            continue
        loads = layout.loads_beyond_buffers(source_net)
        load_units = {unit.get(load) for load, _ in loads if load != "PIN"}
        tree_class[source_net] = net_class(instance, pin, source_side[instance], load_units,
                                           [f"{load}/{load_pin}" for load, load_pin in loads])

    by_unit = collections.Counter()
    nets_of_unit = collections.Counter()
    by_class = collections.defaultdict(list)
    undriven = 0
    for name, pins in layout.pins.items():
        length = layout.lengths[name]
        instance = layout.driver.get(name, (None, None))[0]
        if instance is None:
            undriven += 1
            driver = "undriven"
        else:
            driver = "top level" if instance == "PIN" else unit[instance]
        by_unit[driver] += length
        nets_of_unit[driver] += 1
        title = tree_class.get(layout.source_net(name))
        if title:
            by_class[title].append((length, name))

    total = sum(by_unit.values())
    print(f"{'Unit':<24}{'Nets':>8}{'Wire (um)':>14}{'Share (%)':>11}")
    for unit, length in by_unit.most_common():
        print(f"{unit:<24}{nets_of_unit[unit]:>8}{length:>14.1f}{100 * length / total:>11.1f}")
    print(f"{'all':<24}{len(layout.pins):>8}{total:>14.1f}{100.0:>11.1f}")
    print()
    print(f"{'Net class':<24}{'Nets':>8}{'Wire (um)':>14}{'Mean (um)':>11}{'Longest (um)':>14}  Longest net")
    for title in NET_CLASSES:
        chosen = sorted(by_class[title], reverse=True)
        if not chosen:
            print(f"{title:<24}{0:>8}{'-':>14}")
            continue
        length = sum(item[0] for item in chosen)
        print(f"{title:<24}{len(chosen):>8}{length:>14.1f}{length / len(chosen):>11.1f}{chosen[0][0]:>14.1f}  {chosen[0][1]}")
    print()
    print("Longest nets")
    for length, name in sorted(((length, name) for name, length in layout.lengths.items()), reverse=True)[:arguments.top]:
        print(f"{length:>10.1f}  {name}")

    if arguments.json:
        with open(arguments.json, "w") as out:
            json.dump({"total_um": total, "units": dict(by_unit), "nets": dict(nets_of_unit),
                       "classes": {title: [len(items), sum(item[0] for item in items)] for title, items in by_class.items()}},
                      out, indent=1)

    if undriven:
        print(f"wire_breakdown: {undriven} nets have no driver in the LEF's directions")
    if arguments.report:
        figure = json.load(open(arguments.report))["figures"].get("wire_length_um")
        if figure is None:
            sys.exit(f"wire_breakdown: {arguments.report} has no wire_length_um")
        print(f"sign-off wire_length_um {figure:.1f}, sum {total:.1f}, difference {total - figure:+.1f}")
        if abs(total - figure) > arguments.tolerance * figure:
            sys.exit("wire_breakdown: the sum misses the sign-off figure")


if __name__ == "__main__":
    main()
