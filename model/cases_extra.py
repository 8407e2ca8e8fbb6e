# ==== cases_extra.py: node map edges, special values, state fill ==========

import dataclasses
import math
import random

import circuits
from circuits import Circuit, GROUND, buck
from compiler import (LANES, PARTIAL_COUNT, VLD, VLDREP, VMUL, VADD, VST, PADD, W, INJ, BR, XR, XC, BG, NEGATE,
                      encode_word, nop_word, packet, load_packets, decode, ELIM, PIVOT, SETR, RESTORE, FIN, MACF,
                      FIN_RECIPROCAL, ELIM_CODES, Section, compile_circuit, build_program, NOP, mark_word,
                      NOP_WAIT_MAX, NODE_LIMIT, BRANCH_LIMIT, PUBSCALE, UPDATE, PUBROW)
from fp32 import from_float, to_float, fma, NEGATIVE_ZERO


# ---- Wide node map ------------------------------------------------------------

# Node 17 and the pair 18, 19 form islands that only a switch grounds, so
# 17 and 18 are each the lowest node of a floating group while that switch
# is open. Device 19, the last of 20, grounds node 20, which is then a leaf
# of the peel with one tree device. Every device ends at ground, so the last
# label join of an update is always one with ground.
def wide(steps=24):
    circuit = Circuit("wide", 22)
    for node in range(17):
        circuit.resistor(node, GROUND, 2.0 + 0.5 * (node % 4))
        if node:
            circuit.resistor(node - 1, node, 1.0 + 0.25 * (node % 3))
        circuit.current_source(node, GROUND, lambda step, node=node: 2.0 * math.sin(step / 3.0 + node))
    circuit.resistor(17, 21, 4.0)
    circuit.current_source(17, GROUND, lambda step: 0.8 * math.sin(step / 2.0) - 0.4)
    circuit.current_source(21, GROUND, lambda step: 1.5 + math.cos(step))
    circuit.resistor(18, 19, 5.0)
    circuit.current_source(18, GROUND, lambda step: 0.7 - 0.1 * step)
    circuit.current_source(19, GROUND, lambda step: 0.3 * step - 1.0)
    circuit.resistor(16, 20, 3.0)
    circuit.resistor(20, GROUND, 6.0)
    circuit.current_source(20, GROUND, lambda step: 4.0 * math.sin(step / 2.0) + 0.5)

    for node in range(17):
        circuit.switch(node, GROUND, node, name=f"short{node}")
    circuit.switch(17, GROUND, 17, name="ground_single")
    circuit.switch(19, GROUND, 18, name="ground_pair")
    circuit.switch(20, GROUND, 19, name="ground_leaf")

    # The island switches change at every step, so that a floating group
    # follows an update that grounded it.
    rng = random.Random(19)
    ladder = [rng.getrandbits(17) & rng.getrandbits(17) for _ in range(steps)]
    islands = [0b011, 0b100, 0b111, 0b000, 0b101, 0b010, 0b110, 0b001]

    def gates(step):
        bits = ladder[step] | islands[step % len(islands)] << 17
        return bits | (step & 1)

    circuit.gates = gates
    circuit.steps = steps
    return circuit


def case_wide(runner_class, compiled, corrupt=False):
    circuit = wide()
    runner = runner_class("wide", LANES, corrupt)
    program = compiled(circuit, LANES)
    runner.load(load_packets(program), program)
    runner.transient(circuit, program, circuit.steps)
    return runner.finish()


# ---- Floating pairs -----------------------------------------------------------

# Every even node from 2 to 22 leads a pair that only its switch grounds.
# A pair is grounded in one update and floats in a later one, so each of
# these nodes becomes the lowest node of a floating group after an update in
# which node 0 led its group.
def islands(steps=24, seed=29):
    circuit = Circuit("islands", 24)
    circuit.resistor(0, GROUND, 2.0)
    circuit.resistor(0, 1, 1.5)
    circuit.resistor(1, GROUND, 3.0)
    circuit.current_source(0, GROUND, lambda step: math.sin(step / 2.0))
    circuit.current_source(1, GROUND, lambda step: 0.5 - 0.05 * step)
    leaders = list(range(2, 24, 2))
    for leader in leaders:
        circuit.resistor(leader, leader + 1, 1.0 + 0.25 * (leader % 5))
        circuit.current_source(leader, GROUND, lambda step, node=leader: math.sin(step / 3.0 + node))
        circuit.current_source(leader + 1, GROUND, lambda step, node=leader: 0.5 * math.cos(step / 2.0 + node))
    for index, leader in enumerate(leaders):
        circuit.switch(leader + 1, GROUND, index, name=f"ground{leader}")

    rng = random.Random(seed)
    pattern = [rng.getrandbits(len(leaders)) for _ in range(steps)]
    circuit.gates = lambda step: pattern[step]
    circuit.steps = steps
    return circuit


def case_islands(runner_class, compiled, corrupt=False):
    circuit = islands()
    runner = runner_class("islands", LANES, corrupt)
    program = compiled(circuit, LANES)
    runner.load(load_packets(program), program)
    runner.transient(circuit, program, circuit.steps)
    return runner.finish()


# ---- Full device table --------------------------------------------------------

# The separator patterns with all 32 devices and 32 outputs. Fifteen
# switches lie in parallel with leaf_short, each on a gate bit of its own
# that closes with it, and fourteen diodes lie across the same node in both
# directions. leaf_short is held closed, so node 0 stays at ground, the
# diodes see a zero drop and stay open, and every step tests all of them.
# The pattern and the program are those of the plain separator.
EXTRA_SWITCHES = 15
EXTRA_DIODES = 14


def full_devices(circuit):
    circuit.name += "_devices"
    for index in range(EXTRA_SWITCHES):
        circuit.switch(0, GROUND, 2 + index, name=f"parallel{index}")
    for index in range(EXTRA_DIODES):
        if index % 2:
            circuit.diode(0, GROUND, name=f"blocking{index}")
        else:
            circuit.diode(GROUND, 0, name=f"blocking{index}")
    base = circuit.gates
    extra = ((1 << EXTRA_SWITCHES) - 1) << 2
    circuit.gates = lambda step: base(step) | 1 | extra
    if circuit.name == "sep7_devices":
        circuit.order = device_order(circuit)
    return circuit


# The separators next to the device leaves go last among the separators, so
# that the residuals of the device leaves, and with them the device pass,
# finish two levels before the backward substitution does. sep7 has two
# separators away from the device leaves. sep8 has only the excluded one and
# one more, which gains nothing and lengthens the elimination, so sep8 keeps
# its order.
def device_order(circuit):
    order = list(circuit.order)
    last_leaf = order.index(2)
    leaves, separators = order[:last_leaf + 1], order[last_leaf + 1:]
    near = set()
    for branch in circuit.branches:
        for node, other in ((branch.a, branch.b), (branch.b, branch.a)):
            if node in (0, 1, 2) and other in separators:
                near.add(other)
    return leaves + [n for n in separators if n not in near] + [n for n in separators if n in near]


def case_devices(runner_class, compiled, pattern, corrupt=False):
    circuit = full_devices(getattr(circuits, pattern)())
    runner = runner_class(circuit.name, LANES, corrupt)
    program = compiled(circuit, LANES)
    runner.load(load_packets(program), program)
    runner.transient(circuit, program, circuit.steps)
    return runner.finish()


# ---- Special operands in every lane -------------------------------------------

# Lane l works on INJ[6l] to INJ[6l + 5]. Operation j loads P[j] from
# INJ[6l + j] and then combines it with INJ[6l + (j + 1) mod 6], so the
# injection is operand A of the lane's multiply-add. The results go to
# W[6l + j].
SPECIAL_OPERATIONS = [(VMUL, 0), (VMUL, NEGATE), (VADD, 0), (VADD, NEGATE), (VMUL, 0), (VADD, 0)]

SPECIAL_VALUES = [
    0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001, 0xFFC00123,
    from_float(0.5), from_float(-0.75), 0x00000000, 0x80000000, 0x00400000, 0x80000001,
    0x00800000, 0x7F000000, 0x7F7FFFFF, from_float(1.0), from_float(-3.0), from_float(1e-30),
]

INFINITE = (0x7F800000, 0xFF800000)


