# ==== circuits.py: converter circuits and worst legal patterns ==============

import math
from dataclasses import dataclass, field

import numpy as np

GROUND = -1
TIME_STEP = 1e-6


# ---- Elements -----------------------------------------------------------------

@dataclass
class Branch:
    a: int
    b: int
    kind: str
    value: float
    output: bool = False

    def conductance(self):
        if self.kind == "C":
            return self.value / TIME_STEP
        if self.kind == "L":
            return TIME_STEP / self.value
        return self.value


@dataclass
class Device:
    a: int
    b: int
    gate: int = None
    anode: int = None
    output: bool = True
    name: str = ""

    @property
    def has_diode(self):
        return self.anode is not None

    @property
    def anode_is_b(self):
        return self.anode is not None and self.anode == self.b


@dataclass
class Source:
    a: int
    b: int
    current: object


@dataclass
class Circuit:
    name: str
    node_count: int
    branches: list = field(default_factory=list)
    devices: list = field(default_factory=list)
    sources: list = field(default_factory=list)
    gates: object = None
    order: object = None
    stamps: dict = None
    islands: list = None
    raw_injections: dict = None
    steps: int = 0

    def conductance(self, a, b, value, output=False):
        self.branches.append(Branch(a, b, "G", value, output))

    def resistor(self, a, b, ohms, output=False):
        self.branches.append(Branch(a, b, "G", 1.0 / ohms, output))

    def capacitor(self, a, b, farads, output=False):
        self.branches.append(Branch(a, b, "C", farads, output))

    def inductor(self, a, b, henries, output=True):
        self.branches.append(Branch(a, b, "L", henries, output))

    def current_source(self, a, b, function):
        self.sources.append(Source(a, b, function))

    def voltage_source(self, a, b, volts, ohms):
        self.resistor(a, b, ohms)
        if callable(volts):
            self.current_source(a, b, lambda step: volts(step) / ohms)
        else:
            self.current_source(a, b, lambda step: volts / ohms)

    def switch(self, a, b, gate, name=""):
        self.devices.append(Device(a, b, gate=gate, name=name))

    def diode(self, anode, cathode, name=""):
        self.devices.append(Device(anode, cathode, anode=anode, name=name))

    def switch_diode(self, a, b, gate, anode, name=""):
        self.devices.append(Device(a, b, gate=gate, anode=anode, name=name))

    def gate_bits(self, step):
        return self.gates(step) if self.gates else 0


# ---- Companion models ---------------------------------------------------------

# Backward Euler at TIME_STEP. Capacitors keep the last voltage, inductors the
# last current, both taken from the engine's own solution of each step.
class Transient:
    def __init__(self, circuit):
        self.circuit = circuit
        self.history = [0.0] * len(circuit.branches)

    def injections(self, step):
        values = [0.0] * self.circuit.node_count
        for source in self.circuit.sources:
            add_current(values, source.a, source.b, source.current(step))
        for index, branch in enumerate(self.circuit.branches):
            if branch.kind == "C":
                add_current(values, branch.a, branch.b, branch.conductance() * self.history[index])
            elif branch.kind == "L":
                add_current(values, branch.a, branch.b, -self.history[index])
        return values

    def advance(self, voltages):
        for index, branch in enumerate(self.circuit.branches):
            if branch.kind not in "CL":
                continue
            drop = node_voltage(voltages, branch.a) - node_voltage(voltages, branch.b)
            if branch.kind == "C":
                self.history[index] = drop
            else:
                self.history[index] += branch.conductance() * drop


def add_current(values, a, b, current):
    if a != GROUND:
        values[a] += current
    if b != GROUND:
        values[b] -= current


def node_voltage(voltages, node):
    return 0.0 if node == GROUND else voltages[node]


# ---- Gate patterns ------------------------------------------------------------

def triangle(step, period):
    phase = (step % period) / period
    return 4.0 * phase - 1.0 if phase < 0.5 else 3.0 - 4.0 * phase


# One step of dead time: a leg's incoming switch closes one step after the
# command, so both switches are open for that step and the diodes carry.
def leg_gates(command, previous):
    upper = command and previous
    lower = (not command) and (not previous)
    return upper, lower


