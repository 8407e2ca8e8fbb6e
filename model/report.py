#!/usr/bin/env python3
# ==== report.py: step cycles and schedule words of every case ===============

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cases
import cases_extra
import circuits
import compiler
from engine import Engine
from fp32 import from_float, to_float

QUIET_BUDGET = 240
EVENT_BUDGET = 960
FIELDS = ["case", "lanes", "entries", "depth", "steps", "quiet_steps", "event_steps", "overrun_steps",
          "quiet_cycles", "event_cycles", "elimination_words", "solve_words", "total_words",
          "quiet_within_budget", "event_within_budget", "quiet_margin", "event_margin", "loadable",
          "physics_failures", "quiet_phases", "event_phases"]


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


def summary(name, lanes, steps, program):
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
        "quiet_margin": "" if quiet is None else QUIET_BUDGET - quiet,
        "event_margin": "" if event is None else EVENT_BUDGET - event,
        "loadable": "yes" if program.words <= compiler.PROGRAM_WORDS else "no",
        "quiet_phases": worst_phases(steps, {0}),
        "event_phases": worst_phases(steps, {1, 2}),
    }


# ---- Runs outside the case files ---------------------------------------------

# Runs a circuit on a program image larger than the schedule space if need
# be, and checks every step against the float64 solution.
def image_run(name, circuit, lanes, timing=None):
    import check
    timing = timing or compiler.Timing(lanes=lanes)
    program = compiler.compile_circuit(circuit, lanes=lanes, timing=timing, strict=False)
    engine = Engine(lanes=lanes, timing=timing)
    engine.install(program)
    transient = circuits.Transient(circuit)
    traces = []
    for step in range(circuit.steps):
        injections = [from_float(v) for v in transient.injections(step)]
        result = engine.step(circuit.gate_bits(step), injections)
        transient.advance([to_float(v) for v in result.voltages])
        traces.append(cases.StepTrace(name, circuit, program, step, 0, injections, result))
    row = summary(name, lanes, traces, program)
    row["physics_failures"] = sum(1 for trace in traces if check.check_step(trace))
    return row


def full_pattern_run(name, make, lanes, steps=24):
    return image_run(name + "_full", make(steps=steps, full=True), lanes)


# ---- Candidate hardware changes ----------------------------------------------

# Each entry changes the lane timing of the engine as specified. The
# previous engine is the one before the vector distance of 9 and the
# accumulation forward path, and the others were not adopted.
CANDIDATES = {
    "specified": {},
    "previous": {"vector_distance": 10, "accumulate_distance": 0, "factor_forward": False,
                 "update_publish": False, "fin_reciprocal": False, "event_solve": False},
    "run_015": {"update_publish": False, "fin_reciprocal": False, "event_solve": False},
    "without_event_solve": {"event_solve": False},
    "without_updpub": {"update_publish": False},
    "without_fin_by_r": {"fin_reciprocal": False},
    "b_two_exchange_banks": {"exchange_banks": 2},
    "c1_pivot_spacing_1": {"pivot_spacing": 1},
    "c2_pivot_spacing_1_four_r": {"pivot_spacing": 1, "reciprocal_registers": 4},
    "b_c2": {"exchange_banks": 2, "pivot_spacing": 1, "reciprocal_registers": 4},
    "four_lanes": {"lanes": 4},
}

CANDIDATE_CASES = {
    "workload": lambda: circuits.inverter(steps=60),
    "folds": lambda: circuits.folds(steps=64),
    "hub": lambda: circuits.hub(steps=24),
    "sep7": lambda: circuits.sep7(steps=24),
    "sep8": lambda: circuits.sep8(steps=24),
    "lanes3_192": lambda: circuits.lanes3(steps=24),
}


def candidate_run(job):
    name, change = job
    settings = dict(CANDIDATES[change])
    lanes = settings.pop("lanes", compiler.LANES)
    row = image_run(name, CANDIDATE_CASES[name](), lanes, compiler.Timing(lanes=lanes, **settings))
    row["change"] = change
    return row


def candidate_table(workers, changes=None):
    from multiprocessing import Pool
    jobs = [(name, change) for change in (changes or CANDIDATES) for name in CANDIDATE_CASES]
    with Pool(workers) as pool:
        rows = pool.map(candidate_run, jobs)
    print(f"{'change':27s} {'case':16s} {'quiet':>6s} {'event':>6s} {'words':>6s} {'physics':>8s}")
    for row in rows:
        print(f"{row['change']:27s} {row['case']:16s} {str(row['quiet_cycles']):>6s} {str(row['event_cycles']):>6s} "
              f"{row['total_words']:6d} {'ok' if not row['physics_failures'] else 'FAILED':>8s}")
    return rows