def special_schedule():
    words, cycle = [], 0

    def issue(at, word):
        nonlocal cycle
        if at > cycle:
            words.append(nop_word(at - cycle - 1))
        words.append(word)
        cycle = at + 1

    for j in range(6):
        slots = {lane: (6 * lane + j) << 4 | j for lane in range(LANES)}
        issue(cycle, encode_word(VLD, 0, INJ, slots, LANES))
    start = cycle + 9
    for j, (cls, negate) in enumerate(SPECIAL_OPERATIONS):
        slots = {lane: (6 * lane + (j + 1) % 6) << 4 | j for lane in range(LANES)}
        issue(max(cycle, start), encode_word(cls, 0, INJ | negate, slots, LANES))
    start = cycle + 9
    for j in range(6):
        slots = {lane: (6 * lane + j) << 4 | j for lane in range(LANES)}
        issue(max(cycle, start), encode_word(VST, 0, W, slots, LANES))
    return words


# Infinities are drawn more often than the other values, so that they meet
# every kind of partner in a few steps.
def special_value(rng):
    return rng.choice(INFINITE) if rng.random() < 0.3 else rng.choice(SPECIAL_VALUES)


def special_injections(steps, seed=29):
    rng = random.Random(seed)
    return [[special_value(rng) for _ in range(24)] for _ in range(steps)]


# An infinite A with a B below one, a zero B, or an infinite C of the other
# sign must each reach every lane at least once.
def special_coverage(injections):
    seen = {(lane, kind) for lane in range(LANES) for kind in ("small", "zero", "cancel")}
    for values in injections:
        for lane in range(LANES):
            for j, (cls, negate) in enumerate(SPECIAL_OPERATIONS):
                b = values[6 * lane + j]
                a = values[6 * lane + (j + 1) % 6] ^ (0x80000000 if negate else 0)
                if a not in INFINITE:
                    continue
                if cls == VMUL and b & 0x7F800000 == 0:
                    seen.discard((lane, "zero"))
                elif cls == VMUL and b & 0x7FFFFFFF < 0x3F800000:
                    seen.discard((lane, "small"))
                elif cls == VADD and b == (a ^ 0x80000000):
                    seen.discard((lane, "cancel"))
    return seen


def case_specials(runner_class, steps=16):
    # Only the nodes that the lanes write are outputs, since W is not
    # cleared by reset.
    nodes = 6 * LANES
    circuit = Circuit("specials", nodes)
    injections = [values[:nodes] for values in special_injections(steps)]
    missing = special_coverage(injections)
    if missing:
        raise RuntimeError(f"specials: operand pairs not covered: {sorted(missing)}")
    schedule = special_schedule()
    config = [nodes, 0, 0, 0, 0, 0, len(schedule)]
    node_table = [0] * 32 + [31] * 24
    runner = runner_class("specials", LANES)
    runner.load(packet(4, config) + packet(3, node_table) + packet(2, schedule), None)
    for step in range(steps):
        runner.step(circuit, None, step, 0, injections[step])
    return runner.finish()


# ---- EVENT_SOLVE outside the solve section ------------------------------------

# The buck program runs with EVENT_SOLVE below SOLVE_START (0, as a host
# that never writes register 7 leaves it) and then above SOLVE_END. Each
# write clears factors_valid, so each part starts with an elimination, and
# the whole solve section must follow it.
def case_event_solve(runner_class, compiled, corrupt=False):
    circuit = buck(steps=16)
    program = compiled(circuit, LANES)
    if program.config[7] == program.config[5]:
        raise RuntimeError("event_solve: the buck program holds no forward substitution in its elimination")
    runner = runner_class("event_solve", LANES, corrupt)
    runner.load(load_packets(program), program)
    transient = None
    for part, event_solve in enumerate((0, 511)):
        config = list(program.config)
        config[7] = event_solve
        runner.load(packet(4, config), program)
        transient = runner.transient(circuit, program, 8, transient, first=8 * part)
    return runner.finish()


# ---- State fill ---------------------------------------------------------------

# A core reset leaves W, BR, XR, XC and the partial sums as they are. This
# program loads every partial sum of every lane from the injections, which
# are random bit patterns, and stores them into every element of those
# regions, so that the case that follows a reset starts from random state.
def fill_schedule():
    words = []
    for register in range(PARTIAL_COUNT):
        slots = {lane: (register + 8 * lane) % 24 << 4 | register for lane in range(LANES)}
        words.append(encode_word(VLD, 0, INJ | (NEGATE if register % 2 else 0), slots, LANES))
    words.append(nop_word(8))
    regions = [(W, 24, 0), (XR, 24, 4), (XC, 24, 8), (BR, 32, 2)]
    for region, size, offset in regions:
        per_lane = (size + LANES - 1) // LANES
        for word in range(per_lane):
            slots = {}
            for lane in range(LANES):
                element = per_lane * lane + word
                if element < size:
                    slots[lane] = element << 4 | (word + offset) % PARTIAL_COUNT
            words.append(encode_word(VST, 0, region, slots, LANES))
    return words


def case_fill(runner_class, steps=8, seed=41):
    nodes, branches = 24, 32
    circuit = Circuit("fill", nodes)
    rng = random.Random(seed)
    schedule = fill_schedule()
    config = [nodes, branches, 0, 0, 0, 0, len(schedule), 0]
    node_table = [0] * 32 + [31] * 24
    runner = runner_class("fill", LANES)
    runner.load(packet(4, config) + packet(3, node_table) + packet(2, schedule), None)
    for step in range(steps):
        runner.step(circuit, None, step, 0, [rng.getrandbits(32) for _ in range(nodes)])
    return runner.finish()


# The specials and the fill have no circuit for the float64 physics check, so
# they are offered only when cases.py itself runs to write the case files.
def extra_cases(runner_class, compiled, lane_timing, writing=False):
    cases = {"wide": lambda corrupt=False: case_wide(runner_class, compiled, corrupt),
             "islands": lambda corrupt=False: case_islands(runner_class, compiled, corrupt),
             "event_solve": lambda corrupt=False: case_event_solve(runner_class, compiled, corrupt),
             "sep7_devices": lambda corrupt=False: case_devices(runner_class, compiled, "sep7", corrupt),
             "sep8_devices": lambda corrupt=False: case_devices(runner_class, compiled, "sep8", corrupt)}
    cases.update(overlap_cases(runner_class, compiled))
    cases["sweep"] = lambda corrupt=False: case_sweep(runner_class, lane_timing(), "sweep", 2, corrupt)
    cases["pivot_end"] = lambda corrupt=False: case_sweep(runner_class, lane_timing(), "pivot_end", 0, corrupt)
    cases["wide_closed"] = lambda corrupt=False: case_simple(runner_class, compiled, wide_closed(), corrupt)
    cases["islands_order"] = lambda corrupt=False: case_simple(runner_class, compiled, islands_order(), corrupt)
    cases["listed24"] = lambda corrupt=False: case_simple(runner_class, compiled, listed24(), corrupt)
    cases["ground_ends"] = lambda corrupt=False: case_ground_ends(runner_class, compiled, corrupt)
    cases["elim_marks"] = lambda corrupt=False: case_elim_marks(runner_class, compiled, corrupt=corrupt)
    cases["floating_chain"] = lambda corrupt=False: case_simple(runner_class, compiled, floating_chain(), corrupt)
    cases["diode_state"] = lambda corrupt=False: case_diode_state(runner_class, compiled, corrupt)
    cases["empty_solve"] = lambda corrupt=False: case_empty_solve(runner_class, compiled, "empty_solve", False, corrupt)
    cases["solve_end"] = lambda corrupt=False: case_empty_solve(runner_class, compiled, "solve_end", True, corrupt)
    if writing:
        cases["specials"] = lambda corrupt=False: case_specials(runner_class)
        cases["fill"] = lambda corrupt=False: case_fill(runner_class)
        cases["peel_specials"] = lambda corrupt=False: case_peel_specials(runner_class, compiled)
        cases["pivot_specials"] = lambda corrupt=False: case_pivot_specials(runner_class, lane_timing())
        cases["port_edges"] = lambda corrupt=False: case_port_edges(runner_class)
        cases["restore_elim"] = lambda corrupt=False: case_restore_elim(runner_class, compiled)
        cases["ignored_writes"] = lambda corrupt=False: case_ignored_writes(runner_class, lane_timing())
        cases["elim_branches"] = lambda corrupt=False: case_elim_branches(runner_class, compiled)
        cases["vector_forward"] = lambda corrupt=False: case_vector_forward(runner_class, lane_timing())
        cases["ignored_forward"] = lambda corrupt=False: case_ignored_forward(runner_class, lane_timing())
        cases["product_bits"] = lambda corrupt=False: case_product_bits(runner_class, lane_timing())
        cases["injection_waits"] = lambda corrupt=False: case_injection_waits(runner_class, lane_timing())
    return cases


# ---- Control-phase overlap ----------------------------------------------------