def pwm_command(step, reference, period):
    return reference(step) > triangle(step, period)


# ---- Three-phase inverter -----------------------------------------------------

def inverter(steps=200, carrier=50, fundamental=400, modulation=0.85):
    circuit = Circuit("inverter", 7)
    dc, legs, outputs = 0, [1, 2, 3], [4, 5, 6]
    circuit.voltage_source(dc, GROUND, 400.0, 0.5)
    circuit.capacitor(dc, GROUND, 2e-6)
    for phase in range(3):
        circuit.switch_diode(dc, legs[phase], 2 * phase, anode=legs[phase], name=f"upper{phase}")
        circuit.switch_diode(legs[phase], GROUND, 2 * phase + 1, anode=GROUND, name=f"lower{phase}")
        circuit.inductor(legs[phase], outputs[phase], 200e-6)
        circuit.capacitor(outputs[phase], GROUND, 10e-6)
        circuit.resistor(outputs[phase], GROUND, 8.0)

    def reference(phase):
        return lambda step: modulation * math.sin(2 * math.pi * step / fundamental - 2 * math.pi * phase / 3)

    def gates(step):
        bits = 0
        for phase in range(3):
            command = pwm_command(step, reference(phase), carrier)
            previous = pwm_command(step - 1, reference(phase), carrier)
            upper, lower = leg_gates(command, previous)
            bits |= int(upper) << (2 * phase) | int(lower) << (2 * phase + 1)
        return bits

    circuit.gates = gates
    circuit.order = [4, 1, 5, 2, 6, 3, 0]
    circuit.steps = steps
    return circuit


# ---- Single-phase diode bridge ------------------------------------------------

def rectifier(steps=120, frequency=10000.0, amplitude=300.0):
    circuit = Circuit("rectifier", 4)
    line, neutral, positive, load = 0, 1, 2, 3
    circuit.voltage_source(line, neutral, lambda step: amplitude * math.sin(2 * math.pi * frequency * step * TIME_STEP), 1.0)
    circuit.resistor(neutral, GROUND, 1e4)
    circuit.diode(line, positive, name="bridge0")
    circuit.diode(neutral, positive, name="bridge1")
    circuit.diode(GROUND, line, name="bridge2")
    circuit.diode(GROUND, neutral, name="bridge3")
    circuit.capacitor(positive, GROUND, 20e-6)
    circuit.inductor(positive, load, 50e-6)
    circuit.resistor(load, GROUND, 20.0, output=True)
    circuit.capacitor(load, GROUND, 5e-6)
    circuit.steps = steps
    return circuit


# ---- Buck stage ---------------------------------------------------------------

def buck(steps=120, period=20, duty=0.4):
    circuit = Circuit("buck", 3)
    supply, switching, output = 0, 1, 2
    circuit.voltage_source(supply, GROUND, 48.0, 0.05)
    circuit.capacitor(supply, GROUND, 4e-6)
    circuit.switch(supply, switching, 0, name="high")
    circuit.diode(GROUND, switching, name="freewheel")
    circuit.inductor(switching, output, 20e-6)
    circuit.capacitor(output, GROUND, 20e-6)
    circuit.resistor(output, GROUND, 2.0, output=True)
    circuit.gates = lambda step: int((step % period) < duty * period)
    circuit.order = [2, 1, 0]
    circuit.steps = steps
    return circuit


# ---- Folds, series switches and a floating group ------------------------------

