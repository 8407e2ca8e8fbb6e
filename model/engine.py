# ==== engine.py: cycle-level model of the solver engine =====================

import heapq
from dataclasses import dataclass, field

from compiler import (LANES, Timing, decode, NOP, RESTORE, CLEAR, PUBROW, PUBCOL, FOLDROW, FOLDCOL, PIVOT,
                      SETR, SCALE, UPDATE, PROD, PUPD, MACF, MACS, FIN, VLD, VLDREP, VADD, VADDR,
                      VMUL, VST, VSTC, PADD, ELIM, MARK, mark_elements, PUBSCALE, UPDPUB, ELIM_OPERATIONS, W, INJ, BR, XR, XC, BG,
                      NEGATE, WRITE_W, FIN_RECIPROCAL, PARTIAL_COUNT)
from fp32 import fma, recip, ONE, QUIET_NAN, NEGATIVE_ZERO, is_nan, is_zero, sign_of

NODE_SLOTS = 24
BRANCH_SLOTS = 32
CONFIG_WIDTHS = [5, 6, 6, 9, 9, 9, 9, 9, 16]
STEP_LIMIT = 8
STEP_LIMIT_RESET = 960
LENGTH_MAX = 0xFFFF
GROUND_REP = 31
REGION_SIZE = {W: 24, INJ: 24, BR: 32, XR: 24, XC: 24, BG: 32}
WRITABLE = {W, BR, XR, XC}
INJECTION_CLASSES = {VLD, VLDREP, VADD, VADDR, VMUL}
BANK_CLASSES = {RESTORE, CLEAR, PUBROW, PUBCOL, FOLDROW, FOLDCOL, PIVOT, SETR, SCALE, UPDATE,
                PROD, PUPD, MACF, MACS, FIN, PUBSCALE, UPDPUB}
FACTOR_ADDEND_CLASSES = {UPDATE, UPDPUB, FOLDROW, FOLDCOL, PUPD}
RECIPROCAL_CLASSES = {SETR, SCALE, PUBSCALE, PUPD}

# Fixed costs of the control, in cycles
CONTROL = {
    "event_check": 2,
    "table_copy": 62,
    "map_update_base": 5,
    "map_update_empty": 4,
    "map_update_width": 2,
    "map_update_join": 0,
    "section_start": 1,
    "reciprocal_end": 6,
    "solve_fetch": 4,
    "injection_arrival": 4,
    "peel_entry": 4,
    "ground_sweep_width": 2,
    "read_use": 2,
    "event_add_latency": 4,
    "read_drain": 2,
    "test_drain": 5,
    "pass_end": 2,
    "output_start": 2,
    "mark_distance": 10,
}


class ScheduleFault(Exception):
    pass


# A core reset and a load leave W, BR, XR, XC, the partial sums and R as they
# are, so the model fills them with this marker. It reads as the quiet NaN,
# and a program that reads it before writing the element is rejected.
class Undefined(int):
    pass


UNDEFINED = Undefined(QUIET_NAN)


def defined(value, what):
    if isinstance(value, Undefined):
        raise ScheduleFault(f"{what} read before it was written since the core reset or load")
    return value


def negate(value):
    if is_nan(value):
        return QUIET_NAN
    return value ^ 0x80000000


def move(value):
    return fma(value, ONE, NEGATIVE_ZERO)


def product(a, b):
    return fma(a, b, NEGATIVE_ZERO)


def add(a, b):
    return fma(a, ONE, b)


def subtract(a, b):
    return fma(b, ONE, a, negate=True)


def is_negative(value):
    return sign_of(value) == 1 and not is_zero(value) and not is_nan(value)


def is_positive(value):
    return sign_of(value) == 0 and not is_zero(value) and not is_nan(value)


@dataclass
class StepResult:
    beats: list
    kind: int
    cycles: int
    eliminations: int
    overrun: bool
    singular: bool
    closed: list
    diode_on: list
    currents: list
    voltages: list
    branches: list
    phases: dict = field(default_factory=dict)
    # Start of each device pass with its terms: B (solve), and after an
    # elimination also M + 4K (peel) and M + ceil(D/2) (sweep)
    pass_terms: list = field(default_factory=list)
    length: int = 0
    late: bool = False
    # Cycle in which an overrun step sets the sticky overrun bit, the later
    # of its last pass end and its last solve section end, else 0
    overrun_set: int = 0