# The separator pattern of sep7 with lighter leaves, so that the copies of
# three merged leaf pairs still fit three lanes and the host's order stays
# eight levels deep. Diodes from leaves 2, 4
# and 6 into leaves 3, 5 and 7 conduct on every step, so every quiet step
# reads residuals of merged nodes, which wait for the copy of the
# representative's voltage. With leaf_short, 15 switches in parallel with
# it and 13 diodes across it there are 32 devices and 32 outputs.
CONDUCTING_PAIRS = [(2, 3), (4, 5), (6, 7)]


def conducting(steps=24):
    circuit = circuits.separator("conducting", 17, 7, circuits.spread_degrees(17, 40), excluded=1, seed=8,
                                 steps=steps)
    circuit.devices = []
    circuit.switch(0, GROUND, 0, name="leaf_short")
    for anode, cathode in CONDUCTING_PAIRS:
        circuit.diode(anode, cathode, name=f"pair{anode}")
        circuit.current_source(anode, GROUND, lambda step: 6.0)
    for index in range(EXTRA_SWITCHES):
        circuit.switch(0, GROUND, 1 + index, name=f"parallel{index}")
    for index in range(32 - 4 - EXTRA_SWITCHES):
        if index % 2:
            circuit.diode(0, GROUND, name=f"blocking{index}")
        else:
            circuit.diode(GROUND, 0, name=f"blocking{index}")
    circuit.gates = lambda step: (1 << (EXTRA_SWITCHES + 1)) - 1
    paired = [node for pair in CONDUCTING_PAIRS for node in pair]
    circuit.order = [n for n in range(17) if n not in paired and n != 0] + [0] + paired + list(range(17, 24))
    return circuit


# sep8 with the 14 extra diodes in parallel with the clamp, so that on the
# first step after the reset, with every diode blocking, 15 open diodes
# wait for the voltage of node 2.
def sep8_open(steps=24):
    circuit = circuits.sep8(steps=steps)
    circuit.name = "sep8_open"
    for index in range(EXTRA_SWITCHES):
        circuit.switch(0, GROUND, 2 + index, name=f"parallel{index}")
    for index in range(EXTRA_DIODES):
        circuit.diode(GROUND, 2, name=f"clamp{index}")
    base = circuit.gates
    extra = ((1 << EXTRA_SWITCHES) - 1) << 2
    circuit.gates = lambda step: base(step) | 1 | extra
    return circuit


# Switch k0 joins node 1 to node 3 and diode k1 grounds node 3, so the peel
# order is (k0, 1, 3) and then (k1, 3, ground). The injections give XR[1]
# and XR[3] opposite signs, and the diode's current, XR[1] + XR[3], has the
# sign of XR[1], so a peel that read XR[3] before the addition into Q[3]
# would turn the diode off.
#
# The chain 3 to 6 is eliminated first and the neighbours of node 1 last, so
# the backward substitution gives W[0] and W[2] early and W[3] and W[4] late.
# XR[1] is then marked long before XR[3] is final, and a peel that read Q[3]
# without waiting for XR[3] would start early.
PEEL_CHAIN = range(3, 7)
PEEL_LEAD = 4


def peel_pair(steps=24):
    circuit = Circuit("peel_pair", 7)
    circuit.resistor(0, GROUND, 2.0)
    circuit.resistor(0, 1, 4.0)
    circuit.resistor(1, 2, 3.0)
    circuit.resistor(2, GROUND, 1.5, output=True)
    for node in PEEL_CHAIN[:-1]:
        circuit.resistor(node, node + 1, 2.5)
    circuit.resistor(PEEL_CHAIN[-1], GROUND, 1.0)
    circuit.current_source(0, GROUND, lambda step: 1.0 + 0.5 * math.sin(step / 3.0))
    circuit.current_source(1, GROUND, lambda step: 3.0 + math.sin(step / 2.0))
    circuit.current_source(3, GROUND, lambda step: -1.0 - 0.3 * math.cos(step / 4.0))
    circuit.current_source(PEEL_CHAIN[-1], GROUND, lambda step: 0.4 + 0.2 * math.sin(step / 5.0))
    circuit.switch(1, 3, 0, name="k0")
    circuit.diode(3, GROUND, name="k1")
    circuit.gates = lambda step: 1
    circuit.order = list(PEEL_CHAIN) + [2, 0, 1]
    circuit.steps = steps
    return circuit


def case_peel_pair(runner_class, compiled, corrupt=False):
    circuit = peel_pair()
    runner = runner_class("peel_pair", LANES, corrupt)
    program = compiled(circuit, LANES)
    runner.load(load_packets(program), program)
    opposite = ordered = 0
    transient = circuits.Transient(circuit)
    for step in range(circuit.steps):
        injections = [from_float(value) for value in transient.injections(step)]
        result = runner.step(circuit, program, step, circuit.gate_bits(step), injections)
        transient.advance([to_float(value) for value in result.voltages])
        engine = runner.engine
        first, third = (to_float(engine.vectors[XR][n]) for n in (1, 3))
        opposite += all(result.closed) and first * third < 0
        first, third = (engine.ready(XR, n, engine.section_end) for n in (1, 3))
        ordered += result.kind == 0 and all(result.closed) and first + PEEL_LEAD <= third
    if not corrupt and opposite == 0:
        raise RuntimeError("peel_pair: no step with both devices closed and XR[1], XR[3] of opposite signs")
    if not corrupt and ordered == 0:
        raise RuntimeError(f"peel_pair: no quiet step with both devices closed and XR[1] final {PEEL_LEAD} "
                           "cycles before XR[3]")
    return runner.finish()


# The diode chain of the overrun case on 24 nodes. Nodes 5 to 23 hang on
# node 4 and are held positive, with 14 diodes from ground that stay
# blocking, so
# the second pass of an overrun step scans 14 open diodes after the beats
# of the re-solve could have gone. Without outputs (B = 0) only the voltage
# beats remain, and the last one waits for that pass.
def overrun24(outputs, steps=40):
    circuit = Circuit(f"overrun24_b{32 if outputs else 0}", 24)
    source, middle, output, clamp = range(4)
    circuit.voltage_source(source, GROUND, lambda step: 50.0 * math.sin(2 * math.pi * step / 16), 2.0)
    circuit.diode(source, middle, name="first")
    circuit.diode(middle, output, name="second")
    circuit.capacitor(output, GROUND, 2e-6)
    circuit.resistor(output, GROUND, 20.0, output=outputs)
    circuit.diode(GROUND, clamp, name="clamp")
    circuit.resistor(clamp, output, 3.0)
    for node in range(4, 24):
        circuit.resistor(node, GROUND, 3.0 + node % 5, output=outputs and node < 18)
        if node > 4:
            circuit.resistor(4, node, 1.0 + 0.5 * (node % 3))
        circuit.current_source(node, GROUND, lambda step, node=node: 2.0 + 0.5 * math.sin(step / 5.0 + node))
    for node in range(5, 19):
        circuit.diode(GROUND, node, name=f"blocking{node}")
    for device in circuit.devices:
        device.output = outputs
    circuit.order = list(range(4)) + list(range(5, 24)) + [4]
    circuit.steps = steps
    return circuit


def overlap_cases(runner_class, compiled):
    def simple(make):
        def run(corrupt=False):
            circuit = make()
            runner = runner_class(circuit.name, LANES, corrupt)
            program = compiled(circuit, LANES)
            runner.load(load_packets(program), program)
            runner.transient(circuit, program, circuit.steps)
            return runner.finish()
        return run

    return {"conducting": simple(conducting),
            "sep8_open": simple(sep8_open),
            "peel_pair": lambda corrupt=False: case_peel_pair(runner_class, compiled, corrupt),
            "overrun24_b0": simple(lambda: overrun24(False)),
            "overrun24_b32": simple(lambda: overrun24(True))}


# ---- Ground sweep -------------------------------------------------------------

# One node with a load and a source, 31 switches that short it to ground,
# each on a gate bit of its own, and a clamp diode to ground as device 31.
# Steps 2, 9 and 14 open the switches with the source positive, so the
# clamp, open and grounded in the update before, is tested again and turns
# on. Steps 5 and 12 open them with the source negative, so the clamp turns
# off.
SWEEP_SWITCHES = 31
SWEEP_SOURCE = [-1.0, 1.5, 2.0, 1.0, 0.5, -1.0, -0.5, 1.0, -2.0, 3.0, 2.0, -1.0, -1.5, 0.7, 0.4, 0.2]
SWEEP_GATES = [0, 1 << 3, 0, 0, 1 << 20, 0, 0, 1 | 1 << 30, 1 | 1 << 30, 0, 0, 1 << 12, 0, 1 << 5, 0, 0]


