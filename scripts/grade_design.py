#!/usr/bin/env python3
# ============================================================================
# grade_design.py : design description of a speed grade
# ============================================================================
"""Writes the copy of design.json whose core clock has a grade's period, so
that the sign-off runs every bench and gate-level run of that grade at its
own clock. With --check it compares the committed copy instead."""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="fail when --out differs from what would be written")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {args.design} has {len(clocks)} clocks on port clk, expected 1")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns

    text = json.dumps(design, indent=2) + "\n"
    out = pathlib.Path(args.out)
    if args.check:
        if not out.is_file() or out.read_text() != text:
            sys.exit(f"grade_design: {out} is not the copy of {args.design} at {args.period_ns} ns; run make grade-design")
        print(f"grade_design: {out} matches {args.design} at {args.period_ns} ns")
        return
    out.write_text(text)


if __name__ == "__main__":
    main()
