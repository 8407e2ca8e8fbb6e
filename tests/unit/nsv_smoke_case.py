#!/usr/bin/env python3
# ==== nsv_smoke_case.py: record files for the top-level smoke bench ========

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import circuits
from cases import Runner, compiled, write_case
from compiler import load_packets

# Circuits and step counts, smallest first
SMOKE = {
    "single": (circuits.single_node, 4),
    "buck": (circuits.buck, 30),
    "overrun": (circuits.overrun, 24),
    "folds": (circuits.folds, 24),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--corrupt", action="store_true", help="expected beats from a damaged bank")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.names or SMOKE:
        make, steps = SMOKE[name]
        circuit = make()
        suffix = "_corrupt" if arguments.corrupt else ""
        runner = Runner(f"{name}_lanes{arguments.lanes}{suffix}", arguments.lanes, arguments.corrupt)
        program = compiled(circuit, arguments.lanes)
        runner.load(load_packets(program), program)
        runner.transient(circuit, program, steps)
        path = write_case(runner.finish(), arguments.out)
        print(path)


if __name__ == "__main__":
    main()
