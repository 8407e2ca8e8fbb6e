#!/usr/bin/env python3
# ==== check_fanout.py: register fanout and SLVT share of a DEF ===============

import argparse
import re
import sys

FLOP_MASTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
FLOP_OUTPUT = {"Q", "QN"}
FILL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp)")


def read_def(path):
    masters = {}
    nets = []
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS"):
                section = "components"
                continue
            if stripped.startswith("NETS") or stripped.startswith("SPECIALNETS"):
                section = "nets" if stripped.startswith("NETS") else None
                continue
            if stripped.startswith("END "):
                section = None
                statement = ""
                continue
            if section is None:
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if fields[0] != "-":
                continue
            if section == "components":
                masters[fields[1]] = fields[2]
            else:
                # Pins come before the first '+', and a routed net's wiring
                # after it holds coordinate pairs of the same form.
                connections = " ".join(fields).split(" + ")[0]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
                nets.append((fields[1], pins))
    return masters, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--max-fanout", type=int, default=24)
    parser.add_argument("--max-slvt-percent", type=float, default=28.0)
    arguments = parser.parse_args()

    masters, nets = read_def(arguments.def_file)
    if not masters or not nets:
        print(f"check_fanout: no components or nets read from {arguments.def_file}")
        return 1

    # Register fanout
    worst = []
    for name, pins in nets:
        drivers = [(inst, pin) for inst, pin in pins
                   if inst in masters and FLOP_MASTER.match(masters[inst]) and pin in FLOP_OUTPUT]
        if not drivers:
            continue
        loads = [(inst, pin) for inst, pin in pins if (inst, pin) not in drivers and pin != "SI"]
        worst.append((len(loads), drivers[0][0], name))
    worst.sort(reverse=True)
    over = [entry for entry in worst if entry[0] > arguments.max_fanout]

    # Threshold voltage share
    cells = [master for master in masters.values()
             if master.endswith(("_R", "_L", "_SL")) and not FILL_MASTER.match(master)]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    slvt_percent = 100.0 * slvt / len(cells) if cells else 0.0

    print(f"registers read       {len(worst)}")
    print(f"largest fanout       {worst[0][0] if worst else 0} ({worst[0][1] if worst else '-'})")
    print(f"over {arguments.max_fanout:<2} loads        {len(over)}")
    for loads, register, net in over[:20]:
        print(f"  {loads:4d}  {register}  net {net}")
    print(f"SLVT cells           {slvt} of {len(cells)} ({slvt_percent:.1f} %)")

    failed = False
    if not worst:
        print("check_fanout: no register output found")
        failed = True
    if over:
        print(f"check_fanout: {len(over)} registers drive more than {arguments.max_fanout} loads")
        failed = True
    if slvt_percent > arguments.max_slvt_percent:
        print(f"check_fanout: SLVT share {slvt_percent:.1f} % above {arguments.max_slvt_percent} %")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