def sweep(name):
    circuit = Circuit(name, 1)
    circuit.resistor(0, GROUND, 2.0)
    circuit.current_source(0, GROUND, lambda step: SWEEP_SOURCE[step])
    for index in range(SWEEP_SWITCHES):
        circuit.switch(0, GROUND, index, name=f"short{index}")
    circuit.diode(0, GROUND, name="clamp")
    circuit.gates = lambda step: SWEEP_GATES[step]
    circuit.steps = len(SWEEP_SOURCE)
    return circuit


# The compiler writes CLEAR, PIVOT and SETR for the row of node 0, which end
# 30 cycles after the elimination begins, while the sweep of 32 devices takes
# 16. These cases keep the PIVOT alone, so that the solve starts before the
# sweep ends. A merged row starts from +0, so W[0] stays +0 at any pivot and
# the row needs no CLEAR. The FIN of the solve takes R (aux[0] set) in place
# of the diagonal factor that SETR would write, and R holds 1/d from the one
# PIVOT of the program on.
#
# A section ends no earlier than 13 cycles after its last PIVOT, since the
# sequencer waits for the reciprocal. The two NOP words of the sweep case end
# its elimination in that same cycle. pivot_end ends on the PIVOT, so the
# reciprocal alone sets its end.
def sweep_program(circuit, timing, settle):
    program = compile_circuit(circuit, timing=timing, fuse=False)
    lane = program.analysis.lane_of[(0, 0)]
    address = program.analysis.address_of[(0, 0)]
    pivot = encode_word(ELIM, 0, 0, {lane: address << 4 | ELIM_CODES[PIVOT]}, LANES)
    words = [pivot] + [nop_word(0)] * settle
    elimination = Section(words, len(words) - 1 + program.timing.lane_latency, 1, [])
    words = [word | FIN_RECIPROCAL << 50 if decode(word)[0] == FIN else word for word in program.solve.words]
    if words == program.solve.words:
        raise RuntimeError(f"{circuit.name}: the solve holds no FIN")
    solve = dataclasses.replace(program.solve, words=words)
    return build_program(circuit, program.analysis, program.timing, program.lane_use, elimination, solve,
                         program.assignment, True)


def case_sweep(runner_class, timing, name, settle, corrupt=False):
    circuit = sweep(name)
    program = sweep_program(circuit, timing, settle)
    runner = runner_class(name, LANES, corrupt)
    runner.load(load_packets(program), program)
    runner.transient(circuit, program, circuit.steps)
    return runner.finish()


# ---- Special currents, special pivots, port edges ------------------------------

# Switches k0 (node 0 to node 1) and k1 (node 1 to ground) stay closed, so
# both nodes are merged with ground and XR[n] is -INJ[n]. The peel takes
# (k0, 0, 1) and then (k1, 1, ground), so the current of k1 is the adder's
# sum XR[0] + XR[1]. Node 0 is the a end of k0, so its current is -XR[0].
SPECIAL_CURRENTS = [
    (0x7FC00000, 0x3F800000),  # NaN: the negated current stays 0x7fc00000
    (0xFF800000, 0x3F800000),  # +inf plus -1: the sum takes the sign of +inf
    (0xFF61B1E6, 0xFF61B1E6),  # 3e38 plus 3e38 overflows
    (0x80E00000, 0x00800000),  # 1.75 x 2^-126 minus 2^-126 flushes to +0
    (0xBFFFFFFF, 0xB3C00000),  # 2 - 2^-23 plus 1.5 x 2^-24 rounds up to 2.0
    (0x7F800000, 0xFF800000),  # -inf plus +inf
    (0x3F800000, 0x40000000),
    (0x3F800000, 0xFF800000),  # -1 plus +inf, the other order
]


def peel_specials():
    circuit = Circuit("peel_specials", 3)
    circuit.resistor(0, GROUND, 1.0)
    circuit.resistor(1, GROUND, 1.0)
    circuit.resistor(2, GROUND, 1.0, output=True)
    circuit.switch(0, 1, 0, name="k0")
    circuit.switch(1, GROUND, 1, name="k1")
    circuit.gates = lambda step: 3
    circuit.steps = len(SPECIAL_CURRENTS)
    return circuit


def case_peel_specials(runner_class, compiled):
    circuit = peel_specials()
    runner = runner_class("peel_specials", LANES)
    program = compiled(circuit, LANES)
    runner.load(load_packets(program), program)
    for step, (first, second) in enumerate(SPECIAL_CURRENTS):
        runner.step(circuit, program, step, circuit.gate_bits(step), [first, second, from_float(1.0)])
    return runner.finish()


# One node whose stamp is loaded again before each step: NaN, -inf, +inf,
# +0, -0, a subnormal, then 2.0, which ends the singular mark.
SPECIAL_PIVOTS = [0x7F800001, 0xFF800000, 0x7F800000, 0x00000000, 0x80000000, 0x807FFFFF, 0x40000000]


def case_pivot_specials(runner_class, timing):
    runner = runner_class("pivot_specials", LANES)
    for step, pivot in enumerate(SPECIAL_PIVOTS):
        circuit = circuits.single_node(2.0, steps=1)
        circuit.stamps = {(0, 0): pivot}
        program = compile_circuit(circuit, lanes=LANES, timing=timing)
        lane = program.analysis.lane_of[(0, 0)]
        address = program.analysis.address_of[(0, 0)]
        stamp, factor = program.banks[lane][address]
        beats = load_packets(program) if step == 0 else packet(0, [stamp << 32 | factor], lane, address)
        runner.load(beats, program)
        runner.step(circuit, program, step, 0, [from_float(3.0 + step)])
    return runner.finish()


# Hand-written programs on the port edges. Part 1 has N = 0 and B = 0, so
# the step sends one beat of zeros, and the only source beat of step 1
# comes 300 cycles late, after that beat. Part 2 has N = 0 and B = 3: BR
# takes BG[0] to BG[2], added to or multiplied by the element 40 or 33 of
# BG, which read +0. Its first word reads INJ[rep[24]], which waits for no
# injection, as none arrives. Part 3 has N = 6 and source packets of 3, 1,
# 2, 3 and 1 beats, so the injections after a short packet read +0.
EDGE_CONDUCTANCES = [0x80000000, from_float(2.5), from_float(-1.25)] + [from_float(7.0 + k) for k in range(29)]


def edge_schedule(words_of):
    words, cycle = [], 0

    def issue(at, word):
        nonlocal cycle
        if at > cycle:
            words.append(nop_word(at - cycle - 1))
        words.append(word)
        cycle = at + 1

    for delay, word in words_of:
        issue(cycle + delay, word)
    return words


def edge_branches():
    return edge_schedule([
        (0, encode_word(VLDREP, 0, INJ, {0: 24 << 4 | 3}, LANES)),
        (0, encode_word(VLD, 0, BG, {lane: lane << 4 for lane in range(LANES)}, LANES)),
        (9, encode_word(VADD, 0, BG, {0: 40 << 4}, LANES)),
        (0, encode_word(VMUL, 0, BG, {1: 40 << 4, 2: 33 << 4}, LANES)),
        (9, encode_word(VST, 0, BR, {lane: lane << 4 for lane in range(LANES)}, LANES)),
    ])


def edge_injections():
    load = [(0, encode_word(VLD, 0, INJ, {lane: (2 * lane + j) << 4 | j for lane in range(LANES)}, LANES))
             for j in range(2)]
    store = [(9 if j == 0 else 0, encode_word(VST, 0, W, {lane: (2 * lane + j) << 4 | j for lane in range(LANES)},
                                               LANES))
             for j in range(2)]
    return edge_schedule(load + store)


def case_port_edges(runner_class):
    node_table = [0] * 32 + [31] * 24
    runner = runner_class("port_edges", LANES)
    circuit = Circuit("port_edges", 0)
    schedule = [nop_word(0)]
    runner.load(packet(4, [0, 0, 0, 0, 0, 0, 1]) + packet(3, node_table) + packet(2, schedule), None)
    for step, gap in enumerate((0, 300, 0)):
        runner.gaps = [gap]
        runner.step(circuit, None, step, 0, [])
    runner.gaps = None
    schedule = edge_branches()
    runner.load(packet(4, [0, 3, 0, 0, 0, 0, len(schedule)]) + packet(5, EDGE_CONDUCTANCES) + packet(2, schedule),
                None)
    runner.step(circuit, None, 3, 0, [])
    circuit = Circuit("port_edges", 6)
    schedule = edge_injections()
    runner.load(packet(4, [6, 0, 0, 0, 0, 0, len(schedule)]) + packet(2, schedule), None)
    for step, beats in enumerate((3, 1, 2, 3, 1)):
        injections = [from_float(1.0 + 6 * step + k) for k in range(6)]
        runner.step(circuit, None, 4 + step, 0, injections, packet_beats=beats)
    return runner.finish()