# ---- Distance candidates ------------------------------------------------------

# Vector distance, accumulate distance and reciprocal latency R of each
# candidate, with the release that has it. Every committed case is run with
# the candidate's timing, and the worst steps are taken over the cases that
# the testbench counts against the budgets.
DISTANCE_CANDIDATES = [
    ((9, 6, 7), "release 1.5"), ((8, 6, 7), ""), ((8, 5, 7), ""), ((8, 5, 5), ""), ((8, 6, 4), ""),
    ((7, 6, 7), "release 1.6"), ((7, 6, 5), ""), ((7, 5, 7), ""), ((7, 5, 5), ""),
]
CANDIDATE_LISTED = ["workload", "folds", "hub", "sep7", "sep8", "lanes3_192", "conducting", "sep8_open",
                    "sep8_devices", "sep8_table", "sep7_devices"]
BUDGET_LEVELS = 8
CANDIDATE_FIELDS = ["candidate", "vector_distance", "accumulate_distance", "reciprocal_latency", "release", "case",
                    "compiled", "depth", "counted_steps", "quiet_cycles", "event_cycles", "total_words", "physics_failures",
                    "quiet_case", "event_case"]


def committed_cases():
    table = dict(cases.CASES)
    table.update(cases_extra.extra_cases(cases.Runner, cases.compiled, cases.lane_timing, writing=True))
    return table


def candidate_name(distances):
    return "v{}_a{}_r{}".format(*distances)


# Steps as the testbench counts them: the cases with source gaps hold back
# beats and so count no step, a step whose gate beat follows a node table
# load closely is left out, and overrun steps are neither quiet nor event.
def counted_steps(name, run):
    if name.endswith("_gaps"):
        return []
    markers = [value & 0xFFFFFFFFFFFFFFFF for value in run.records if value >> 76 & 0xF == cases.KIND_MARKER]
    return [trace for trace, marker in zip(run.steps, markers) if not marker >> 16 & 0xFFFF]


def distance_run(job):
    import check
    distances, release, name = job
    cases.RELEASE = "release16"
    cases.CHANGES = dict(zip(("vector_distance", "accumulate_distance", "reciprocal_latency"), distances))
    # The write-through follows the vector distance, which only the case
    # generators read
    cases.CHANGES["vector_write_through"] = distances[0] + 1 if distances[0] < 9 else distances[0]
    run = committed_cases()[name]()
    depth = max((program.analysis.depth for program in run.programs if program is not None), default=0)
    steps = counted_steps(name, run)
    physics = 0
    if name in cases.CASES and name not in check.SKIPPED:
        physics = sum(1 for trace in run.steps if check.check_step(trace))
    words = max((program.words for program in run.programs if program is not None), default=0)
    return {"candidate": candidate_name(distances), "vector_distance": distances[0],
            "accumulate_distance": distances[1], "reciprocal_latency": distances[2], "release": release,
            "case": name, "compiled": "yes" if run.programs and None not in run.programs else "no",
            "depth": depth, "counted_steps": len(steps),
            "quiet_cycles": longest(steps, {0}) or "", "event_cycles": longest(steps, {1, 2}) or "",
            "total_words": words, "physics_failures": physics}


def worst(rows, key, compiled=False):
    chosen = [row for row in rows if row["depth"] <= BUDGET_LEVELS and row[key] != ""
              and (row["compiled"] == "yes" or not compiled)]
    best = max(chosen, key=lambda row: row[key])
    return best[key], best["case"]


