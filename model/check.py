#!/usr/bin/env python3
# ==== check.py: float64 physics check of the engine model ===================

import argparse
import multiprocessing
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

import cases
from circuits import GROUND
from compiler import stamp_floats, island_numbers, ISLAND_GROUNDED
from fp32 import to_float

RELATIVE_TOLERANCE = 1e-4
CANCELLATION_FLOOR = 1e-6


# ---- Reference solution -------------------------------------------------------

class Groups:
    def __init__(self, count):
        self.parent = list(range(count + 1))
        self.ground = count

    def index(self, node):
        return self.ground if node == GROUND else node

    def find(self, node):
        node = self.index(node)
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def join(self, a, b):
        x, y = self.find(a), self.find(b)
        if x == y:
            return False
        if y == self.ground:
            x, y = y, x
        self.parent[y] = x
        return True


def reference(circuit, closed, injections):
    count = circuit.node_count
    conductance = np.zeros((count, count))
    for (row, column), value in stamp_floats(circuit).items():
        conductance[row, column] = value
    current = np.array([to_float(value) for value in injections[:count]], dtype=float)

    merged = Groups(count)
    tree = []
    for index, device in enumerate(circuit.devices):
        if closed[index] and merged.join(device.a, device.b):
            tree.append(index)

    # floating groups: conductance islands joined by closed devices
    islands = island_numbers(circuit)
    floating = Groups(count)
    for node in range(count):
        if islands[node] == ISLAND_GROUNDED:
            floating.join(node, GROUND)
    for branch in circuit.branches:
        floating.join(branch.a, branch.b)
    for index, device in enumerate(circuit.devices):
        if closed[index]:
            floating.join(device.a, device.b)
    fixed = set()
    seen = set()
    for node in range(count):
        root = floating.find(node)
        if root != floating.ground and root not in seen:
            seen.add(root)
            fixed.add(merged.find(node))

    # reduced system over the free groups
    free = sorted({merged.find(n) for n in range(count)} - fixed - {merged.ground})
    column_of = {group: index for index, group in enumerate(free)}
    projection = np.zeros((count, len(free)))
    for node in range(count):
        group = merged.find(node)
        if group in column_of:
            projection[node, column_of[group]] = 1.0
    reduced = projection.T @ conductance @ projection
    voltages = projection @ np.linalg.solve(reduced, projection.T @ current) if free else np.zeros(count)

    # device currents on the spanning forest
    residual = conductance @ voltages - current
    roots = {}
    for node in range(count):
        group = merged.find(node)
        roots[group] = GROUND if group == merged.ground else min(roots.get(group, node), node)
    equations = [n for n in range(count) if roots[merged.find(n)] != n and any(
        n in (circuit.devices[k].a, circuit.devices[k].b) for k in tree)]
    matrix = np.zeros((len(equations), len(tree)))
    for row, node in enumerate(equations):
        for column, index in enumerate(tree):
            device = circuit.devices[index]
            if device.b == node:
                matrix[row, column] += 1.0
            if device.a == node:
                matrix[row, column] -= 1.0
    currents = np.zeros(len(circuit.devices))
    if tree:
        solution = np.linalg.lstsq(matrix, residual[equations], rcond=None)[0]
        currents[tree] = solution
    terms = np.abs(conductance) @ np.abs(voltages) + np.abs(current)
    return voltages, currents, tree, terms


# ---- Comparison ---------------------------------------------------------------

def parallel_sets(circuit):
    sets = {}
    for index, device in enumerate(circuit.devices):
        key = tuple(sorted((device.a, device.b)))
        sets.setdefault(key, []).append(index)
    return [members for members in sets.values() if len(members) > 1]


def oriented(circuit, index, value, key):
    device = circuit.devices[index]
    return value if (device.a, device.b) == key else -value


def check_step(trace):
    circuit = trace.circuit
    result = trace.result
    program = trace.program
    failures = []
    voltages, currents, tree, terms = reference(circuit, result.closed, trace.injections)
    engine_voltages = np.array([to_float(v) for v in result.voltages])
    branch_values = [to_float(v) for v in result.branches]
    engine_currents = np.array([to_float(v) for v in result.currents]) if result.currents else np.zeros(0)

    voltage_scale = max(np.max(np.abs(voltages)) if len(voltages) else 0.0, 1e-3)
    error = np.max(np.abs(engine_voltages - voltages)) if len(voltages) else 0.0
    if not error <= RELATIVE_TOLERANCE * voltage_scale:
        failures.append(f"voltage error {error:.3g} against scale {voltage_scale:.3g}")

    listed = {slot: index for index, slot in program.branch_slot.items()}
    expected_branches = {}
    for slot, index in listed.items():
        branch = circuit.branches[index]
        drop = (voltages[branch.a] if branch.a != GROUND else 0.0) - (voltages[branch.b] if branch.b != GROUND else 0.0)
        expected_branches[slot] = branch.conductance() * drop
    current_scale = max([abs(v) for v in currents] + [abs(v) for v in expected_branches.values()] + [1e-3])
    floor = CANCELLATION_FLOOR * (np.max(terms) if len(terms) else 0.0)
    limit = RELATIVE_TOLERANCE * current_scale + floor

    for index in range(len(circuit.devices)):
        if not abs(engine_currents[index] - currents[index]) <= limit:
            failures.append(f"device {index} current {engine_currents[index]:.6g} against {currents[index]:.6g}")
    for members in parallel_sets(circuit):
        key = (circuit.devices[members[0]].a, circuit.devices[members[0]].b)
        total_engine = sum(oriented(circuit, k, engine_currents[k], key) for k in members)
        total_reference = sum(oriented(circuit, k, currents[k], key) for k in members)
        if not abs(total_engine - total_reference) <= limit:
            failures.append(f"parallel set {members} total {total_engine:.6g} against {total_reference:.6g}")
    for slot, expected in expected_branches.items():
        if not abs(branch_values[slot] - expected) <= limit:
            failures.append(f"branch slot {slot} current {branch_values[slot]:.6g} against {expected:.6g}")
    for index, slot in program.device_slot.items():
        if to_float(result.branches[slot]) != engine_currents[index] and not math.isnan(engine_currents[index]):
            failures.append(f"device {index} output slot {slot} differs from its current")

    if not result.overrun:
        failures += diode_states(circuit, result, voltages, currents, voltage_scale, limit)
    return failures