# Lane writes into BG and INJ, which the vector unit ignores, each read back
# by a word issued at the vector distance, so that the read falls where a
# lane write to W, BR, XR or XC would be seen. The reads must return the
# loaded conductances and the injections. A wait first lets the source
# packet arrive, so that the INJ read does not wait and keeps its distance
# to the write. Release 1.5's files wait 200 cycles. At a vector distance
# of 7 a wait of 100 keeps the quiet steps at 153 cycles, within the
# budget that the bench counts them against.
IGNORED_CONDUCTANCES = [from_float(-2.0 - k) for k in range(32)]


def arrival_wait(timing):
    return 200 if timing.vector_distance == 9 else 100


def ignored_writes_schedule(timing):
    lanes = range(LANES)
    vector, register = timing.vector_distance - 1, timing.register_distance - 1
    return edge_schedule([
        (arrival_wait(timing), encode_word(VLD, 0, BG, {lane: (8 + lane) << 4 for lane in lanes}, LANES)),
        (register, encode_word(VST, 0, BG, {lane: lane << 4 for lane in lanes}, LANES)),
        (vector, encode_word(VLD, 0, BG, {lane: lane << 4 | 1 for lane in lanes}, LANES)),
        (0, encode_word(VST, 0, INJ, {lane: lane << 4 for lane in lanes}, LANES)),
        (vector, encode_word(VLD, 0, INJ, {lane: lane << 4 | 2 for lane in lanes}, LANES)),
        (register, encode_word(VST, 0, W, {lane: lane << 4 | 1 for lane in lanes}, LANES)),
        (0, encode_word(VST, 0, W, {lane: (LANES + lane) << 4 | 2 for lane in lanes}, LANES)),
    ])


def case_ignored_writes(runner_class, timing, steps=4):
    nodes = 2 * LANES
    node_table = [0] * 32 + [31] * 24
    runner = runner_class("ignored_writes", LANES)
    circuit = Circuit("ignored_writes", nodes)
    schedule = ignored_writes_schedule(timing)
    runner.load(packet(4, [nodes, 0, 0, 0, 0, 0, len(schedule)]) + packet(3, node_table)
                + packet(5, IGNORED_CONDUCTANCES) + packet(2, schedule), None)
    for step in range(steps):
        runner.step(circuit, None, step, 0, [from_float(0.5 + 8 * step + k) for k in range(nodes)])
    return runner.finish()


# Lane writes into the BR slot of an open device in the elimination
# section, which the device pass of the solve section overwrites with +0.
# Switch 0 toggles on every step, so every step runs a map update and an
# elimination, and switch 1 never closes, so its slot gets +0 from every
# pass. After the elimination of the compiled program, lane 0 loads BG[31],
# stores it into the open switch's slot, reads the slot back 12 cycles
# later and stores it into an extra BR element after the outputs, which the
# output stream sends. Between the passes the slot must hold the lane's
# value.
def elim_branches(steps=6):
    circuit = Circuit("elim_branches", 2)
    circuit.conductance(0, GROUND, 2.0)
    circuit.conductance(1, GROUND, 1.0)
    circuit.current_source(0, GROUND, lambda step: 3.0 + step)
    circuit.switch(0, 1, 0, name="toggle")
    circuit.switch(1, GROUND, 1, name="open")
    circuit.gates = lambda step: step & 1
    circuit.steps = steps
    return circuit


def case_elim_branches(runner_class, compiled):
    circuit = elim_branches()
    program = compiled(circuit, LANES, fuse=False)
    slot = program.device_slot[1]
    spare = max(list(program.device_slot.values()) + list(program.branch_slot.values())) + 1
    conductances = list(program.conductances)
    if conductances[31] != 0 or spare >= 31:
        raise RuntimeError("elim_branches: BG[31] or the spare BR element is in use")
    conductances[31] = from_float(3.5)
    extra = edge_schedule([
        (0, encode_word(VLD, 0, BG, {0: 31 << 4}, LANES)),
        (8, encode_word(VST, 0, BR, {0: slot << 4}, LANES)),
        (11, encode_word(VLD, 0, BR, {0: slot << 4 | 1}, LANES)),
        (8, encode_word(VST, 0, BR, {0: spare << 4 | 1}, LANES)),
    ])
    elimination = program.elimination.words + extra
    schedule = elimination + program.solve.words
    config = list(program.config)
    config[1] = spare + 1
    config[3:8] = [0, len(elimination), len(elimination), len(schedule), len(elimination)]
    runner = runner_class("elim_branches", LANES)
    beats = packet(4, config) + packet(3, program.node_table)
    for lane, bank in enumerate(program.banks):
        beats += packet(0, [stamp << 32 | factor for stamp, factor in bank], lane)
    for lane, index in enumerate(program.indexes):
        beats += packet(1, index, lane)
    beats += packet(5, conductances) + packet(2, schedule)
    runner.load(beats, program)
    for step in range(circuit.steps):
        runner.step(circuit, program, step, circuit.gate_bits(step), [from_float(3.0 + step), 0])
    return runner.finish()


# One node of stamp 2.0, whose elimination in ELIM words pivots, writes R
# into the factor, restores the stamp and pivots again. The factor after
# the section is 1/2 only when the RESTORE takes effect, since its restored
# bit is set by then and the second PIVOT reads the factor, not the stamp.
def restore_elimination(program, lanes):
    lane = program.analysis.lane_of[(0, 0)]
    address = program.analysis.address_of[(0, 0)]
    chain = [(0, PIVOT), (8, SETR), (20, RESTORE), (31, PIVOT), (39, SETR)]
    words, cycle = [], 0
    for issue, operation in chain:
        if issue > cycle:
            words.append(nop_word(issue - cycle - 1))
        words.append(encode_word(ELIM, 0, 0, {lane: address << 4 | ELIM_CODES[operation]}, lanes))
        cycle = issue + 1
    return words


def case_restore_elim(runner_class, compiled):
    circuit = circuits.single_node(2.0, steps=4)
    program = compiled(circuit, LANES, fuse=False)
    elimination = restore_elimination(program, LANES)
    schedule = elimination + program.solve.words
    config = list(program.config)
    config[3:8] = [0, len(elimination), len(elimination), len(schedule), len(elimination)]
    runner = runner_class("restore_elim", LANES)
    beats = packet(4, config) + packet(3, program.node_table)
    for lane, bank in enumerate(program.banks):
        beats += packet(0, [stamp << 32 | factor for stamp, factor in bank], lane)
    for lane, index in enumerate(program.indexes):
        beats += packet(1, index, lane)
    beats += packet(5, program.conductances) + packet(2, schedule)
    runner.load(beats, program)
    for step in range(circuit.steps):
        runner.step(circuit, program, step, 0, [from_float(12.0 + step)])
    return runner.finish()


# ---- Long peeling order and a swapped home lane -------------------------------

# The wide node map with at most two of the 17 ladder shorts open, so that
# every update peels 15 to 20 tree devices and the entries past the twelfth
# carry device currents of their own.
def wide_closed(steps=12, seed=7):
    circuit = wide(steps)
    circuit.name = "wide_closed"
    rng = random.Random(seed)
    full = (1 << 17) - 1
    ladder = [full & ~(1 << rng.randrange(17)) & ~(1 << rng.randrange(17)) for _ in range(steps)]
    islands = [0b011, 0b100, 0b111, 0b000]
    circuit.gates = lambda step: ladder[step] | islands[step % len(islands)] << 17
    return circuit


# The islands circuit with nodes 19 and 20 swapped in the order, which moves
# the floating leader 20 and its partner 21 to lane 1. Node 20 is cleared
# while its pair floats and node 21 while it is grounded.
def islands_order(steps=12):
    circuit = islands(steps)
    circuit.name = "islands_order"
    order = list(range(circuit.node_count))
    order[19], order[20] = 20, 19
    circuit.order = order
    return circuit


# Every node has a listed resistor to ground, so that the branch currents
# fill output slots 0 to 23 and read the branch conductances of all of them.
def listed24(steps=8):
    circuit = Circuit("listed24", 24)
    for node in range(24):
        circuit.resistor(node, GROUND, 1.0 + 0.25 * (node % 7), output=True)
        if node:
            circuit.resistor(node - 1, node, 2.0 + 0.5 * (node % 3))
        circuit.current_source(node, GROUND, lambda step, node=node: math.sin(step / 2.0 + node) + 0.2)
    circuit.switch(0, 1, 0, name="link")
    circuit.gates = lambda step: step & 1
    circuit.steps = steps
    return circuit