def distance_table(workers):
    from multiprocessing import Pool
    names = list(committed_cases())
    jobs = [(distances, release, name) for distances, release in DISTANCE_CANDIDATES for name in names]
    with Pool(workers) as pool:
        rows = pool.map(distance_run, jobs, chunksize=1)
    summary_rows = []
    # The worst steps over every case that the testbench counts, and over
    # the compiled programs alone, which leaves out the hand-written cases
    for compiled, label in ((False, "worst"), (True, "worst_compiled")):
        print(f"{label}: {'V':>2s} {'A':>2s} {'R':>2s}  {'quiet':>5s}  {'case':14s} {'event':>5s}  {'case':14s} "
              f"{'words':>5s}  {'physics':7s} release")
        for distances, release in DISTANCE_CANDIDATES:
            chosen = [row for row in rows if row["candidate"] == candidate_name(distances)]
            quiet, quiet_case = worst(chosen, "quiet_cycles", compiled)
            event, event_case = worst(chosen, "event_cycles", compiled)
            words = max(row["total_words"] for row in chosen)
            physics = sum(row["physics_failures"] for row in chosen)
            failing = " ".join(row["case"] for row in chosen if row["physics_failures"])
            summary_rows.append(dict(chosen[0], case=label, compiled="yes" if compiled else "",
                                     depth="", counted_steps=sum(r["counted_steps"] for r in chosen),
                                     quiet_cycles=quiet, event_cycles=event, total_words=words,
                                     physics_failures=physics, quiet_case=quiet_case, event_case=event_case))
            print(f"{' ' * len(label)}  {distances[0]:2d} {distances[1]:2d} {distances[2]:2d}  {quiet:5d}  "
                  f"{quiet_case:14s} {event:5d}  {event_case:14s} {words:5d}  "
                  f"{'ok' if not physics else 'FAILED ' + failing:7s} {release}")
    listed = [row for row in rows if row["case"] in CANDIDATE_LISTED]
    return summary_rows + listed


# ---- Release 1.5 programs on release 1.6 ------------------------------------

REGION_NAMES = {compiler.W: "W", compiler.BR: "BR", compiler.XR: "XR", compiler.XC: "XC"}


# Collects the lane vector reads issued at a distance that release 1.6 sees
# and release 1.5 does not, after a write to the same element by an earlier
# word of the same section, and whether an injection read lies between them.
class EarlyReads:
    def __init__(self, distances):
        self.distances = distances
        self.found = {}
        self.section = None

    def __call__(self, kind, data):
        if kind == "section":
            start, end, elimination = data
            self.section = (("elimination" if elimination else "solve"), start, end)
            self.writes = {}
            self.injections = []
            return
        address, cycle, injection, operations = data
        for lane, (reads, _) in operations:
            for target, _ in reads:
                if target[0] != "V":
                    continue
                for issue, written in self.writes.get(target, ()):
                    if cycle - issue in self.distances:
                        waited = any(issue < wait <= cycle for wait in self.injections)
                        key = (self.section, issue, cycle, target[1], target[2], written, address)
                        self.found[key] = self.found.get(key, False) or waited
        if injection:
            self.injections.append(cycle)
        for lane, (_, writes) in operations:
            for target in writes:
                if target[0] == "V":
                    self.writes.setdefault(target, []).append((cycle, address))


def compatibility_case(path):
    old, new = compiler.release_timing("release15"), compiler.release_timing("release16")
    collector = EarlyReads(range(new.vector_distance, old.vector_distance))
    problems = cases.replay((path, "release15"), hook=collector)
    replayed = cases.replay((path, "release16"))
    return os.path.basename(path)[:-4], collector.found, problems, replayed


def compatibility(folder, workers, listing):
    from multiprocessing import Pool
    paths = sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".hex"))
    with Pool(workers) as pool:
        results = pool.map(compatibility_case, paths, chunksize=1)
    compatible, failed, waited = [], 0, 0
    for name, found, problems, replayed in results:
        if problems:
            print(f"{name}: the release 1.5 replay fails: {problems[0]}")
            failed += 1
            continue
        if not found:
            compatible.append(name)
            if replayed:
                print(f"{name}: no early read, but the replay on release 1.6 differs: {replayed[0]}")
                failed += 1
            continue
        print(f"{name}: {len(found)} reads issued 7 or 8 cycles after a write to their element"
              f"{'' if replayed else ' (the replay on release 1.6 still matches the file)'}")
        print(f"   {'case':16s} {'section':20s} {'write':>5s} {'read':>5s}  {'element':8s} distance  words")
        for key in sorted(found, key=lambda key: (key[0][1], key[1], key[2], key[3], key[4])):
            (section, start, end), write, read, region, index, write_word, read_word = key
            element = f"{REGION_NAMES[region]}[{index}]"
            note = " after an injection read" if found[key] else ""
            print(f"   {name:16s} {section + f' {start}-{end}':20s} {write:5d} {read:5d}  {element:8s} "
                  f"{read - write:8d}  {write_word}, {read_word}{note}")
            waited += found[key]
    print()
    print(f"Release 1.5 cases without a read 7 or 8 cycles after a write to its element ({len(compatible)} of "
          f"{len(results)}), which run unchanged on release 1.6:")
    print("   " + " ".join(compatible))
    if waited:
        print(f"{waited} of those reads follow an injection read issued after their write")
    if listing:
        with open(listing, "w") as handle:
            handle.write("".join(name + "\n" for name in compatible))
    return 1 if failed else 0


# ---- Output -------------------------------------------------------------------

