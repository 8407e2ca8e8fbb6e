#!/usr/bin/env python3
# ==== report.py: step cycles and schedule words of every case ===============

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cases
import circuits
import compiler
from engine import Engine
from fp32 import from_float, to_float

QUIET_BUDGET = 240
EVENT_BUDGET = 960
FIELDS = ["case", "lanes", "entries", "depth", "steps", "quiet_steps", "event_steps", "overrun_steps",
          "quiet_cycles", "event_cycles", "elimination_words", "solve_words", "total_words",
          "quiet_within_budget", "event_within_budget", "loadable"]


# ---- Cycle summary ------------------------------------------------------------

def longest(steps, kinds):
    values = [step.result.cycles for step in steps if step.result.kind in kinds]
    return max(values) if values else None


def worst_phases(steps, kinds):
    chosen = [step for step in steps if step.result.kind in kinds]
    if not chosen:
        return {}
    step = max(chosen, key=lambda s: s.result.cycles)
    return step.result.phases


def summary(name, lanes, steps, program, loadable=True):
    quiet = longest(steps, {0})
    event = longest(steps, {1, 2})
    return {
        "case": name,
        "lanes": lanes,
        "entries": len(program.analysis.pattern),
        "depth": program.analysis.depth,
        "steps": len(steps),
        "quiet_steps": sum(1 for s in steps if s.result.kind == 0),
        "event_steps": sum(1 for s in steps if s.result.kind in (1, 2)),
        "overrun_steps": sum(1 for s in steps if s.result.kind == 3),
        "quiet_cycles": quiet if quiet is not None else "",
        "event_cycles": event if event is not None else "",
        "elimination_words": len(program.elimination.words),
        "solve_words": len(program.solve.words),
        "total_words": program.words,
        "quiet_within_budget": "" if quiet is None else ("yes" if quiet <= QUIET_BUDGET else "no"),
        "event_within_budget": "" if event is None else ("yes" if event <= EVENT_BUDGET else "no"),
        "loadable": "yes" if loadable and program.words <= compiler.SCHEDULE_WORDS else "no",
        "quiet_phases": worst_phases(steps, {0}),
        "event_phases": worst_phases(steps, {1, 2}),
    }


# ---- Full-size patterns -------------------------------------------------------

def full_pattern_run(name, make, lanes, steps=12):
    circuit = make(steps=steps, full=True)
    program = compiler.compile_circuit(circuit, lanes=lanes, strict=False)
    engine = Engine(lanes=lanes)
    engine.install(program)
    transient = circuits.Transient(circuit)
    traces = []
    for step in range(steps):
        injections = [from_float(v) for v in transient.injections(step)]
        result = engine.step(circuit.gate_bits(step), injections)
        transient.advance([to_float(v) for v in result.voltages])
        traces.append(cases.StepTrace(name, circuit, program, step, 0, injections, result))
    return summary(name + "_full", lanes, traces, program, loadable=False)


# ---- Output -------------------------------------------------------------------

def phase_text(phases):
    return " ".join(f"{key}={'+'.join(str(v) for v in values)}" for key, values in phases.items())


def print_table(rows):
    header = f"{'case':16s} {'lanes':>5s} {'entries':>7s} {'depth':>5s} {'quiet':>6s} {'event':>6s} " \
             f"{'elim_w':>6s} {'solve_w':>7s} {'total_w':>7s}  status"
    print(header)
    for row in rows:
        status = []
        if row["quiet_within_budget"] == "no":
            status.append("quiet over budget")
        if row["event_within_budget"] == "no":
            status.append("event over budget")
        if row["loadable"] == "no":
            status.append("over 512 words")
        print(f"{row['case']:16s} {row['lanes']:5d} {row['entries']:7d} {row['depth']:5d} "
              f"{str(row['quiet_cycles']):>6s} {str(row['event_cycles']):>6s} {row['elimination_words']:6d} "
              f"{row['solve_words']:7d} {row['total_words']:7d}  {', '.join(status) or 'ok'}")
    print()
    for row in rows:
        if row["quiet_within_budget"] == "no":
            print(f"{row['case']} quiet step: {phase_text(row['quiet_phases'])}")
        if row["event_within_budget"] == "no":
            print(f"{row['case']} event step: {phase_text(row['event_phases'])}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", default=os.path.join("runs", "model_cycles.csv"))
    parser.add_argument("--no-full", action="store_true")
    arguments = parser.parse_args()
    rows = []
    for name, make in cases.CASES.items():
        run = make()
        rows.append(summary(name, run.lanes, run.steps, run.programs[0]))
    if not arguments.no_full:
        rows.append(full_pattern_run("sep7", circuits.sep7, 4))
        rows.append(full_pattern_run("sep8", circuits.sep8, 4))
        rows.append(full_pattern_run("lanes3_192", circuits.lanes3, 3))
    print_table(rows)
    os.makedirs(os.path.dirname(arguments.csv) or ".", exist_ok=True)
    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, extrasaction="ignore")
        writer.writeheader()
        writer.writerows(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