# ---- Ground ends ----------------------------------------------------------------

# Node 2 leads a group of two through its one tree device to node 5, while
# node 3 stays apart, so node 2 is a representative of degree one and never
# a leaf. Device 0 grounds node 8 from its a side, in the even place of its
# map pair, beside device 1 that grounds node 0 alone. Device 24 ends at
# ground on its b side and device 25 on its a side, with 26 devices in
# the table. Node 23 has no conductance, so it is a floating group of its
# own, and its lowest node, while its switch is open.
GROUND_ENDS_NODES = 24
GROUND_ENDS_DEVICES = 26


def ground_ends(steps=24, seed=34):
    circuit = Circuit("ground_ends", GROUND_ENDS_NODES)
    for node in range(GROUND_ENDS_NODES - 1):
        circuit.resistor(node, GROUND, 2.0 + 0.75 * (node % 3))
        if node and node != 3:
            circuit.resistor(node - 1, node, 1.5 + 0.5 * (node % 4))
        circuit.current_source(node, GROUND, lambda step, node=node: 1.5 * math.sin(step / 2.0 + node) + 0.1 * node)
    circuit.current_source(23, GROUND, lambda step: 0.6 + 0.2 * math.cos(step))

    circuit.switch(GROUND, 8, 0, name="ground_a_even")
    circuit.switch(0, GROUND, 1, name="ground_zero")
    circuit.switch(2, 5, 2, name="root_pair")
    circuit.switch(23, GROUND, 3, name="ground_lone")
    circuit.switch(3, 4, 4, name="apart")
    for index in range(5, GROUND_ENDS_DEVICES - 2):
        node = 9 + (index - 5) % 14
        if index % 2:
            circuit.switch(node, node + 1, index, name=f"link{index}")
        else:
            circuit.diode(node, GROUND, name=f"clamp{index}")
    circuit.switch(6, GROUND, 24, name="ground_b_last")
    circuit.switch(GROUND, 7, 25, name="ground_a_last")

    rng = random.Random(seed)
    pattern = []
    for step in range(steps):
        bits = rng.getrandbits(GROUND_ENDS_DEVICES) & ~0b11111
        bits |= (0b00011 if step % 3 != 1 else 0) | (0b00100 if step % 4 != 3 else 0)
        bits |= (0b01000 if step % 2 else 0) | (0b10000 if step % 5 == 4 else 0)
        bits |= 1 << 25 if step % 3 != 2 else 0
        pattern.append(bits)
    circuit.gates = lambda step: pattern[step]
    circuit.steps = steps
    return circuit


def case_simple(runner_class, compiled, circuit, corrupt=False):
    runner = runner_class(circuit.name, LANES, corrupt)
    program = compiled(circuit, LANES)
    runner.load(load_packets(program), program)
    runner.transient(circuit, program, circuit.steps)
    return runner.finish()


def case_ground_ends(runner_class, compiled, corrupt=False):
    circuit = ground_ends()
    runner = runner_class("ground_ends", LANES, corrupt)
    program = compiled(circuit, LANES)
    runner.load(load_packets(program), program)
    runner.transient(circuit, program, circuit.steps)
    return runner.finish()


# ---- MARK words in the elimination section ------------------------------------

# The buck program without forward substitution in its elimination, whose
# NOP words all become MARK words of the same wait naming W of every node
# and BR. The elimination writes neither, so the schedule keeps the MARK
# rule, and the marks must have no effect beyond their wait, since the flags
# are cleared as the solve section begins.
def case_elim_marks(runner_class, compiled, steps=16, corrupt=False):
    circuit = buck(steps=steps)
    circuit.name = "elim_marks"
    program = dataclasses.replace(compiled(circuit, LANES, fuse=False))
    start, end = program.config[3], program.config[4]
    named = [(W, node) for node in range(circuit.node_count)] + [(BR, None)]
    schedule = list(program.schedule)
    marks = 0
    for address in range(start, end):
        cls, mod, aux, _ = decode(schedule[address])
        if cls == NOP:
            schedule[address] = mark_word(aux << 5 | mod, named)
            marks += 1
    if marks == 0:
        raise RuntimeError("elim_marks: the buck elimination holds no NOP word")
    program.schedule = schedule
    runner = runner_class(circuit.name, LANES, corrupt)
    runner.load(load_packets(program), program)
    runner.transient(circuit, program, circuit.steps)
    return runner.finish()


# ---- Floating chain -------------------------------------------------------------

# Nodes 3 and 4 form a floating island joined by a conductance, so node 3
# alone gets the identity row. Device 1, always open, joins that island to
# ground in the odd place of the first map pair, so its labels are compared
# with no join made. Devices 2 and 3 chain nodes 13, 14 and 15, which gives
# node 14 two tree devices; the device to node 13 has the lower index. The
# lower leaf node 2 of the pair 1 and 2 is peeled first, towards node 1.
FLOATING_CHAIN_NODES = 16


def floating_chain(steps=8):
    circuit = Circuit("floating_chain", FLOATING_CHAIN_NODES)
    for node in range(FLOATING_CHAIN_NODES):
        if node in (3, 4):
            continue
        circuit.resistor(node, GROUND, 1.5 + 0.5 * (node % 4))
        if node and node - 1 not in (3, 4):
            circuit.resistor(node - 1, node, 2.0 + 0.25 * (node % 5))
        circuit.current_source(GROUND, node, lambda step, node=node: math.cos(step / 3.0 + node) + 0.05 * node)
    circuit.resistor(3, 4, 2.5)
    circuit.current_source(3, 4, lambda step: 0.75 + 0.25 * math.sin(step))

    circuit.switch(1, 2, 0, name="pair")
    circuit.switch(3, GROUND, 1, name="float_open")
    circuit.switch(13, 14, 2, name="chain_low")
    circuit.switch(14, 15, 3, name="chain_high")
    circuit.switch(6, 7, 4, name="toggle")
    circuit.gates = lambda step: 0b01101 | (0b10000 if step % 2 else 0)
    circuit.steps = steps
    return circuit


# ---- Vector forward -------------------------------------------------------------

# Hand-written sections are laid out by issue cycle, with NOP words in the
# gaps.
class Timeline:
    def __init__(self):
        self.words = {}

    def put(self, cycle, word):
        if cycle in self.words:
            raise RuntimeError(f"two words in cycle {cycle}")
        self.words[cycle] = word

    def schedule(self):
        words, cycle = [], 0
        for at in sorted(self.words):
            gap = at - cycle
            while gap > 0:
                wait = min(gap - 1, NOP_WAIT_MAX)
                words.append(nop_word(wait))
                gap -= wait + 1
            words.append(self.words[at])
            cycle = at + 1
        return words


# Every output element is written once, W first and then BR, three
# elements a word, one for each lane.
class Outputs:
    def __init__(self):
        self.count = 0

    def store(self, timeline, cycle, registers):
        first = self.count
        self.count += LANES
        region, base = (W, first) if first < NODE_LIMIT else (BR, first - NODE_LIMIT)
        slots = {lane: (base + lane) << 4 | register for lane, register in registers.items()
                 if base + lane < (NODE_LIMIT if region == W else BRANCH_LIMIT)}
        timeline.put(cycle, encode_word(VST, 0, region, slots, LANES))


# Read distances around the forward and around the write-through of a
# vector write: 6 to 9 with the forward at 7 and the write-through at 8.
def vector_probes(timing):
    centres = (timing.vector_distance, timing.vector_write_through)
    return sorted({centre + offset for centre in centres for offset in (-1, 0, 1)})


def elim_word(lane, address, operation):
    return encode_word(ELIM, 0, 0, {lane: address << 4 | ELIM_CODES[operation]}, LANES)


def hand_program(runner, config, node_table, schedule, conductances, banks=None, indexes=None):
    beats = packet(4, config) + packet(3, node_table)
    for lane, bank in (banks or {}).items():
        beats += packet(0, [stamp << 32 | stamp for stamp in bank], lane)
    for lane, index in (indexes or {}).items():
        beats += packet(1, index, lane)
    runner.load(beats + packet(5, conductances) + packet(2, schedule), None)