# The pass that runs alongside a solve is listed by how far it ends after
# the section (pass_over), which is part of the next phase and not added.
def phase_text(phases):
    return " ".join(f"{key}={'+'.join(str(v) for v in values)}" for key, values in phases.items())


def csv_row(row):
    row = dict(row)
    for key in ("quiet_phases", "event_phases"):
        row[key] = phase_text(row.get(key) or {})
    return row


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
            status.append("over 511 words")
        if row.get("physics_failures"):
            status.append(f"{row['physics_failures']} steps fail the physics check")
        print(f"{row['case']:16s} {row['lanes']:5d} {row['entries']:7d} {row['depth']:5d} "
              f"{str(row['quiet_cycles']):>6s} {str(row['event_cycles']):>6s} {row['elimination_words']:6d} "
              f"{row['solve_words']:7d} {row['total_words']:7d}  {', '.join(status) or 'ok'}")
    print()
    for row in rows:
        if row["quiet_phases"]:
            print(f"{row['case']} quiet step ({row['quiet_margin']:+d}): {phase_text(row['quiet_phases'])}")
        if row["event_phases"]:
            print(f"{row['case']} event step ({row['event_margin']:+d}): {phase_text(row['event_phases'])}")


# A map update of four devices a cycle takes one more cycle for its
# two-stage join.
def case_row(job):
    name, width = job
    import engine
    engine.CONTROL["map_update_width"] = width
    engine.CONTROL["map_update_join"] = int(width > 2)
    if name == "sep7_full":
        return full_pattern_run("sep7", circuits.sep7, 4)
    if name == "sep8_full":
        return full_pattern_run("sep8", circuits.sep8, 4)
    run = cases.CASES[name]()
    return summary(name, run.lanes, run.steps, run.programs[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", default=os.path.join("runs", "model_cycles.csv"))
    parser.add_argument("--no-full", action="store_true")
    parser.add_argument("--candidates", metavar="CSV",
                        help="evaluate the vector distance candidates on every committed case instead")
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--changes", nargs="*", help="with --candidates, evaluate these earlier changes on the "
                        "circuits of CANDIDATE_CASES instead (all when none is named)")
    parser.add_argument("--only", nargs="*", help="cases of the table, all when omitted")
    parser.add_argument("--map-width", type=int, default=2,
                        help="devices a map update cycle; above 2 the join takes a second stage")
    parser.add_argument("--compatibility", metavar="FOLDER",
                        help="list the reads of the release 1.5 case files that release 1.6 times differently")
    parser.add_argument("--list", metavar="FILE", help="with --compatibility, write the compatible cases there")
    arguments = parser.parse_args()
    if arguments.compatibility:
        return compatibility(arguments.compatibility, arguments.workers, arguments.list)
    if arguments.candidates and arguments.changes is None:
        rows = distance_table(arguments.workers)
        with open(arguments.candidates, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=CANDIDATE_FIELDS, extrasaction="ignore")
            writer.writeheader()
            writer.writerows(rows)
        return 1 if any(row["physics_failures"] for row in rows) else 0
    if arguments.candidates:
        rows = candidate_table(arguments.workers, arguments.changes or None)
        with open(arguments.candidates, "w", newline="") as handle:
            fields = ["change", "case", "lanes", "quiet_cycles", "event_cycles", "elimination_words", "solve_words",
                      "total_words", "physics_failures"]
            writer = csv.DictWriter(handle, fieldnames=fields, extrasaction="ignore")
            writer.writeheader()
            writer.writerows(rows)
        return 1 if any(row["physics_failures"] for row in rows) else 0
    # The budgets hold for source beats without gaps, so the cases with gaps
    # stay out of the table.
    names = [name for name in cases.CASES if not name.endswith("_gaps")
             and (not arguments.only or name in arguments.only)]
    jobs = [(name, arguments.map_width) for name in names]
    # The 256-entry separator patterns need four lanes and are run for
    # reference only.
    if not arguments.no_full and not arguments.only:
        jobs += [("sep7_full", arguments.map_width), ("sep8_full", arguments.map_width)]
    from multiprocessing import Pool
    with Pool(arguments.workers) as pool:
        rows = pool.map(case_row, jobs, chunksize=1)
    print_table(rows)
    os.makedirs(os.path.dirname(arguments.csv) or ".", exist_ok=True)
    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, extrasaction="ignore")
        writer.writeheader()
        writer.writerows(csv_row(row) for row in rows)
    return 1 if any(row.get("physics_failures") for row in rows) else 0


if __name__ == "__main__":
    sys.exit(main())
