#!/usr/bin/env python3
# ==== cases.py: testbench case files from the reference model ===============

import argparse
import multiprocessing
import os
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import circuits
import compiler
from compiler import LANES, PUBROW, PUBCOL, FOLDROW, FOLDCOL, PIVOT, SETR, load_packets, packet, nop_word, encode_word
from engine import Engine, ScheduleFault
from fp32 import from_float, to_float, QUIET_NAN

KIND_INFO, KIND_LOAD, KIND_GATE, KIND_SOURCE, KIND_EXPECTED, KIND_MARKER, KIND_END = range(7)


# Lane timing of the generated files: release 1.6 unless --timing names
# another release
RELEASE = "release16"
# Candidate changes of the lane timing, set only by the candidate report
CHANGES = {}


def lane_timing(lanes=LANES):
    return compiler.release_timing(RELEASE, lanes, **CHANGES)


# ---- Trace records ------------------------------------------------------------

@dataclass
class StepTrace:
    case: str
    circuit: object
    program: object
    step: int
    gate: int
    injections: list
    result: object


@dataclass
class CaseRun:
    name: str
    lanes: int
    records: list = field(default_factory=list)
    steps: list = field(default_factory=list)
    programs: list = field(default_factory=list)
    latency: int = 0
    # Steps whose results changed with the source gaps
    gap_faults: list = field(default_factory=list)


# Cycles from the set of the sticky overrun bit to the last solution beat,
# 1 to 127 in an overrun step and 0 in any other
def overrun_lead(result):
    if not result.overrun:
        return 0
    lead = result.cycles - result.overrun_set
    if not 1 <= lead <= 127:
        raise ValueError(f"overrun bit set {lead} cycles before the last beat, outside 1 to 127")
    return lead


def record(kind, data, tuser=0, tlast=0, gap=0):
    return kind << 76 | (tuser & 3) << 74 | (tlast & 1) << 73 | (gap & 0x1FF) << 64 | (data & 0xFFFFFFFFFFFFFFFF)


# ---- Runner -------------------------------------------------------------------