# The elimination section publishes a raw factor F = 3 by PUBSCALE in lane 0
# while R holds 1/2, and lane 1 issues an UPDATE at the vector distance
# after it, which reads that XR element through the forward. The forward
# must carry F and not F x R, which the bank of lane 0 receives. XR[9] held
# another value before, so a forward that misses gives a third result. The
# updated entry goes to XR by PUBROW and from there to an output.
FORWARD_CONDUCTANCES = [from_float(1.0 + 0.25 * k) for k in range(32)]
FORWARD_BANKS = {0: [from_float(2.0), from_float(3.0)], 1: [from_float(5.0)]}
FORWARD_INDEXES = {0: [0, 9 << 5], 1: [8 | 9 << 5]}


def forward_elimination(timing, outputs):
    line = Timeline()
    register = timing.register_distance
    line.put(0, encode_word(VLD, 0, BG, {lane: (20 + lane) << 4 for lane in range(LANES)}, LANES))
    line.put(1, elim_word(0, 0, PIVOT))
    line.put(register, encode_word(VST, 0, XR, {0: 9 << 4}, LANES))
    line.put(register + 1, encode_word(VST, 0, XC, {1: 8 << 4}, LANES))
    publish = max(1 + timing.reciprocal_distance, register + 1 + timing.vector_write_through + 1)
    line.put(publish, elim_word(0, 1, PUBSCALE))
    update = publish + timing.vector_distance
    line.put(update, elim_word(1, 0, UPDATE))
    read_back = update + timing.lane_latency
    line.put(read_back, elim_word(1, 0, PUBROW))
    load = read_back + timing.vector_write_through + 1
    line.put(load, encode_word(VLD, 0, XR, {1: 9 << 4 | 1}, LANES))
    outputs.store(line, load + register, {0: 0, 1: 1, 2: 0})
    return line.schedule()


# The solve section writes XC[0] to XC[2], one element a lane, three times,
# and after each write every lane reads the element of lane l + k at each
# distance of vector_probes, so that every lane reads the write of every
# lane one cycle before the forward, through the forward, through the
# write-through and from the vector. Lanes 0 and 2 then write XC[5] in one
# cycle, where lane 0 must win in the forward and in the write-through. A
# partial sum is last read one cycle before, at and one cycle after its
# register distance.
def forward_solve(timing, outputs):
    line = Timeline()
    register = timing.register_distance
    probes = vector_probes(timing)
    for value in range(4):
        line.put(value, encode_word(VLD, 0, BG, {lane: (3 * value + lane) << 4 | value for lane in range(LANES)}, LANES))
    line.put(4, encode_word(VLD, 0, BG, {lane: (15 + lane) << 4 | 8 for lane in range(LANES)}, LANES))
    line.put(3 + register, encode_word(VST, 0, XC, {lane: lane << 4 for lane in range(LANES)}, LANES))
    line.put(4 + register, encode_word(VST, 0, XC, {0: 5 << 4}, LANES))
    block = 3 + register + 10
    span = probes[-1] + register + 2
    for rotation in range(LANES):
        line.put(block, encode_word(VST, 0, XC, {lane: lane << 4 | 1 + rotation for lane in range(LANES)}, LANES))
        for slot, distance in enumerate(probes):
            slots = {lane: (lane + rotation) % LANES << 4 | 4 + slot for lane in range(LANES)}
            line.put(block + distance, encode_word(VLD, 0, XC, slots, LANES))
            outputs.store(line, block + distance + register, {lane: 4 + slot for lane in range(LANES)})
        block += span
    line.put(block, encode_word(VST, 0, XC, {0: 5 << 4 | 1, 1: 6 << 4 | 2, 2: 5 << 4 | 3}, LANES))
    for slot, distance in enumerate(sorted({timing.vector_distance, timing.vector_write_through})):
        line.put(block + distance, encode_word(VLD, 0, XC, {lane: 5 << 4 | 4 + slot for lane in range(LANES)}, LANES))
        outputs.store(line, block + distance + register, {lane: 4 + slot for lane in range(LANES)})
    block += span
    line.put(block, encode_word(VLD, 0, BG, {lane: (12 + lane) << 4 | 8 for lane in range(LANES)}, LANES))
    for distance in (register - 1, register, register + 1):
        outputs.store(line, block + distance, {lane: 8 for lane in range(LANES)})
    while outputs.count < NODE_LIMIT + BRANCH_LIMIT:
        outputs.store(line, max(line.words) + 1, {lane: 0 for lane in range(LANES)})
    return line.schedule()


def case_vector_forward(runner_class, timing, steps=4):
    outputs = Outputs()
    elimination = forward_elimination(timing, outputs)
    solve = forward_solve(timing, outputs)
    schedule = elimination + solve
    nodes, branches = NODE_LIMIT, BRANCH_LIMIT
    config = [nodes, branches, 0, 0, len(elimination), len(elimination), len(schedule), len(elimination)]
    node_table = [0] * 32 + [31] * 24
    runner = runner_class("vector_forward", LANES)
    hand_program(runner, config, node_table, schedule, FORWARD_CONDUCTANCES, FORWARD_BANKS, FORWARD_INDEXES)
    circuit = Circuit("vector_forward", nodes)
    for step in range(steps):
        runner.step(circuit, None, step, 0, [from_float(0.5 + step + k) for k in range(nodes)])
    return runner.finish()


# Lane writes that the vector unit ignores, to BG, to W, XR and XC at
# index 24 or more and to INJ, each read back at every distance of
# vector_probes, every lane reading the element of lane l + k. The reads
# must return the loaded conductances, +0 and the injections. The four
# reads of an index past 23 are summed in pairs, which is +0 unless the
# write was forwarded. The INJ block comes last, after the source packet has
# arrived, so that its reads do not wait.
IGNORED_TARGETS = [(BG, 0), (W, NODE_LIMIT), (XR, NODE_LIMIT), (XC, NODE_LIMIT), (INJ, 0)]