class Engine:
    def __init__(self, lanes=LANES, timing=None, control=None):
        self.lanes = lanes
        self.timing = timing or Timing(lanes=lanes)
        self.control = dict(CONTROL, **(control or {}))
        self.banks = [[[0, 0] for _ in range(64)] for _ in range(lanes)]
        self.indexes = [[0] * 64 for _ in range(lanes)]
        self.schedule = [0] * 512
        self.node_table = [0] * 128
        self.vectors = {W: [0] * 24, INJ: [0] * 24, BR: [0] * 32, XR: [0] * 24, XC: [0] * 24, BG: [0] * 32}
        self.partials = [[0] * PARTIAL_COUNT for _ in range(lanes)]
        self.exchange = [{XR: [0] * 24, XC: [0] * 24} for _ in range(self.timing.exchange_banks)]
        self.exchange[0] = self.vectors
        self.reciprocals = [0] * self.timing.reciprocal_registers
        self.rep = list(range(NODE_SLOTS))
        self.cleared = [False] * NODE_SLOTS
        self.tree = []
        self.peel = []
        self.marked = {}
        self.section_end = 0
        self.arrival = [0] * NODE_SLOTS
        # Called with every section and every word, on the issue cycles
        # without injection waits, for the compatibility report
        self.access_hook = None
        self.reset()

    # ---- Core reset --------------------------------------------------------

    def reset(self):
        self.config = [0] * len(CONFIG_WIDTHS)
        self.config[STEP_LIMIT] = STEP_LIMIT_RESET
        self.step_cycles = 0
        self.late_count = 0
        self.late = False
        self.diode_on = [False] * 32
        self.factored = None
        self.factors_valid = False
        self.table_stale = True
        self.table_copying = False
        self.singular_mark = False
        self.load_error = False
        self.step_count = 0
        self.restored = [[False] * 64 for _ in range(self.lanes)]
        self.undefine()

    def undefine(self):
        for region in (W, BR, XR, XC):
            self.vectors[region] = [UNDEFINED] * REGION_SIZE[region]
        for bank in self.exchange[1:]:
            bank[XR] = [UNDEFINED] * REGION_SIZE[XR]
            bank[XC] = [UNDEFINED] * REGION_SIZE[XC]
        self.partials = [[UNDEFINED] * PARTIAL_COUNT for _ in range(self.lanes)]
        self.reciprocals = [UNDEFINED] * self.timing.reciprocal_registers

    # ---- Load port ---------------------------------------------------------

    def load(self, beats):
        packet = None
        if beats:
            self.undefine()
        for tuser, tlast, data in beats:
            self.factors_valid = False
            if packet is None:
                if not tuser & 1:
                    self.load_error = True
                    packet = {"fault": True}
                else:
                    packet = {"target": data >> 60 & 0xF, "lane": data >> 56 & 0xF,
                              "address": data & 0x1FF, "fault": False}
                    if packet["target"] > 5 or (packet["target"] in (0, 1) and packet["lane"] >= self.lanes):
                        packet["fault"] = True
                        self.load_error = True
            else:
                if tuser & 1:
                    packet["fault"] = True
                    self.load_error = True
                if not packet["fault"]:
                    if not self.write_memory(packet["target"], packet["lane"], packet["address"], data):
                        packet["fault"] = True
                        self.load_error = True
                    packet["address"] += 1
            if tlast:
                packet = None

    def write_memory(self, target, lane, address, data):
        limits = {0: 64, 1: 64, 2: 512, 3: 128, 4: len(CONFIG_WIDTHS), 5: 32}
        if address >= limits[target]:
            return False
        if target == 0:
            self.banks[lane][address] = [data >> 32 & 0xFFFFFFFF, data & 0xFFFFFFFF]
            self.restored[lane][address] = True
        elif target == 1:
            self.indexes[lane][address] = data & 0x3FF
        elif target == 2:
            self.schedule[address] = data
        elif target == 3:
            self.node_table[address] = data
            self.table_stale = True
            self.table_copying = True
        elif target == 4:
            self.config[address] = data & ((1 << CONFIG_WIDTHS[address]) - 1)
        else:
            self.vectors[BG][address] = data & 0xFFFFFFFF
        return True

    # Writes a compiled image straight into the memories. The schedule may be
    # longer than 512 words here, which only the cycle report uses.
    def install(self, program):
        self.load([])
        self.undefine()
        for lane, bank in enumerate(program.banks):
            self.banks[lane] = [list(pair) for pair in bank]
            self.restored[lane] = [True] * 64
            self.indexes[lane] = list(program.indexes[lane])
        self.schedule = list(program.schedule) + [0] * max(0, 512 - len(program.schedule))
        self.node_table = list(program.node_table) + [0] * (128 - len(program.node_table))
        self.config[:len(program.config)] = program.config
        self.vectors[BG] = list(program.conductances)
        self.factors_valid = False
        self.table_stale = True

    # ---- Configuration -----------------------------------------------------

    @property
    def nodes(self):
        return self.config[0]

    @property
    def branch_count(self):
        return self.config[1]

    @property
    def device_count(self):
        return self.config[2]

    def device(self, index):
        word = self.node_table[index]
        return {
            "a": GROUND_REP if word >> 5 & 1 else word & 0x1F,
            "b": GROUND_REP if word >> 11 & 1 else word >> 6 & 0x1F,
            "gate_index": word >> 12 & 0x3F,
            "gate_enable": bool(word >> 18 & 1),
            "diode": bool(word >> 19 & 1),
            "anode_b": bool(word >> 20 & 1),
            "slot": word >> 21 & 0x1F,
            "output": bool(word >> 26 & 1),
        }

    def closed_vector(self, gate):
        closed = []
        for index in range(self.device_count):
            device = self.device(index)
            by_gate = device["gate_enable"] and bool(gate >> device["gate_index"] & 1)
            by_diode = device["diode"] and self.diode_on[index]
            closed.append(by_gate or by_diode)
        return closed

    # ---- Node map ----------------------------------------------------------

    def map_update(self, closed):
        rep = list(range(NODE_SLOTS))
        label = [self.node_table[32 + n] & 0x1F for n in range(NODE_SLOTS)]
        tree = []

        def representative(node):
            return GROUND_REP if node == GROUND_REP else rep[node]

        def labelled(node):
            return GROUND_REP if node == GROUND_REP else label[node]

        for index in range(self.device_count):
            if not closed[index]:
                continue
            device = self.device(index)
            a, b = device["a"], device["b"]
            x, y = representative(a), representative(b)
            if x != y:
                winner = GROUND_REP if GROUND_REP in (x, y) else min(x, y)
                loser = y if winner == x else x
                rep = [winner if value == loser else value for value in rep]
                tree.append(index)
            first, second = labelled(a), labelled(b)
            if first != second:
                winner = GROUND_REP if GROUND_REP in (first, second) else min(first, second)
                loser = second if winner == first else first
                label = [winner if value == loser else value for value in label]

        merged = [rep[n] != n for n in range(NODE_SLOTS)]
        floating = [False] * NODE_SLOTS
        seen = set()
        for node in range(NODE_SLOTS):
            if label[node] != GROUND_REP and label[node] not in seen:
                seen.add(label[node])
                floating[node] = True
        self.rep = rep
        self.merged = merged
        self.floating = floating
        self.cleared = [merged[n] or floating[n] for n in range(NODE_SLOTS)]
        self.tree = tree
        self.peel = self.peeling_order(tree, rep)

    def peeling_order(self, tree, rep):
        remaining = list(tree)
        order = []
        while remaining:
            chosen = None
            for node in range(NODE_SLOTS):
                if rep[node] == node:
                    continue
                touching = [k for k in remaining if node in (self.device(k)["a"], self.device(k)["b"])]
                if len(touching) == 1:
                    chosen = (touching[0], node)
                    break
            if chosen is None:
                raise ScheduleFault("spanning forest cannot be peeled")
            index, node = chosen
            device = self.device(index)
            other = device["b"] if device["a"] == node else device["a"]
            order.append((index, node, other))
            remaining.remove(index)
        return order

    # ---- Lanes -------------------------------------------------------------

    def vector_read(self, region, index, bank=0):
        size = REGION_SIZE.get(region, 0)
        if index >= size:
            return 0
        if region in (XR, XC):
            value = self.exchange[bank][region][index]
        else:
            value = self.vectors[region][index]
        return defined(value, f"vector region {region} element {index}")

    def operand(self, region, index, aux):
        value = self.vector_read(region, index)
        return value ^ 0x80000000 if aux & NEGATE else value

    # Factors and partial sums keep the writes of the running section with
    # their issue cycles, so that a read sees exactly the writes that are
    # visible at its own issue. A factor that the section has not written
    # reads as the stamp until its restored bit is set.
    def factor(self, lane, address, cycle, distance):
        for issue, value in reversed(self.bank_writes.get((lane, address), ())):
            if issue + distance <= cycle:
                return value
        stamp, factor = self.banks[lane][address]
        return factor if self.restored[lane][address] else stamp

    def partial(self, lane, register, cycle, distance):
        for issue, value in reversed(self.partial_writes.get((lane, register), ())):
            if issue + distance <= cycle:
                return value
        return defined(self.partials[lane][register], f"lane {lane} P[{register}]")

    def execute(self, lane, cls, mod, aux, a, b, issue):
        timing = self.timing
        vector_at = issue + timing.vector_distance
        bank_writes, partial_writes, writes = [], [], []
        region = aux & 7
        bank = aux & 1 if timing.exchange_banks > 1 else 0
        slot = (aux >> 1) % timing.reciprocal_registers
        reciprocal = self.reciprocals[slot]
        latency = timing.lane_latency

        def exchange(region, index):
            return self.vector_read(region, index, bank)

        def partial(register, addend=True):
            distance = timing.addend_distance if addend else timing.register_distance
            return self.partial(lane, register, issue, distance)

        if cls in RECIPROCAL_CLASSES or (cls == FIN and aux & FIN_RECIPROCAL):
            defined(reciprocal, "R")

        if cls in BANK_CLASSES:
            stamp = self.banks[lane][a][0]
            distance = timing.factor_addend_distance if cls in FACTOR_ADDEND_CLASSES else latency
            factor = self.factor(lane, a, issue, distance)
            index = self.indexes[lane][a]
            row, column = index & 0x1F, index >> 5 & 0x1F

        if cls == RESTORE:
            bank_writes.append(move(stamp))
        elif cls == CLEAR:
            if row < NODE_SLOTS and self.cleared[row]:
                bank_writes.append(ONE if row == column else 0)
        elif cls == PUBROW:
            writes.append((vector_at, ("V", XR, column, bank), move(factor)))
        elif cls == PUBCOL:
            writes.append((vector_at, ("V", XC, row, bank), move(factor)))
        elif cls == FOLDROW:
            if mod < NODE_SLOTS and self.rep[mod] == row:
                bank_writes.append(add(exchange(XR, column), factor))
        elif cls == FOLDCOL:
            if mod < NODE_SLOTS and self.rep[mod] == column:
                bank_writes.append(add(exchange(XC, row), factor))
        elif cls == PIVOT:
            value, singular = recip(factor)
            writes.append((issue + timing.reciprocal_distance, ("R", slot), value))
            if singular:
                self.section_singular = True
        elif cls == SETR:
            bank_writes.append(move(reciprocal))
        elif cls == SCALE:
            value = product(factor, reciprocal)
            bank_writes.append(value)
            writes.append((vector_at, ("V", XC, row, bank), value))
        elif cls == PUBSCALE:
            writes.append((vector_at, ("V", XR, column, bank), move(factor)))
            bank_writes.append(product(factor, reciprocal))
        elif cls == UPDATE:
            bank_writes.append(fma(exchange(XC, row), exchange(XR, column), factor, negate=True))
        elif cls == UPDPUB:
            value = fma(exchange(XC, row), exchange(XR, column), factor, negate=True)
            bank_writes.append(value)
            writes.append((vector_at, ("V", XR, column, bank), value))
        elif cls == PROD:
            partial_writes.append(product(factor, exchange(XR, row)))
        elif cls == PUPD:
            bank_writes.append(fma(partial(b, addend=False), reciprocal, factor, negate=True))
        elif cls == MACF:
            value = fma(factor, self.vector_read(W, column), partial(b), negate=True)
            partial_writes.append(value)
            if aux & WRITE_W:
                writes.append((vector_at, ("V", W, row, 0), value))
        elif cls == MACS:
            value = fma(stamp, self.vector_read(W, column), partial(b))
            partial_writes.append(value)
            if aux & WRITE_W:
                writes.append((vector_at, ("V", W, row, 0), value))
        elif cls == FIN:
            scale = reciprocal if aux & FIN_RECIPROCAL else factor
            writes.append((vector_at, ("V", W, row, 0), product(partial(b, addend=False), scale)))
        elif cls == VLD:
            partial_writes.append(move(self.operand(region, a, aux)))
        elif cls == VLDREP:
            target = self.rep[a] if a < NODE_SLOTS else a
            value = 0 if target == GROUND_REP else self.vector_read(region, target)
            value = value ^ 0x80000000 if aux & NEGATE else value
            partial_writes.append(move(value))
        elif cls == VADD:
            partial_writes.append(add(self.operand(region, a, aux), partial(b)))
        elif cls == VADDR:
            if a < NODE_SLOTS and self.rep[a] == mod:
                partial_writes.append(add(self.operand(region, a, aux), partial(b)))
        elif cls == VMUL:
            partial_writes.append(product(partial(b, addend=False), self.operand(region, a, aux)))
        elif cls == VST:
            writes.append((vector_at, ("V", region, a, 0), move(partial(b, addend=False))))
        elif cls == VSTC:
            cleared = a < NODE_SLOTS and self.cleared[a]
            writes.append((vector_at, ("V", region, a, 0), 0 if cleared else move(partial(b, addend=False))))
        elif cls == PADD:
            source = partial(a & 0xF, addend=False) if (a & 0xF) < PARTIAL_COUNT else 0
            partial_writes.append(fma(source, ONE, partial(b), negate=bool(aux & NEGATE)))

        for value in bank_writes:
            self.bank_writes.setdefault((lane, a), []).append((issue, value))
        for value in partial_writes:
            self.partial_writes.setdefault((lane, b), []).append((issue, value))
        return writes

    def commit(self, target, value):
        if target[0] == "R":
            self.reciprocals[target[1]] = value
            return
        _, region, index, bank = target
        if region == BR:
            self.lane_branches.add(index)
        if region in WRITABLE and index < REGION_SIZE[region]:
            if region in (XR, XC):
                self.exchange[bank][region][index] = value
            else:
                self.vectors[region][index] = value

    def injection_ready(self, cls, aux, slots):
        if cls not in INJECTION_CLASSES or aux & 7 != INJ:
            return 0
        ready = 0
        for a, b in slots:
            index = a
            if cls == VLDREP:
                index = self.rep[a] if a < NODE_SLOTS else a
                if index == GROUND_REP:
                    continue
            if index < NODE_SLOTS:
                if self.arrival[index] is None:
                    raise ScheduleFault(f"injection {index} never arrives")
                ready = max(ready, self.arrival[index])
        return ready

    def slot_operations(self, cls, slots):
        operations = []
        for lane in range(self.lanes):
            a, b = slots[lane]
            if cls == ELIM:
                if b in ELIM_OPERATIONS:
                    operations.append((lane, ELIM_OPERATIONS[b], a, b))
            elif b < PARTIAL_COUNT:
                operations.append((lane, cls, a, b))
        return operations

    # Elements that an operation reads, each with the distance at which it
    # sees a write, and elements that it writes. Conditional writes count
    # as writes.
    def accesses(self, lane, cls, aux, a, b):
        timing = self.timing
        factor = ("F", lane, a)
        own = ("P", lane, b)
        reciprocal = ("R", (aux >> 1) % timing.reciprocal_registers)
        bank = aux & 1 if timing.exchange_banks > 1 else 0
        index = self.indexes[lane][a] if cls in BANK_CLASSES else 0
        row, column = index & 0x1F, index >> 5 & 0x1F
        bank_read = (factor, timing.lane_latency)
        addend_read = (factor, timing.factor_addend_distance)
        sum_read = (own, timing.register_distance)
        sum_addend = (own, timing.addend_distance)
        recip_read = (reciprocal, timing.reciprocal_distance)

        def element(region, number, exchange=0):
            if region not in WRITABLE or number >= REGION_SIZE[region]:
                return None
            return ("V", region, number, exchange if region in (XR, XC) else 0)

        def seen(region, number, exchange=0):
            target = element(region, number, exchange)
            return [] if target is None else [(target, timing.vector_distance)]

        region = aux & 7
        table = {
            RESTORE: ([], [factor]),
            CLEAR: ([], [factor]),
            PUBROW: ([bank_read], [element(XR, column, bank)]),
            PUBCOL: ([bank_read], [element(XC, row, bank)]),
            FOLDROW: ([addend_read] + seen(XR, column, bank), [factor]),
            FOLDCOL: ([addend_read] + seen(XC, row, bank), [factor]),
            PIVOT: ([bank_read], [reciprocal]),
            SETR: ([recip_read], [factor]),
            SCALE: ([bank_read, recip_read], [factor, element(XC, row, bank)]),
            PUBSCALE: ([bank_read, recip_read], [factor, element(XR, column, bank)]),
            UPDATE: ([addend_read] + seen(XC, row, bank) + seen(XR, column, bank), [factor]),
            UPDPUB: ([addend_read] + seen(XC, row, bank) + seen(XR, column, bank),
                     [factor, element(XR, column, bank)]),
            PROD: ([bank_read] + seen(XR, row, bank), [own]),
            PUPD: ([addend_read, sum_read, recip_read], [factor]),
            MACF: ([bank_read, sum_addend] + seen(W, column), [own] + ([element(W, row)] if aux & WRITE_W else [])),
            MACS: ([sum_addend] + seen(W, column), [own] + ([element(W, row)] if aux & WRITE_W else [])),
            FIN: ([sum_read, recip_read if aux & FIN_RECIPROCAL else bank_read], [element(W, row)]),
            VLD: (seen(region, a), [own]),
            VADD: ([sum_addend] + seen(region, a), [own]),
            VADDR: ([sum_addend] + seen(region, a), [own]),
            VMUL: ([sum_read] + seen(region, a), [own]),
            VST: ([sum_read], [element(region, a)]),
            VSTC: ([sum_read], [element(region, a)]),
        }
        if cls == VLDREP:
            target = self.rep[a] if a < NODE_SLOTS else a
            return ([] if target == GROUND_REP else seen(region, target)), [own]
        if cls == PADD:
            reads = [sum_addend]
            if (a & 0xF) < PARTIAL_COUNT:
                reads.append((("P", lane, a & 0xF), timing.register_distance))
            return reads, [own]
        reads, writes = table[cls]
        return reads, [target for target in writes if target is not None]

    # A word that reads INJ can wait, which delays every later issue but no
    # write already in flight. So every read issued at or after such a word
    # must already see every write issued before it, or a wait could make the
    # read see a write that it must not. The check runs on the issue cycles
    # without injection waits, which holds for every arrival of the source.
    def check_injection_rule(self, address, aux, operations, injection, nominal, history):
        for lane, operation, a, b in operations:
            reads, _ = self.accesses(lane, operation, aux, a, b)
            for target, distance in reads if injection is not None else ():
                for issue in reversed(history.get(target, ())):
                    if issue < injection[0]:
                        if issue + distance > nominal:
                            raise ScheduleFault(f"word {address}: a read after the injection read of word "
                                                f"{injection[1]} can see a write issued before that word")
                        break
        for lane, operation, a, b in operations:
            for target in self.accesses(lane, operation, aux, a, b)[1]:
                history.setdefault(target, []).append(nominal)

    # No lane may write an element after a MARK that names it, in the same
    # section. Conditional writes count.
    def check_marks(self, address, aux, operations):
        for lane, operation, a, b in operations:
            for target in self.accesses(lane, operation, aux, a, b)[1]:
                if target[0] != "V":
                    continue
                region, index = target[1], target[2]
                element = (BR, None) if region == BR else (region, index)
                if element in self.marked:
                    raise ScheduleFault(f"word {address}: writes region {region} element {index} after the "
                                        f"MARK of word {self.marked[element][1]}")

    # A MARK sets its flags as it issues, so every write that it covers must
    # have issued mark_distance cycles before it. The check runs on the issue
    # cycles without injection waits, since a wait only adds to the distance.
    def mark(self, address, cycle, nominal, history):
        named = mark_elements(self.schedule[address])
        limit = nominal - self.control["mark_distance"] - 1
        for target, issues in history.items():
            if target[0] != "V" or not issues or issues[-1] <= limit:
                continue
            if (BR, None) in named and target[1] == BR or (target[1], target[2]) in named:
                raise ScheduleFault(f"word {address}: MARK within {self.control['mark_distance']} cycles of a "
                                    f"write of region {target[1]} element {target[2]}")
        for element in named:
            self.marked.setdefault(element, (cycle, address))

    # First generation cycle of an event unit read that sees the element
    # final: the cycle of its first MARK, or the section end. An output read
    # sees it one cycle later.
    def ready(self, region, index, end, output=False):
        mark = self.marked.get((BR, None) if region == BR else (region, index))
        return (end if mark is None else min(mark[0], end)) + int(output)

    def run_section(self, start, end, begin, elimination=False):
        pending = []
        order = 0
        cycle = begin
        last_issue = None
        pivot_free = begin
        last_pivot = None
        nominal = begin
        injection = None
        history = {}
        self.section_singular = False
        self.marked = {}
        self.lane_branches = set()
        self.bank_writes = {}
        self.partial_writes = {}
        if elimination:
            self.restored = [[False] * 64 for _ in range(self.lanes)]
        if self.access_hook:
            self.access_hook("section", (start, end, elimination))
        for address in range(start, end):
            cls, mod, aux, slots = decode(self.schedule[address])
            if cls == NOP or cls > ELIM:
                wait = (aux << 5 | mod) if cls in (NOP, MARK) else 0
                if cls == MARK:
                    self.mark(address, cycle, nominal, history)
                last_issue = cycle
                cycle += 1 + wait
                nominal += 1 + wait
                continue
            active = self.slot_operations(cls, slots)
            if self.marked:
                self.check_marks(address, aux, active)
            if active and cls in INJECTION_CLASSES and aux & 7 == INJ:
                injection = (nominal, address)
            self.check_injection_rule(address, aux, active, injection, nominal, history)
            if self.access_hook:
                reads_injection = bool(active) and cls in INJECTION_CLASSES and aux & 7 == INJ
                self.access_hook("word", (address, nominal - begin, reads_injection,
                                          [(lane, self.accesses(lane, operation, aux, a, b))
                                           for lane, operation, a, b in active]))
            cycle = max(cycle, self.injection_ready(cls, aux, [(a, b) for _, _, a, b in active]))
            pivots = [operation for operation in active if operation[1] == PIVOT]
            if len(pivots) > 1:
                raise ScheduleFault(f"word {address}: {len(pivots)} PIVOT slots")
            if pivots:
                if cycle < pivot_free:
                    raise ScheduleFault(f"word {address}: PIVOT while the reciprocal is busy")
                pivot_free = cycle + self.timing.pivot_interval
                last_pivot = cycle
            while pending and pending[0][0] <= cycle:
                _, _, _, target, value = heapq.heappop(pending)
                self.commit(target, value)
            for lane, operation, a, b in active:
                for visible, target, value in self.execute(lane, operation, mod, aux, a, b, cycle):
                    heapq.heappush(pending, (visible, -lane, order, target, value))
                    order += 1
            last_issue = cycle
            cycle += 1
            nominal += 1
        while pending:
            _, _, _, target, value = heapq.heappop(pending)
            self.commit(target, value)
        for (lane, address), writes in self.bank_writes.items():
            self.banks[lane][address][1] = writes[-1][1]
            self.restored[lane][address] = True
        for (lane, register), writes in self.partial_writes.items():
            self.partials[lane][register] = writes[-1][1]
        # The end check takes a cycle after the last NOP wait, and the whole
        # of an empty section
        if last_issue is None:
            self.section_end = cycle + 1
        else:
            self.section_end = max(last_issue + self.timing.lane_latency, cycle + 1)

        # The sequencer holds the section end while a reciprocal is in flight,
        # which lasts until R + 6 cycles after the last PIVOT issued
        if last_pivot is not None:
            reciprocal_end = last_pivot + self.timing.reciprocal_latency + self.control["reciprocal_end"]
            self.section_end = max(self.section_end, reciprocal_end)
        return self.section_end

    # ---- Event unit --------------------------------------------------------

    def device_currents(self):
        charge = list(self.vectors[XR][:NODE_SLOTS])
        currents = [0] * self.device_count
        for _, node, _ in self.peel:
            defined(charge[node], f"XR[{node}] of a merged node")
        for index, node, other in self.peel:
            value = charge[node]
            if other != GROUND_REP:
                charge[other] = add(charge[other], value)
            device = self.device(index)
            currents[index] = value if node == device["b"] else negate(value)
        for index in range(self.device_count):
            device = self.device(index)
            if device["output"]:
                slot = device["slot"]
                if slot < BRANCH_SLOTS:
                    self.vectors[BR][slot] = currents[index]
        return currents

    # An open diode reads the voltage of each end at its representative,
    # which holds it before the lanes copy it into the merged node, and a
    # node merged into ground reads +0.
    def representative(self, node):
        return GROUND_REP if node == GROUND_REP else self.rep[node]

    # An open diode with both ends at ground reads +0 - +0, which never
    # changes its state, so the scan leaves it out.
    def grounded(self, index):
        device = self.device(index)
        return self.representative(device["a"]) == GROUND_REP and self.representative(device["b"]) == GROUND_REP

    def diode_test(self, closed, currents):
        voltages = self.vectors[W]
        for index in range(self.device_count):
            device = self.device(index)
            if not device["diode"]:
                continue
            anode, cathode = (device["b"], device["a"]) if device["anode_b"] else (device["a"], device["b"])
            if closed[index]:
                forward = currents[index] if not device["anode_b"] else negate(currents[index])
            else:
                high, low = self.representative(anode), self.representative(cathode)
                high = 0 if high == GROUND_REP else defined(voltages[high], f"W[{high}] of a diode")
                low = 0 if low == GROUND_REP else defined(voltages[low], f"W[{low}] of a diode")
                forward = subtract(high, low)
            if self.diode_on[index] and is_negative(forward):
                self.diode_on[index] = False
            elif not self.diode_on[index] and is_positive(forward):
                self.diode_on[index] = True

    # Cycles of the device pass that runs alongside a solve section: start
    # is its first cycle, end the section end. Each read waits for the
    # elements that it needs to be final, and the reads keep their order. A
    # read of a Q whose addition is still in the adder holds every read
    # behind it.
    def device_pass(self, start, closed, end):
        control = self.control
        delay = control["read_use"]

        def final(region, node):
            if region == W:
                node = self.representative(node)
            return 0 if node == GROUND_REP else self.ready(region, node, end)

        # Scan of the open diodes, both voltages in one read. The +0 outputs
        # of the devices outside the tree are written in the first cycle.
        generated = start - 1
        last_use = last_test = None
        for index in range(self.device_count):
            device = self.device(index)
            if device["diode"] and not closed[index] and not self.grounded(index):
                generated = max(generated + 1, final(W, device["a"]), final(W, device["b"]))
                last_use = last_test = max(generated + delay, last_use + 1 if last_use is not None else 0)

        # Peel reads, Q[n] and then Q[m]. Each waits for XR of its node to be
        # final, except a read of the root.
        peel_start = generated + 2 if last_test is not None else start + 1
        generated = peel_start - 1
        launched = {}
        for _, node, other in self.peel:
            reads = [(node, False)] + ([(other, True)] if other != GROUND_REP else [])
            for target, adds in reads:
                generated = max(generated + 1, final(XR, target) if self.merged[target] else 0)
                use = max(generated + delay, last_use + 1 if last_use is not None else 0)
                if target in launched:
                    use = max(use, launched[target] + control["event_add_latency"])
                if adds:
                    launched[target] = use
                last_use = use

        # Drain
        drained = peel_start + 1
        if last_use is not None:
            drained = max(drained, last_use + control["read_drain"])
        if last_test is not None:
            drained = max(drained, last_test + control["test_drain"])
        currents = start + 1 if not self.peel else max(start + 1, last_use + control["read_drain"])
        return {"start": start, "drained": drained, "end": drained + control["pass_end"], "currents": currents}

    # ---- Step --------------------------------------------------------------

    # Beat k is accepted one cycle after beat k - 1 (the gate beat for beat
    # 0) plus the idle cycles before it, and its pair of injections can be
    # read from injection_arrival - 1 cycles after that. The packet has one
    # beat also when N is 0, and the cycle of its last beat is returned.
    # packet_beats gives a packet of another length: beats past ceil(N/2)
    # are accepted and ignored, and a short packet sets every injection
    # after its last pair to +0, readable one cycle after that pair.
    def source(self, injections, gaps=None, packet_beats=None):
        count = self.nodes
        beats = (count + 1) // 2
        sent = max(1, beats) if packet_beats is None else packet_beats
        gaps = list(gaps or [])
        self.arrival = [None] * NODE_SLOTS
        accepted = 0
        for beat in range(sent):
            accepted += 1 + (gaps[beat] if beat < len(gaps) else 0)
            if beat >= beats:
                continue
            for node in (2 * beat, 2 * beat + 1):
                value = injections[node] if node < len(injections) else 0
                if node < NODE_SLOTS:
                    self.vectors[INJ][node] = value & 0xFFFFFFFF
                    self.arrival[node] = accepted + self.control["injection_arrival"] - 1
        if sent < beats:
            for node in range(2 * sent, NODE_SLOTS):
                self.vectors[INJ][node] = 0
                self.arrival[node] = accepted + self.control["injection_arrival"]
        return accepted

    # table_gap is the number of cycles from the last node table beat to the
    # gate beat. Without it the host is taken to have kept the gap that the
    # copy of the node table needs.
    def step(self, gate, injections, gaps=None, table_gap=None, packet_beats=None):
        control = self.control
        phases = {}

        def spend(name, start, end):
            phases.setdefault(name, []).append(end - start)
            return end

        source_end = self.source(injections, gaps, packet_beats)
        check_end = control["event_check"]
        if self.table_copying and table_gap is not None:
            check_end = max(check_end, control["table_copy"] - table_gap)
        self.table_copying = False
        cycle = spend("event_check", 0, check_end)
        closed = self.closed_vector(gate)
        eliminations = 0
        solves = 0
        overrun = False
        peel_ready = 0
        pass_terms = []
        while True:
            eliminated = False
            if self.table_stale or not self.factors_valid or closed != self.factored:
                eliminated = True
                groups = -(-self.device_count // control["map_update_width"])
                length = control["map_update_base"] + groups + control["map_update_join"] if self.device_count \
                    else control["map_update_empty"]
                cycle = spend("map_update", cycle, cycle + length)
                self.map_update(closed)
                self.factored = list(closed)
                self.table_stale = False
                elimination_begin = cycle + control["section_start"]

                # The peeling order is recorded while the elimination runs,
                # and the devices with both ends at ground are found by a
                # sweep of the map, two devices a cycle, after the update
                peel = elimination_begin + control["peel_entry"] * len(self.peel)
                sweep = elimination_begin + -(-self.device_count // control["ground_sweep_width"])
                peel_ready = max(peel, sweep)
                end = self.run_section(self.config[3], self.config[4], elimination_begin, elimination=True)
                cycle = spend("elimination", cycle, end)
                eliminations += 1
                self.factors_valid = not self.section_singular
                self.singular_mark = self.section_singular
            # After an elimination the solve starts at EVENT_SOLVE, since the
            # elimination section may hold the forward substitution, or at
            # SOLVE_START when EVENT_SOLVE lies outside the solve section.
            start = self.config[5]
            if eliminated and self.config[5] <= self.config[7] <= self.config[6]:
                start = self.config[7]

            # Only a solve section with a first word waits for its fetch
            if eliminated and start < self.config[6]:
                begin = max(cycle, elimination_begin + control["solve_fetch"])
            elif eliminated:
                begin = cycle
            else:
                begin = cycle + control["section_start"]
            end = self.run_section(start, self.config[6], begin)
            cycle = spend("solve", cycle, end)
            solves += 1
            self.check_outputs()
            currents = self.device_currents()
            self.diode_test(self.factored, currents)

            # The pass runs alongside the solve section and costs cycles only
            # where it ends after it
            pass_start = max(begin, peel_ready)
            terms = {"start": pass_start, "solve": begin}
            if eliminated:
                terms.update(peel=peel, sweep=sweep)
            pass_terms.append(terms)
            passed = self.device_pass(pass_start, self.factored, end)
            phases.setdefault("pass_over", []).append(passed["end"] - end)
            updated = self.closed_vector(gate)
            if updated != self.factored:
                if solves == 1:
                    closed = updated
                    cycle = spend("device_pass", cycle, max(end, passed["end"]))
                    continue
                overrun = True
            break

        beats = self.solution_beats(overrun)
        accepted = self.output_cycles(begin, end, passed, second=solves > 1)
        cycle = spend("output", cycle, accepted[-1])
        kind = 3 if overrun else eliminations
        self.step_count += 1
        count = self.nodes
        result = StepResult(beats, kind, cycle, eliminations, overrun, self.singular_mark,
                            list(self.factored), list(self.diode_on[:self.device_count]), currents,
                            list(self.vectors[W][:count]), list(self.vectors[BR][:self.branch_count]), phases,
                            pass_terms)
        result.accepted = accepted
        if overrun:
            result.overrun_set = max(passed["end"], end)
        result.length, result.late = self.step_length(max(cycle, source_end))
        return result

    # The step ends with the later of its last solution beat and its last
    # source beat. Its length saturates, and it is late when it is longer
    # than STEP_LIMIT.
    def step_length(self, end):
        length = min(end, LENGTH_MAX)
        late = length > self.config[STEP_LIMIT]
        self.step_cycles = length
        if late:
            self.late_count = (self.late_count + 1) & 0xFFFFFFFF
            self.late = True
        return length, late

    # The lanes must not write the BR element of a device current, since the
    # pass writes it while the section runs.
    def check_outputs(self):
        slots = {self.device(k)["slot"] for k in range(self.device_count) if self.device(k)["output"]}
        written = slots & self.lane_branches
        if written:
            raise ScheduleFault(f"the lanes write BR[{min(written)}], which a device current also writes")

    # Cycles in which the output beats are accepted. Beat j is read in x_j,
    # one a cycle, once its elements are final, and is accepted 2 cycles
    # later. After a first pass every beat waits for its decision, after the
    # re-solve only the last beat does.
    def output_cycles(self, begin, end, passed, second):
        nodes, branches = self.nodes, self.branch_count
        decided = passed["drained"] + 1
        ready = []
        for index in range(0, nodes + (nodes % 2), 2):
            ready.append(max(self.ready(W, n, end, output=True) for n in (index, index + 1) if n < nodes))
        branch_ready = max(self.ready(BR, None, end, output=True), passed["currents"])
        ready += [branch_ready] * ((branches + 1) // 2)
        if not ready:
            ready = [begin]
        gate = begin if second else decided
        ready = [max(value, gate) for value in ready]

        # The last beat also waits for the section end, so that the step
        # never ends while the lanes still run
        ready[-1] = max(ready[-1], decided, end - 1)
        accepted = []
        read = None
        for value in ready:
            read = value if read is None else max(read + 1, value)
            accepted.append(read + self.control["output_start"])
        return accepted

    def solution_beats(self, overrun):
        values = list(self.vectors[W][:self.nodes])
        if len(values) % 2:
            values.append(0)
        currents = list(self.vectors[BR][:self.branch_count])
        if len(currents) % 2:
            currents.append(0)
        values += currents
        for value in values:
            defined(value, "an output element")
        tuser = 1 if self.singular_mark else 0
        beats = []
        for index in range(0, len(values), 2):
            beats.append([tuser, 0, values[index] | values[index + 1] << 32])
        if not beats:
            beats.append([tuser, 0, 0])
        beats[-1][0] |= 2 if overrun else 0
        beats[-1][1] = 1
        return [tuple(beat) for beat in beats]