def diode_states(circuit, result, voltages, currents, voltage_scale, limit):
    failures = []
    for index, device in enumerate(circuit.devices):
        if not device.has_diode:
            continue
        anode = device.b if device.anode_is_b else device.a
        cathode = device.a if device.anode_is_b else device.b
        if result.closed[index]:
            forward = currents[index] if not device.anode_is_b else -currents[index]
            if result.diode_on[index] and forward < -limit:
                failures.append(f"diode {index} conducts {forward:.4g} in reverse")
        else:
            drop = (voltages[anode] if anode != GROUND else 0.0) - (voltages[cathode] if cathode != GROUND else 0.0)
            if drop > RELATIVE_TOLERANCE * voltage_scale:
                failures.append(f"diode {index} blocks {drop:.4g} forward")
    return failures


# ---- Main ---------------------------------------------------------------------

SKIPPED = {"arith": "arithmetic corner cases, checked bit by bit only",
           "latency": "hand-written elimination that folds the diagonal into a pivot of its own",
           "empty_solve": "empty solve section, so a quiet step keeps the voltages of the last elimination"}

# Cases in which every device pass after an elimination must start at
# M + ceil(D/2), later than both B and M + 4K
SWEEP_BOUND = {"sweep", "pivot_end"}


def sweep_failures(trace):
    failures = []
    for terms in trace.result.pass_terms:
        if "sweep" not in terms:
            continue
        if terms["start"] != terms["sweep"] or terms["sweep"] <= max(terms["solve"], terms["peel"]):
            failures.append(f"pass start {terms['start']} against B {terms['solve']}, M + 4K {terms['peel']} "
                            f"and M + ceil(D/2) {terms['sweep']}")
    return failures


def sweep_summary(name, run):
    steps = [trace.step for trace in run.steps if any("sweep" in terms for terms in trace.result.pass_terms)]
    passes = sum("sweep" in terms for trace in run.steps for terms in trace.result.pass_terms)
    if not passes:
        return f"{name}: no device pass after an elimination", 1
    return (f"{name}: pass start checked against M + ceil(D/2) in {passes} passes after an elimination "
            f"(steps {', '.join(map(str, steps))})"), 0


def check_case(job):
    name, corrupt = job
    run = cases.CASES[name](corrupt=corrupt)
    if name in SKIPPED:
        return [f"{name:12s} skipped: {SKIPPED[name]}"], 0, 0
    lines = []
    case_failures = 0
    for trace in run.steps:
        failures = check_step(trace)
        if name in SWEEP_BOUND:
            failures += sweep_failures(trace)
        if failures:
            case_failures += 1
            if case_failures <= 3:
                lines.append(f"{name} step {trace.step}: " + "; ".join(failures[:4]))
    if name in SWEEP_BOUND:
        line, missing = sweep_summary(name, run)
        lines.append(line)
        case_failures += missing
    status = "ok" if case_failures == 0 else f"{case_failures} steps FAILED"
    lines.append(f"{name:12s} {len(run.steps):4d} steps {status}")
    return lines, len(run.steps), case_failures


# The first MARK of the buck solve names every element of W and XR, most of
# them written fewer than 11 cycles before it, which the model must refuse.
def bad_mark():
    import circuits
    import compiler
    from engine import Engine, ScheduleFault
    from fp32 import from_float
    circuit = circuits.buck(steps=4)
    program = compiler.compile_circuit(circuit)
    marks = [address for address, word in enumerate(program.schedule)
             if address >= program.config[5] and compiler.decode(word)[0] == compiler.MARK]
    engine = Engine()
    engine.install(program)
    engine.schedule[marks[0]] |= (1 << 48) - 1
    transient = circuits.Transient(circuit)
    try:
        for step in range(circuit.steps):
            engine.step(circuit.gate_bits(step), [from_float(v) for v in transient.injections(step)])
    except ScheduleFault as fault:
        print(f"bad mark refused: {fault}")
        return 1
    print("bad mark accepted")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--corrupt-stamp", action="store_true")
    parser.add_argument("--bad-mark", action="store_true", help="run buck with a MARK that breaks the rule")
    parser.add_argument("--workers", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.bad_mark:
        return bad_mark()
    jobs = [(name, arguments.corrupt_stamp) for name in cases.CASES
            if not arguments.only or name in arguments.only]
    with multiprocessing.Pool(arguments.workers) as pool:
        results = pool.map(check_case, jobs, chunksize=1)
    failed = 0
    checked = 0
    for lines, steps, case_failures in results:
        print("\n".join(lines))
        checked += steps
        failed += case_failures
    print(f"{checked - failed} passed, {failed} failed")
    return 1 if failed or checked == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