def ignored_forward_schedule(timing, outputs):
    line = Timeline()
    register = timing.register_distance
    probes = vector_probes(timing)
    line.put(0, encode_word(VLD, 0, BG, {lane: (24 + lane) << 4 for lane in range(LANES)}, LANES))
    block = register + 1
    for region, base in IGNORED_TARGETS:
        line.put(block, encode_word(VST, 0, region, {lane: (base + lane) << 4 for lane in range(LANES)}, LANES))
        for slot, distance in enumerate(probes):
            slots = {lane: (base + (lane + slot) % LANES) << 4 | 1 + slot for lane in range(LANES)}
            line.put(block + distance, encode_word(VLD, 0, region, slots, LANES))
        last = block + probes[-1]
        if base < NODE_LIMIT:
            for slot, distance in enumerate(probes):
                outputs.store(line, block + distance + register, {lane: 1 + slot for lane in range(LANES)})
        else:
            for pair in range(len(probes) // 2):
                slots = {lane: (1 + 2 * pair) << 4 | 2 + 2 * pair for lane in range(LANES)}
                line.put(last + register + pair, encode_word(PADD, 0, 0, slots, LANES))
                outputs.store(line, last + 2 * register + pair, {lane: 2 + 2 * pair for lane in range(LANES)})
        block = max(line.words) + 2
    return line.schedule()


def case_ignored_forward(runner_class, timing, steps=4):
    outputs = Outputs()
    schedule = ignored_forward_schedule(timing, outputs)
    nodes, branches = NODE_LIMIT, outputs.count - NODE_LIMIT
    node_table = [0] * 32 + [31] * 24
    runner = runner_class("ignored_forward", LANES)
    hand_program(runner, [nodes, branches, 0, 0, 0, 0, len(schedule), 0], node_table, schedule,
                 IGNORED_CONDUCTANCES)
    circuit = Circuit("ignored_forward", nodes)
    for step in range(steps):
        runner.step(circuit, None, step, 0, [from_float(0.5 + 8 * step + k) for k in range(nodes)])
    return runner.finish()


# ---- Low product bits ---------------------------------------------------------

# Each lane forms P - F x W with P the rounded product of F and W, so that
# the result is the exact rounding error of the product and holds its
# lowest bits, which a rounded product alone never shows. Lane l loads W[l]
# and P from INJ[l] and INJ[3 + l], takes F from its bank entry 0 and
# writes the result to W[3 + l]. Odd steps move P by one unit in the last
# place, so that the error is also seen with a carry into the kept bits.
PRODUCT_FACTORS = [0x3FB504F3, 0x3FC90FDB, 0x3FAAAAAB]


def product_bits_schedule(timing):
    lanes = range(LANES)
    register = timing.register_distance
    return edge_schedule([
        (0, encode_word(VLD, 0, INJ, {lane: lane << 4 for lane in lanes}, LANES)),
        (0, encode_word(VLD, 0, INJ, {lane: (LANES + lane) << 4 | 1 for lane in lanes}, LANES)),
        (register, encode_word(VST, 0, W, {lane: lane << 4 for lane in lanes}, LANES)),
        (register, encode_word(MACF, 0, 0, {lane: 1 for lane in lanes}, LANES)),
        (register, encode_word(VST, 0, W, {lane: (LANES + lane) << 4 | 1 for lane in lanes}, LANES)),
    ])


def product_bits_injections(rng, step):
    values = [from_float(rng.uniform(0.5, 4.0)) | 1 for _ in range(LANES)]
    products = [fma(factor, value, NEGATIVE_ZERO) + (step & 1) for factor, value in zip(PRODUCT_FACTORS, values)]
    return values + products


def case_product_bits(runner_class, timing, steps=16, seed=53):
    nodes = 2 * LANES
    rng = random.Random(seed)
    node_table = [0] * 32 + [31] * 24
    runner = runner_class("product_bits", LANES)
    circuit = Circuit("product_bits", nodes)
    schedule = product_bits_schedule(timing)
    banks = {lane: [PRODUCT_FACTORS[lane]] for lane in range(LANES)}
    indexes = {lane: [lane | lane << 5] for lane in range(LANES)}
    hand_program(runner, [nodes, 0, 0, 0, 0, 0, len(schedule)], node_table, schedule, IGNORED_CONDUCTANCES,
                 banks, indexes)
    for step in range(steps):
        runner.step(circuit, None, step, 0, product_bits_injections(rng, step))
    return runner.finish()


# ---- Reads of injections that have not arrived --------------------------------

# Each word reads one injection in one lane, in the order of the source
# beats, and the source packet comes with a gap before every beat but the
# first, so that the first word of each later beat's pair must wait for that
# beat. The pair of the first beat, which arrives before any word can issue,
# is read last. The words then store every element into W. A reload before
# each step moves the first read of a beat to another lane and, from step 3
# on, to the odd element of the pair, so that over six steps every lane
# waits alone for every element from 2 on. The testbench sends the first
# beat of a step without the gap that the file gives it, so it has none.
WAIT_GAPS = [0] + [10] * 11


def injection_waits_schedule(timing, step):
    reads, stores = [], {lane: [] for lane in range(LANES)}
    for pair in list(range(1, NODE_LIMIT // 2)) + [0]:
        elements = (2 * pair, 2 * pair + 1) if step < 3 else (2 * pair + 1, 2 * pair)
        for order, element in enumerate(elements):
            lane = (pair + step + order) % LANES
            register = len(stores[lane])
            stores[lane].append(element << 4 | register)
            reads.append((0, encode_word(VLD, 0, INJ, {lane: element << 4 | register}, LANES)))
    count = max(len(slots) for slots in stores.values())
    writes = [(timing.register_distance if index == 0 else 0,
               encode_word(VST, 0, W, {lane: slots[index] for lane, slots in stores.items() if index < len(slots)},
                           LANES))
              for index in range(count)]
    return edge_schedule(reads + writes)


def case_injection_waits(runner_class, timing, steps=6):
    nodes = NODE_LIMIT
    node_table = [0] * 32 + [31] * 24
    runner = runner_class("injection_waits", LANES, gaps=WAIT_GAPS)
    circuit = Circuit("injection_waits", nodes)
    for step in range(steps):
        schedule = injection_waits_schedule(timing, step)
        beats = packet(4, [nodes, 0, 0, 0, 0, 0, len(schedule)]) + packet(2, schedule)
        if step == 0:
            beats = packet(4, [nodes, 0, 0, 0, 0, 0, len(schedule)]) + packet(3, node_table) + packet(2, schedule)
        runner.load(beats, None)
        runner.step(circuit, None, step, 0, [from_float(100.0 * step + k + 1) for k in range(nodes)])
    return runner.finish()


# ---- Diode state view ---------------------------------------------------------

# Sixteen diodes from node 1 to node 0, all blocking after the core reset.
# The first pass of the step turns every one of them on, one test a cycle,
# and the re-solve keeps them, so DIODE_STATE must read 0 until that pass
# drains and 0xFFFF from then on. The testbench plays the step after a
# core reset once for every cycle of the step in which a ring read can
# sample the register.
DIODE_STATE_DEVICES = 16


def diode_state():
    circuit = Circuit("diode_state", 2)
    circuit.resistor(0, GROUND, 2.0)
    circuit.resistor(1, GROUND, 1.0)
    circuit.current_source(1, GROUND, lambda step: 3.0)
    for index in range(DIODE_STATE_DEVICES):
        circuit.diode(1, 0, name=f"parallel{index}")
    circuit.steps = 1
    return circuit


def case_diode_state(runner_class, compiled, corrupt=False):
    circuit = diode_state()
    runner = runner_class("diode_state", LANES, corrupt)
    program = compiled(circuit, LANES)
    runner.load(load_packets(program), program)
    injections = [from_float(value) for value in circuits.Transient(circuit).injections(0)]
    result = runner.step(circuit, program, 0, circuit.gate_bits(0), injections)
    if not corrupt and (result.kind != 2 or not all(result.diode_on)):
        raise RuntimeError(f"diode_state: the step is of kind {result.kind} with diode states {result.diode_on}, "
                           "not a re-solve after a pass that turns every diode on")
    return runner.finish()


# ---- Empty solve section --------------------------------------------------------

# The whole solve is moved into the elimination section, behind NOP words
# that cover the elimination's own length. Diode d0 has its anode at node 0
# and W[1] stays above W[0], so it blocks and is scanned on every pass. The
# switch changes every third step, and the source at node 2 changes sign
# with it, so diode d1 changes in the first pass of those steps and a
# re-solve follows.
#
# empty_solve has SOLVE_START = SOLVE_END, so every solve section is empty.
# solve_end keeps the solve section for the quiet steps and points
# EVENT_SOLVE at SOLVE_END, so the solve after an elimination is empty.
def empty_solve(name, steps=24):
    circuit = Circuit(name, 4)
    circuit.resistor(0, GROUND, 2.0)
    circuit.resistor(0, 1, 1.0, output=True)
    circuit.resistor(1, GROUND, 1.5)
    circuit.resistor(2, GROUND, 1.0, output=True)
    circuit.resistor(2, 3, 2.0)
    circuit.resistor(3, GROUND, 3.0)
    circuit.current_source(1, GROUND, lambda step: 4.0 + 0.5 * math.sin(step / 2.0))
    circuit.current_source(0, GROUND, lambda step: 0.5 + 0.2 * math.cos(step / 3.0))
    circuit.current_source(2, GROUND, lambda step: 1.0 + 0.1 * step if step // 3 % 2 == 0 else -1.0 - 0.1 * step)
    circuit.diode(0, 1, name="d0")
    circuit.diode(2, GROUND, name="d1")
    circuit.switch(3, GROUND, 0, name="k0")
    circuit.gates = lambda step: step // 3 % 2
    circuit.steps = steps
    return circuit


def empty_solve_program(circuit, compiled, keep_solve):
    program = compiled(circuit, LANES)
    elimination = program.elimination.words
    pad = program.elimination.cycles - len(elimination) + 2
    nops = []
    while pad > 0:
        wait = min(pad - 1, NOP_WAIT_MAX)
        nops.append(nop_word(wait))
        pad -= wait + 1
    elimination = elimination + nops + program.solve.words
    schedule = elimination + (program.solve.words if keep_solve else [])
    config = list(program.config)
    config[3:8] = [0, len(elimination), len(elimination), len(schedule), len(schedule)]
    return dataclasses.replace(program, schedule=schedule, config=config)


def case_empty_solve(runner_class, compiled, name, keep_solve, corrupt=False):
    circuit = empty_solve(name)
    program = empty_solve_program(circuit, compiled, keep_solve)
    runner = runner_class(name, LANES, corrupt)
    runner.load(load_packets(program), program)
    transient = circuits.Transient(circuit)
    kinds = set()
    for step in range(circuit.steps):
        injections = [from_float(value) for value in transient.injections(step)]
        result = runner.step(circuit, program, step, circuit.gate_bits(step), injections)
        transient.advance([to_float(value) for value in result.voltages])
        kinds.add(result.kind)
        voltages = [to_float(value) for value in result.voltages]
        if not corrupt and (result.diode_on[0] or not voltages[1] > voltages[0]):
            raise RuntimeError(f"{name}: step {step} leaves diode d0 conducting or W[1] not above W[0]")
    if not corrupt and not {0, 2} <= kinds:
        raise RuntimeError(f"{name}: the steps hold no quiet step or no re-solve ({sorted(kinds)})")
    return runner.finish()