# With gaps, the steps run with those idle cycles before their source beats
# and are run again without them on a second engine. The file expects the
# beats of the run without gaps, since the results must not depend on the
# source timing, and the step markers carry the count with the gaps.
class Runner:
    def __init__(self, name, lanes=LANES, corrupt=False, gaps=None):
        self.run = CaseRun(name, lanes)
        self.engine = Engine(lanes=lanes, timing=lane_timing(lanes))
        self.gaps = gaps
        self.plain = Engine(lanes=lanes, timing=lane_timing(lanes)) if gaps else None
        self.corrupt = corrupt
        self.corrupted = False

    def load(self, beats, program):
        for tuser, tlast, data in beats:
            self.run.records.append(record(KIND_LOAD, data, tuser, tlast))
        self.engine.load(beats)
        if self.plain:
            self.plain.load(beats)
        if program not in self.run.programs:
            self.run.programs.append(program)
        if self.corrupt and not self.corrupted:
            lane = program.analysis.lane_of[(0, 0)]
            address = program.analysis.address_of[(0, 0)]
            stamp, factor = self.engine.banks[lane][address]
            self.engine.banks[lane][address] = [stamp + (1 << 23), factor + (1 << 23)]
            self.corrupted = True

    def step(self, circuit, program, step, gate, injections, table_gap=None, packet_beats=None):
        result = self.engine.step(gate, injections, self.gaps, table_gap, packet_beats)
        expected = result
        if self.plain:
            expected = self.plain.step(gate, injections, table_gap=table_gap, packet_beats=packet_beats)
            if expected.beats != result.beats or expected.kind != result.kind:
                self.run.gap_faults.append(step)
        records = self.run.records
        marker = expected.kind | (table_gap or 0) << 16 | (result.cycles & 0xFFFF) << 32 | (self.run.latency & 0xFF) << 48 \
            | int(result.late) << 56 | overrun_lead(result) << 57
        records.append(record(KIND_MARKER, marker))
        records.append(record(KIND_GATE, gate))
        beats = max(1, (circuit.node_count + 1) // 2) if packet_beats is None else packet_beats
        gaps = self.gaps or []
        for index in range(beats):
            low = injections[2 * index] if 2 * index < len(injections) else 0
            high = injections[2 * index + 1] if 2 * index + 1 < len(injections) else 0
            gap = gaps[index] if index < len(gaps) else 0
            records.append(record(KIND_SOURCE, low | high << 32, 0, int(index == beats - 1), gap))
        for tuser, tlast, data in expected.beats:
            records.append(record(KIND_EXPECTED, data, tuser, tlast))
        self.run.steps.append(StepTrace(self.run.name, circuit, program, step, gate, injections, result))
        return result

    def transient(self, circuit, program, steps, transient=None, first=0):
        transient = transient or circuits.Transient(circuit)
        for step in range(first, first + steps):
            injections = [from_float(value) for value in transient.injections(step)]
            result = self.step(circuit, program, step, circuit.gate_bits(step), injections)
            transient.advance([to_float(value) for value in result.voltages])
        return transient

    def finish(self):
        self.run.records.append(record(KIND_END, 0))
        depth = max((program.analysis.depth for program in self.run.programs if program is not None), default=0)
        info = self.run.lanes | len(self.run.steps) << 16 | min(depth, 0xFF) << 32
        self.run.records.insert(0, record(KIND_INFO, info))
        return self.run


_programs = {}


def compiled(circuit, lanes=LANES, fuse=None):
    key = (circuit.name, lanes, id(circuit), fuse, RELEASE, tuple(sorted(CHANGES.items())))
    if key not in _programs:
        _programs[key] = compiler.compile_circuit(circuit, lanes=lanes, timing=lane_timing(lanes), fuse=fuse)
    return _programs[key]


# ---- Converter cases ----------------------------------------------------------

def converter_case(name, circuit, lanes=LANES, corrupt=False, gaps=None):
    runner = Runner(name, lanes, corrupt, gaps)
    program = compiled(circuit, lanes)
    runner.load(load_packets(program), program)
    runner.transient(circuit, program, circuit.steps)
    return runner.finish()


def case_workload(corrupt=False):
    return converter_case("workload", circuits.inverter(steps=200), corrupt=corrupt)


def case_rectifier(corrupt=False):
    return converter_case("rectifier", circuits.rectifier(steps=120), corrupt=corrupt)


def case_buck(corrupt=False):
    return converter_case("buck", circuits.buck(steps=60), corrupt=corrupt)


def case_folds(corrupt=False):
    return converter_case("folds", circuits.folds(steps=64), corrupt=corrupt)


def case_overrun(corrupt=False):
    return converter_case("overrun", circuits.overrun(steps=40), corrupt=corrupt)


def case_hub(corrupt=False):
    return converter_case("hub", circuits.hub(steps=24), corrupt=corrupt)


def case_sep7(corrupt=False):
    return converter_case("sep7", circuits.sep7(steps=24), corrupt=corrupt)


def case_sep8(corrupt=False):
    return converter_case("sep8", circuits.sep8(steps=24), corrupt=corrupt)


def case_lanes3(corrupt=False):
    return converter_case("lanes3_192", circuits.lanes3(steps=24), corrupt=corrupt)


# ---- Source gaps --------------------------------------------------------------

# Ten idle cycles before source beats 1 to 4 of every step hold the words
# that read INJ[2] to INJ[9] far past their usual arrival.
DIRECTED_GAPS = [0, 10, 10, 10, 10]


def case_workload_gaps(corrupt=False):
    return converter_case("workload_gaps", circuits.inverter(steps=24), corrupt=corrupt, gaps=DIRECTED_GAPS)


def case_sep7_gaps(corrupt=False):
    return converter_case("sep7_gaps", circuits.sep7(steps=24), corrupt=corrupt, gaps=DIRECTED_GAPS)


def case_sep8_gaps(corrupt=False):
    return converter_case("sep8_gaps", circuits.sep8(steps=24), corrupt=corrupt, gaps=DIRECTED_GAPS)


# ---- Arithmetic corner cases --------------------------------------------------

def raw_bits(value):
    if isinstance(value, float):
        return from_float(value)
    return value & 0xFFFFFFFF


def case_arith(corrupt=False):
    circuit = circuits.arithmetic()
    runner = Runner("arith", corrupt=corrupt)
    program = compiled(circuit)
    runner.load(load_packets(program), program)
    for step in range(circuit.steps):
        injections = [raw_bits(circuit.raw_injections[node][step]) for node in range(circuit.node_count)]
        runner.step(circuit, program, step, circuit.gate_bits(step), injections)
    return runner.finish()


# ---- Lane latency -------------------------------------------------------------

# The elimination below is written by hand around the diagonal (stamp 2.0),
# with every dependency at its distance or one cycle short of it, each
# taken from the lane timing. FOLDROW and FOLDCOL take the factor as the
# addend at the accumulate distance, PUBROW, PUBCOL and PIVOT read it from
# the bank at the lane latency, and the exchange writes are seen at the
# vector distance. The pivot must read 20. A lane that sees a write one
# cycle early or late gives another pivot, and so another voltage.
def latency_chain(timing):
    vector, addend, bank = timing.vector_distance, timing.accumulate_distance, timing.lane_latency
    steps = [(0, PUBROW), (vector, FOLDROW), (addend, FOLDROW), (bank - addend, PUBCOL), (vector, FOLDCOL),
             (addend - 1, FOLDROW), (bank - 1, PUBROW), (vector - 1, FOLDROW), (addend, FOLDROW), (bank, PIVOT),
             (timing.reciprocal_distance, SETR)]
    chain, issue = [], 0
    for delay, cls in steps:
        issue += delay
        chain.append((issue, cls))
    return chain


def latency_elimination(program, lanes):
    lane = program.analysis.lane_of[(0, 0)]
    address = program.analysis.address_of[(0, 0)]
    chain = latency_chain(program.timing)
    words, cycle = [], 0
    for issue, cls in chain:
        if issue > cycle:
            words.append(nop_word(issue - cycle - 1))
        words.append(encode_word(cls, 0, 0, {lane: address << 4}, lanes))
        cycle = issue + 1
    return words


def case_latency(corrupt=False):
    circuit = circuits.single_node(2.0, steps=4)
    lanes = LANES
    # The hand-made elimination holds no forward substitution.
    program = compiled(circuit, lanes, fuse=False)
    elimination = latency_elimination(program, lanes)
    solve = program.solve.words
    schedule = elimination + solve
    config = list(program.config)
    config[3:8] = [0, len(elimination), len(elimination), len(schedule), len(elimination)]
    runner = Runner("latency", lanes, corrupt)
    runner.run.latency = program.timing.lane_latency
    beats = packet(4, config) + packet(3, program.node_table)
    for lane, bank in enumerate(program.banks):
        beats += packet(0, [stamp << 32 | factor for stamp, factor in bank], lane)
    for lane, index in enumerate(program.indexes):
        beats += packet(1, index, lane)
    beats += packet(5, program.conductances) + packet(2, schedule)
    runner.load(beats, program)
    for step in range(circuit.steps):
        injections = [from_float(12.0 + step)]
        runner.step(circuit, program, step, 0, injections)
    return runner.finish()


# ---- Loads mid-run ------------------------------------------------------------

def case_load(corrupt=False):
    runner = Runner("load", corrupt=corrupt)
    first = circuits.buck(steps=12)
    program = compiled(first)
    runner.load(load_packets(program, factor=QUIET_NAN), program)
    transient = runner.transient(first, program, 12)

    # stamp change: a heavier load on the same pattern
    changed = circuits.buck(steps=12)
    for branch in changed.branches:
        if branch.kind == "G" and branch.output:
            branch.value = 1.0
    changed_program = compiled(changed)
    if changed_program.schedule != program.schedule:
        raise RuntimeError("stamp change altered the schedule")
    beats = []
    for lane, bank in enumerate(changed_program.banks):
        beats += packet(0, [stamp << 32 | factor for stamp, factor in bank], lane)
    beats += packet(5, changed_program.conductances)
    runner.load(beats, changed_program)
    transient.circuit = changed
    runner.transient(changed, changed_program, 12, transient, first=12)

    # node table rewritten alone, same contents
    runner.load(packet(3, changed_program.node_table), changed_program)
    runner.transient(changed, changed_program, 4, transient, first=24)

    # a different circuit
    other = circuits.rectifier(steps=16)
    other_program = compiled(other)
    runner.load(load_packets(other_program), other_program)
    runner.transient(other, other_program, 16)
    return runner.finish()


# sep8 step 5 runs two eliminations. Its gate beat comes a few cycles after a
# rewrite of the node table, while the event unit still copies it.
TABLE_LOAD_GAP = 3


def case_sep8_table(corrupt=False, gap=TABLE_LOAD_GAP):
    circuit = circuits.sep8(steps=24)
    runner = Runner("sep8_table", corrupt=corrupt)
    program = compiled(circuit)
    runner.load(load_packets(program), program)
    transient = runner.transient(circuit, program, 5)
    runner.load(packet(3, program.node_table), program)
    injections = [from_float(value) for value in transient.injections(5)]
    result = runner.step(circuit, program, 5, circuit.gate_bits(5), injections, table_gap=gap)
    transient.advance([to_float(value) for value in result.voltages])
    runner.transient(circuit, program, 3, transient, first=6)
    return runner.finish()


# ---- Standalone classes and restores -----------------------------------------

# The compiler writes the elimination in ELIM words and relies on the restored
# bits. This case runs one circuit with the single-operation classes and one
# with ELIM words, both restoring every factor, so that these forms are
# covered too.
def case_classes(corrupt=False):
    runner = Runner("classes", corrupt=corrupt)
    first = circuits.buck(steps=16)
    program = compiler.compile_circuit(first, timing=lane_timing(), standalone=True, restoring=True)
    runner.load(load_packets(program), program)
    runner.transient(first, program, 16)
    second = circuits.rectifier(steps=24)
    program = compiler.compile_circuit(second, timing=lane_timing(), restoring=True)
    runner.load(load_packets(program), program)
    runner.transient(second, program, 24)
    return runner.finish()


CASES = {
    "workload": case_workload,
    "rectifier": case_rectifier,
    "buck": case_buck,
    "folds": case_folds,
    "overrun": case_overrun,
    "hub": case_hub,
    "sep7": case_sep7,
    "sep8": case_sep8,
    "lanes3_192": case_lanes3,
    "workload_gaps": case_workload_gaps,
    "sep7_gaps": case_sep7_gaps,
    "sep8_gaps": case_sep8_gaps,
    "arith": case_arith,
    "latency": case_latency,
    "load": case_load,
    "sep8_table": case_sep8_table,
    "classes": case_classes,
}
CASES.update(__import__("cases_extra").extra_cases(Runner, compiled, lane_timing, writing=__name__ == "__main__"))


# Cases added in release 1.6, which the release 1.5 set does not hold
RELEASE16_CASES = ["vector_forward", "ignored_forward"]


def release_cases(release):
    return [name for name in CASES if release != "release15" or name not in RELEASE16_CASES]


# ---- Files --------------------------------------------------------------------

README = """\
.. ===========================================================================
.. README.rst : generated testbench case files
.. ===========================================================================

Testbench case files
====================

The ``.hex`` files in this folder are generated by ``model/cases.py`` from the
reference model for three lanes and must not be edited by hand. Rebuild them
with ``python3 model/cases.py --out tests/cases``. The record format is given
in Logone-NSV Solver Engine: Testbench, section 1.

.. table:: Cases

{table}
"""

# The release 1.5 files stay in a folder of their own, so that the bench can
# run the programs of that release on the current engine.
README_RELEASE15 = """\
.. ===========================================================================
.. README.rst : generated release 1.5 case files
.. ===========================================================================

Release 1.5 case files
======================

The ``.hex`` files in this folder are the case files of release 1.5, whose
lane sees a vector write 9 cycles after its producer issued (7 in release
1.6). They are generated by ``model/cases.py`` from the reference model for
three lanes with the lane timing of release 1.5 and must not be edited by
hand. Rebuild them with
``python3 model/cases.py --timing release15 --out tests/cases/release15``.
``python3 model/cases.py --verify tests/cases`` replays them with that timing.
``compatible.txt`` lists the cases without a lane read issued 7 or 8
cycles after a write to its element, which keep their results on a release
1.6 engine. It is generated by ``python3 model/report.py --compatibility
tests/cases/release15 --list tests/cases/release15/compatible.txt``.

.. table:: Cases

{table}
"""

READMES = {"release16": README, "release15": README_RELEASE15}


def write_case(run, folder):
    path = os.path.join(folder, run.name + ".hex")
    with open(path, "w") as handle:
        for value in run.records:
            handle.write(f"{value:020x}\n")
    return path


def case_table(runs):
    rows = [("File", "Lanes", "Steps", "Records")]
    for run in runs:
        rows.append((run.name + ".hex", str(run.lanes), str(len(run.steps)), str(len(run.records))))
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [rule]
    lines.append("   " + "  ".join(rows[0][c].ljust(widths[c]) for c in range(4)).rstrip())
    lines.append(rule)
    for row in rows[1:]:
        lines.append("   " + "  ".join(row[c].ljust(widths[c]) for c in range(4)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


# ---- Replay -------------------------------------------------------------------

def fields(value):
    return value >> 76 & 0xF, value >> 74 & 3, value >> 73 & 1, value & 0xFFFFFFFFFFFFFFFF, value >> 64 & 0x1FF


# Replays a case file on a fresh engine and compares every expected beat and
# step marker, so that the file alone reproduces the model's results.
def replay(job, hook=None):
    path, release = job
    with open(path) as handle:
        records = [fields(int(line, 16)) for line in handle if line.strip()]
    if not records or records[0][0] != KIND_INFO:
        return [f"{path}: first record is not kind 0"]
    lanes = records[0][3] & 0xF
    engine = Engine(lanes=lanes, timing=compiler.release_timing(release, lanes))
    engine.access_hook = hook
    problems = []
    load, sources, gaps, expected, marker, gate = [], [], [], [], None, None

    def finish_step():
        nonlocal load, sources, gaps, expected, marker, gate
        if marker is None:
            return
        if load:
            engine.load(load)
            load = []
        values = []
        for data in sources:
            values += [data & 0xFFFFFFFF, data >> 32]
        try:
            result = engine.step(gate, values, gaps, marker >> 16 & 0xFFFF or None, len(sources))
        except ScheduleFault as fault:
            problems.append(f"{path}: schedule refused at marker {marker:#x}: {fault}")
            sources, gaps, expected, marker, gate = [], [], [], None, None
            return
        if result.kind != marker & 3 or result.cycles != (marker >> 32 & 0xFFFF) or result.late != bool(marker >> 56 & 1) \
                or overrun_lead(result) != marker >> 57:
            problems.append(f"{path}: step marker {marker:#x} against kind {result.kind} cycles {result.cycles}"
                            f" late {int(result.late)} overrun lead {overrun_lead(result)}")
        if [(t, l, d) for t, l, d in result.beats] != expected:
            problems.append(f"{path}: solution beats differ at marker {marker:#x}")
        sources, gaps, expected, marker, gate = [], [], [], None, None

    for kind, tuser, tlast, data, gap in records[1:]:
        if kind == KIND_LOAD:
            if marker is not None:
                finish_step()
            load.append((tuser, tlast, data))
        elif kind == KIND_MARKER:
            finish_step()
            if load:
                engine.load(load)
                load = []
            marker = data
        elif kind == KIND_GATE:
            gate = data
        elif kind == KIND_SOURCE:
            sources.append(data)
            gaps.append(gap)
        elif kind == KIND_EXPECTED:
            expected.append((tuser, tlast, data))
        elif kind == KIND_END:
            finish_step()
    return problems


# A folder named after a release replays with that release's timing, and
# every such subfolder is replayed with the folder. Any other folder takes
# the timing given.
def folder_jobs(folder, release):
    release = os.path.basename(os.path.normpath(folder)) if os.path.basename(os.path.normpath(folder)) \
        in compiler.RELEASES else release
    names = sorted(name for name in os.listdir(folder) if name.endswith(".hex"))
    jobs = [(os.path.join(folder, name), release) for name in names]
    for sub in sorted(os.listdir(folder)):
        if sub in compiler.RELEASES and os.path.isdir(os.path.join(folder, sub)):
            subjobs = folder_jobs(os.path.join(folder, sub), sub)
            if not subjobs:
                raise SystemExit(f"{os.path.join(folder, sub)}: no case files")
            jobs += subjobs
    return jobs


def verify(folder, workers=1, release=RELEASE):
    failed = 0
    jobs = folder_jobs(folder, release)
    with multiprocessing.Pool(workers) as pool:
        results = pool.map(replay, jobs, chunksize=1)
    for (path, timing), problems in zip(jobs, results):
        failed += bool(problems)
        name = os.path.relpath(path, folder)
        print(f"{name:28s} {timing:10s} " + ("ok" if not problems else "; ".join(problems[:3])))
    print(f"{len(jobs) - failed} passed, {failed} failed")
    return 1 if failed or not jobs else 0


# Runs one case in a worker and writes its file. The runs hold circuits
# with closures, so only a summary comes back.
@dataclass
class Written:
    name: str
    lanes: int
    steps: list
    records: list
    gap_faults: list


def make_case(job):
    global RELEASE
    name, folder, RELEASE = job
    run = CASES[name]()
    write_case(run, folder)
    return Written(run.name, run.lanes, [step.step for step in run.steps], [0] * len(run.records), run.gap_faults)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--verify", metavar="FOLDER")
    parser.add_argument("--workers", type=int, default=1)
    parser.add_argument("--timing", choices=sorted(compiler.RELEASES), default=RELEASE,
                        help="lane timing of the release whose case files are written or replayed")
    arguments = parser.parse_args()
    if arguments.verify:
        return verify(arguments.verify, arguments.workers, arguments.timing)
    os.makedirs(arguments.out, exist_ok=True)
    names = [name for name in release_cases(arguments.timing) if not arguments.only or name in arguments.only]
    with multiprocessing.Pool(arguments.workers) as pool:
        runs = pool.map(make_case, [(name, arguments.out, arguments.timing) for name in names], chunksize=1)
    for run in runs:
        print(f"{run.name:12s} {len(run.steps):4d} steps {len(run.records):6d} records")
    if not arguments.only:
        with open(os.path.join(arguments.out, "README.rst"), "w") as handle:
            handle.write(READMES[arguments.timing].format(table=case_table(runs)))
    faults = [(run.name, run.gap_faults) for run in runs if run.gap_faults]
    for name, steps in faults:
        print(f"{name}: the source gaps change the results of steps {', '.join(map(str, steps))}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