def folds(steps=64, seed=5):
    circuit = Circuit("folds", 7)
    supply, left, right, middle, series, tail, loop = range(7)
    circuit.voltage_source(supply, GROUND, 100.0, 0.5)
    circuit.switch(supply, left, 0, name="s1")
    circuit.switch(left, GROUND, 1, name="s2")
    circuit.switch(supply, right, 2, name="s3")
    circuit.switch(right, GROUND, 3, name="s4")
    circuit.resistor(left, middle, 5.0)
    circuit.inductor(middle, right, 100e-6)
    circuit.switch(supply, series, 4, name="s5")
    circuit.switch(series, tail, 5, name="s6")
    circuit.switch(supply, series, 6, name="s7")
    circuit.resistor(tail, GROUND, 10.0, output=True)
    circuit.switch(left, tail, 7, name="s8")
    circuit.resistor(loop, GROUND, 4.0)
    circuit.switch(tail, loop, 8, name="s9")
    circuit.switch(loop, GROUND, 9, name="s10")
    circuit.current_source(middle, GROUND, lambda step: 2.0 * math.cos(step / 5.0))
    circuit.current_source(series, GROUND, lambda step: 0.5)

    rng = np.random.default_rng(seed)
    patterns = [0x000, 0x009, 0x006, 0x031, 0x071, 0x0F1, 0x1B1, 0x3B1, 0x001, 0x100, 0x2C9, 0x3FF]
    patterns += [int(value) for value in rng.integers(0, 1 << 10, steps // 4)]
    circuit.gates = lambda step: patterns[(step // 3) % len(patterns)]
    circuit.order = [middle, right, series, loop, left, tail, supply]
    circuit.steps = steps
    return circuit


# ---- Diode chain for the overrun ----------------------------------------------

def overrun(steps=40):
    circuit = Circuit("overrun", 4)
    source, middle, output, clamp = range(4)
    circuit.voltage_source(source, GROUND, lambda step: 50.0 * math.sin(2 * math.pi * step / 16), 2.0)
    circuit.diode(source, middle, name="first")
    circuit.diode(middle, output, name="second")
    circuit.capacitor(output, GROUND, 2e-6)
    circuit.resistor(output, GROUND, 20.0, output=True)
    circuit.diode(GROUND, clamp, name="clamp")
    circuit.resistor(clamp, output, 3.0)
    circuit.steps = steps
    return circuit


# ---- Worst legal patterns -----------------------------------------------------

def separator(name, leaf_count, separator_count, degrees, excluded=0, seed=1, steps=24, diode_phase=0.0):
    circuit = Circuit(name, leaf_count + separator_count)
    rng = np.random.default_rng(seed)
    first = leaf_count
    separators = list(range(first, first + separator_count))
    for index, node in enumerate(separators):
        circuit.conductance(node, GROUND, float(rng.uniform(0.5, 2.0)))
        for other in separators[index + 1:]:
            circuit.conductance(node, other, float(rng.uniform(0.2, 1.0)))
    eligible = separators[excluded:]
    for leaf in range(leaf_count):
        chosen = rng.choice(len(eligible), size=degrees[leaf], replace=False)
        circuit.conductance(leaf, GROUND, float(rng.uniform(0.5, 2.0)))
        for position in sorted(chosen):
            circuit.conductance(leaf, eligible[position], float(rng.uniform(0.2, 1.0)))
        phase = float(rng.uniform(0, 2 * math.pi))
        circuit.current_source(leaf, GROUND, lambda step, phase=phase: 3.0 * math.sin(step / 3.0 + phase))
    circuit.switch(0, GROUND, 0, name="leaf_short")
    circuit.switch(1, GROUND, 1, name="leaf_short2")
    circuit.diode(GROUND, 2, name="clamp")
    circuit.current_source(2, GROUND, lambda step: -12.0 * math.sin(step / 2.0 + diode_phase))
    circuit.gates = lambda step: (step // 5) % 4

    # leaves with devices go last among the leaves, so that the first pivot
    # does not wait for the identity rows
    circuit.order = list(range(3, leaf_count)) + [0, 1, 2] + separators
    circuit.steps = steps
    return circuit


def spread_degrees(leaves, total):
    base, extra = divmod(total, leaves)
    return [base + 1] * extra + [base] * (leaves - extra)


# Three lanes hold 192 entries. The separator blocks are dense, so the leaf
# degree sum sets the size: 24 diagonals, the separator's off-diagonal
# entries and two entries a leaf edge. The full degrees give the 256 entries
# of a four-lane engine, which only the cycle report runs.
FULL_DEGREES = {"sep7": 95, "sep8": 88, "lanes3_192": 69}
THREE_LANE_DEGREES = {"sep7": 63, "sep8": 56, "lanes3_192": 69}


def sep7(steps=24, full=False):
    total = (FULL_DEGREES if full else THREE_LANE_DEGREES)["sep7"]
    return separator("sep7", 17, 7, spread_degrees(17, total), seed=7, steps=steps)


def sep8(steps=24, full=False):
    total = (FULL_DEGREES if full else THREE_LANE_DEGREES)["sep8"]
    return separator("sep8", 16, 8, spread_degrees(16, total), excluded=1, seed=8, steps=steps, diode_phase=1.0)


def lanes3(steps=24, full=False):
    total = (FULL_DEGREES if full else THREE_LANE_DEGREES)["lanes3_192"]
    return separator("lanes3_192", 18, 6, spread_degrees(18, total), seed=3, steps=steps)


def hub(steps=24, seed=23):
    circuit = Circuit("hub", 24)
    rng = np.random.default_rng(seed)
    center = 23
    circuit.conductance(center, GROUND, 1.0)
    for leaf in range(23):
        circuit.conductance(leaf, GROUND, float(rng.uniform(0.5, 2.0)))
        circuit.conductance(leaf, center, float(rng.uniform(0.2, 1.0)))
        phase = float(rng.uniform(0, 2 * math.pi))
        circuit.current_source(leaf, GROUND, lambda step, phase=phase: 2.0 * math.sin(step / 4.0 + phase))
    circuit.switch(0, GROUND, 0, name="leaf_short")
    circuit.diode(GROUND, center, name="clamp")
    circuit.current_source(center, GROUND, lambda step: -30.0 * math.sin(step / 3.0))
    circuit.gates = lambda step: (step // 4) % 2
    circuit.order = list(range(1, center)) + [0, center]
    circuit.steps = steps
    return circuit


# ---- Small circuits for special cases -----------------------------------------

def single_node(conductance=2.0, steps=4):
    circuit = Circuit("single", 1)
    circuit.conductance(0, GROUND, conductance)
    circuit.current_source(0, GROUND, lambda step: 3.0 + step)
    circuit.steps = steps
    return circuit


# Stamps are given directly here, so the matrix need not be symmetric or
# physical. Node 0 and 1 carry the DR-17 operands, node 2 a pivot of
# 2^126, node 3 a pivot that only a closed switch keeps regular.
def arithmetic(steps=12):
    circuit = Circuit("arith", 5)
    half_ulp_case = {(0, 0): 0x3F800000, (1, 0): 0x20001001, (0, 1): 0x1FFFE002, (1, 1): 0x01000000}
    stamps = {key: value for key, value in half_ulp_case.items()}
    stamps[(2, 2)] = 0x7E800000
    stamps[(3, 3)] = 0x7F000000
    stamps[(3, 4)] = 0x3F000000
    stamps[(4, 3)] = 0x3F000000
    stamps[(4, 4)] = 0x40000000
    circuit.stamps = stamps
    circuit.islands = [31] * 5
    circuit.switch(3, GROUND, 0, name="rescue")
    injections = {
        0: [1.0, 2.0, 1.0, float("nan"), 1.0, 1.0, float("inf"), 1.0, 1.0, 1.0, 1.0, 1.0],
        1: [0x00800000, 0x01000000, 0x3F800000, 0x3F800000, 0x00400000, 0x3F800000,
            0x3F800000, 0xFF800000, 0x3F800000, 0x3F800000, 0x3F800000, 0x3F800000],
        2: [0x7E800000, 0x7F000000, 1.0, 1.0, 1.0, 1.0, 1.0, 1.0, 1.0, 1.0, 0x7F7FFFFF, 1.0],
        3: [1.0] * 12,
        4: [2.0, -2.0, 2.0, 2.0, 2.0, 2.0, 2.0, 2.0, 2.0, 2.0, 2.0, 2.0],
    }
    circuit.raw_injections = injections
    gate_pattern = [1, 1, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1]
    circuit.gates = lambda step: gate_pattern[step % len(gate_pattern)]
    circuit.steps = steps
    return circuit
