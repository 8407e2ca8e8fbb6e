# ==== compiler.py: host schedule compiler of the solver engine ==============

import bisect
import heapq
from collections import defaultdict
from dataclasses import dataclass, field

from circuits import GROUND
from fp32 import from_float

LANES = 3
BANK_DEPTH = 64
PARTIAL_COUNT = 12
NODE_LIMIT = 24
BRANCH_LIMIT = 32
DEVICE_LIMIT = 32
SCHEDULE_WORDS = 512

# ELIM_END and SOLVE_END are 9 bits wide, so no section can end at word 512
# and a program holds at most 511 words.
PROGRAM_WORDS = SCHEDULE_WORDS - 1
QUIET_BUDGET = 240
EVENT_BUDGET = 960
ISLAND_GROUNDED = 31
IDLE_SLOT = 0xF
NOP_WAIT_MAX = 511

# ---- Operation classes --------------------------------------------------------

NOP, RESTORE, CLEAR, PUBROW, PUBCOL, FOLDROW, FOLDCOL, PIVOT = range(8)
SETR, SCALE, UPDATE, PROD, PUPD, MACF, MACS, FIN = range(8, 16)
VLD, VLDREP, VADD, VADDR, VMUL, VST, VSTC, PADD = range(16, 24)
ELIM = 24
MARK = 25

# PUBSCALE exists only as an operation of an ELIM slot, so it gets a number
# outside the class field.
PUBSCALE = 32
# UPDPUB, an UPDATE that also writes its result into XR, is one too.
UPDPUB = 33

CLASS_NAMES = ["NOP", "RESTORE", "CLEAR", "PUBROW", "PUBCOL", "FOLDROW", "FOLDCOL", "PIVOT",
               "SETR", "SCALE", "UPDATE", "PROD", "PUPD", "MACF", "MACS", "FIN",
               "VLD", "VLDREP", "VADD", "VADDR", "VMUL", "VST", "VSTC", "PADD", "ELIM", "MARK"]

# ELIM slot operation codes (slot field b)
ELIM_CODES = {UPDATE: 0, SCALE: 1, PUBROW: 2, PUBCOL: 3, SETR: 4, CLEAR: 5, FOLDROW: 6, FOLDCOL: 7,
              PIVOT: 8, PUBSCALE: 9, RESTORE: 10, UPDPUB: 11}
ELIM_OPERATIONS = {code: cls for cls, code in ELIM_CODES.items()}

# ---- Vector regions -----------------------------------------------------------

W, INJ, BR, XR, XC, BG, NONE = range(7)
NEGATE = 8
WRITE_W = 1
FIN_RECIPROCAL = 1


# The defaults are the engine as specified. The other values describe
# candidate hardware changes that the cycle report can evaluate.
@dataclass
class Timing:
    lanes: int = LANES
    lane_latency: int = 11
    register_distance: int = 9
    vector_distance: int = 7
    # Distance of the vector unit's write-through to a lane read, one cycle
    # after the forward into the first multiply stage
    vector_write_through: int = 8
    reciprocal_latency: int = 7
    exchange_banks: int = 1
    reciprocal_registers: int = 1
    pivot_spacing: int = 0
    accumulate_distance: int = 6
    factor_forward: bool = True
    update_publish: bool = True
    fin_reciprocal: bool = True
    # The EVENT_SOLVE register, which lets the elimination section hold the
    # forward substitution
    event_solve: bool = True

    @property
    def reciprocal_distance(self):
        return self.reciprocal_latency + 1

    @property
    def pivot_interval(self):
        return self.pivot_spacing or self.reciprocal_distance

    @property
    def addend_distance(self):
        return self.accumulate_distance or self.register_distance

    # The accumulation path can also feed a factor back to the next
    # operation on the same entry.
    @property
    def factor_addend_distance(self):
        if self.factor_forward and self.accumulate_distance:
            return self.accumulate_distance
        return self.lane_latency


# Lane timing of each release by name. Release 1.5 had no forward, so a
# vector write reached a lane read only through the write-through, 9 cycles
# after its producer issued.
RELEASES = {
    "release16": {},
    "release15": {"vector_distance": 9, "vector_write_through": 9},
}


def release_timing(name, lanes=LANES, **changes):
    return Timing(lanes=lanes, **dict(RELEASES[name], **changes))


# ---- Circuit analysis ---------------------------------------------------------

def stamp_values(circuit):
    if circuit.stamps is not None:
        return dict(circuit.stamps)
    sums = defaultdict(float)
    for node in range(circuit.node_count):
        sums[(node, node)] += 0.0
    for branch in circuit.branches:
        value = branch.conductance()
        a, b = branch.a, branch.b
        if a != GROUND:
            sums[(a, a)] += value
        if b != GROUND:
            sums[(b, b)] += value
        if a != GROUND and b != GROUND:
            sums[(a, b)] -= value
            sums[(b, a)] -= value
    return {key: from_float(value) for key, value in sums.items()}


def stamp_floats(circuit):
    sums = defaultdict(float)
    for branch in circuit.branches:
        value = branch.conductance()
        a, b = branch.a, branch.b
        if a != GROUND:
            sums[(a, a)] += value
        if b != GROUND:
            sums[(b, b)] += value
        if a != GROUND and b != GROUND:
            sums[(a, b)] -= value
            sums[(b, a)] -= value
    return dict(sums)


def island_numbers(circuit):
    if circuit.islands is not None:
        return list(circuit.islands)
    parent = list(range(circuit.node_count))

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    grounded = set()
    for branch in circuit.branches:
        if branch.a == GROUND or branch.b == GROUND:
            grounded.add(branch.a if branch.b == GROUND else branch.b)
        else:
            parent[find(branch.a)] = find(branch.b)
    grounded_roots = {find(node) for node in grounded if node != GROUND}
    numbers, islands = {}, []
    for node in range(circuit.node_count):
        root = find(node)
        if root in grounded_roots:
            islands.append(ISLAND_GROUNDED)
        else:
            islands.append(numbers.setdefault(root, len(numbers)))
    if len(numbers) > ISLAND_GROUNDED:
        raise ValueError("more than 31 floating islands")
    return islands


# A node p can be the representative of m when m is reachable from p through
# devices on nodes numbered p or above, because the smallest index wins.
def fold_candidates(circuit):
    count = circuit.node_count
    neighbours = defaultdict(set)
    grounded = set()
    for device in circuit.devices:
        if device.a == GROUND:
            grounded.add(device.b)
        elif device.b == GROUND:
            grounded.add(device.a)
        else:
            neighbours[device.a].add(device.b)
            neighbours[device.b].add(device.a)

    candidates = {node: set() for node in range(count)}
    for root in range(count):
        seen, stack = {root}, [root]
        while stack:
            node = stack.pop()
            for other in neighbours[node]:
                if other > root and other not in seen:
                    seen.add(other)
                    stack.append(other)
        for node in seen - {root}:
            candidates[node].add(root)

    reaches_ground = set()
    stack = list(grounded)
    reaches_ground.update(grounded)
    while stack:
        node = stack.pop()
        for other in neighbours[node]:
            if other not in reaches_ground:
                reaches_ground.add(other)
                stack.append(other)
    return candidates, reaches_ground


def superset_pattern(stamps, candidates, count):
    pattern = {(node, node) for node in range(count)}
    for (row, column) in stamps:
        for target_row in candidates[row] | {row}:
            for target_column in candidates[column] | {column}:
                pattern.add((target_row, target_column))
    return pattern


def minimum_degree_order(pattern, count):
    neighbours = {node: set() for node in range(count)}
    for row, column in pattern:
        if row != column:
            neighbours[row].add(column)
            neighbours[column].add(row)
    order, remaining = [], set(range(count))
    while remaining:
        node = min(remaining, key=lambda n: (len(neighbours[n] & remaining), n))
        order.append(node)
        remaining.discard(node)
        close = neighbours[node] & remaining
        for other in close:
            neighbours[other] |= close - {other}
    return order


def symbolic_elimination(pattern, order):
    position = {node: index for index, node in enumerate(order)}
    filled = set(pattern)
    rows = defaultdict(set)
    for row, column in filled:
        rows[row].add(column)
        rows[column].add(row)
    levels = {}
    for node in order:
        later = sorted((other for other in rows[node] if position[other] > position[node]), key=position.get)
        for row in later:
            for column in later:
                if (row, column) not in filled:
                    filled.add((row, column))
                    rows[row].add(column)
                    rows[column].add(row)
        levels.setdefault(node, 1)
        if later:
            parent = later[0]
            levels[parent] = max(levels.get(parent, 1), levels[node] + 1)
    return filled, max(levels.values()) if levels else 0


# ---- Analysis record ----------------------------------------------------------

@dataclass
class Analysis:
    circuit: object
    timing: Timing
    count: int
    stamps: dict
    pattern: set
    order: list
    position: dict
    depth: int
    candidates: dict
    reaches_ground: set
    islands: list
    lane_of: dict = field(default_factory=dict)
    address_of: dict = field(default_factory=dict)
    rows: dict = None
    columns: dict = None

    def before(self, a, b):
        return self.position[a] < self.position[b]

    def stamped(self, entry):
        return self.stamps.get(entry, 0) & 0x7FFFFFFF != 0

    def mergeable(self, node):
        return bool(self.candidates[node]) or node in self.reaches_ground

    def clearable(self, node):
        return self.mergeable(node) or self.islands[node] != ISLAND_GROUNDED

    def row(self, node):
        if self.rows is None:
            self.index_pattern()
        return self.rows[node]

    def column(self, node):
        if self.columns is None:
            self.index_pattern()
        return self.columns[node]

    def index_pattern(self):
        rows, columns = defaultdict(list), defaultdict(list)
        for row, column in self.pattern:
            rows[row].append(column)
            columns[column].append(row)
        self.rows = {n: sorted(rows[n], key=self.position.get) for n in range(self.count)}
        self.columns = {n: sorted(columns[n], key=self.position.get) for n in range(self.count)}

    def home(self, node):
        return self.lane_of[(node, node)]


def analyse(circuit, timing):
    count = circuit.node_count
    if count > NODE_LIMIT:
        raise ValueError("too many nodes")
    stamps = stamp_values(circuit)
    candidates, reaches_ground = fold_candidates(circuit)
    base = superset_pattern(stamps, candidates, count)
    if circuit.order is None:
        order = list(range(count))
    elif circuit.order == "mindegree":
        order = minimum_degree_order(base, count)
    else:
        order = list(circuit.order)
    if sorted(order) != list(range(count)):
        raise ValueError("order is not a permutation of the nodes")
    pattern, depth = symbolic_elimination(base, order)
    position = {node: index for index, node in enumerate(order)}
    return Analysis(circuit, timing, count, stamps, pattern, order, position, depth,
                    candidates, reaches_ground, island_numbers(circuit))


# ---- Lane assignment ----------------------------------------------------------

def entry_weights(analysis):
    weight = defaultdict(int)
    for node in analysis.order:
        lower = [r for r in analysis.column(node) if analysis.before(node, r)]
        upper = [c for c in analysis.row(node) if analysis.before(node, c)]
        for row in lower:
            weight[(row, node)] += 2
            for column in upper:
                weight[(row, column)] += 1
        for column in upper:
            weight[(node, column)] += 2
        weight[(node, node)] += 3
    return weight


# Bank addresses follow the elimination order in every lane.
def number_entries(analysis, lane_of):
    address_of = {}
    next_address = [0] * analysis.timing.lanes
    for entry in sorted(analysis.pattern, key=lambda e: (analysis.position[e[0]], analysis.position[e[1]])):
        lane = lane_of[entry]
        address_of[entry] = next_address[lane]
        next_address[lane] += 1
    analysis.lane_of = lane_of
    analysis.address_of = address_of


# Rows are kept whole where they fit, so that row sums need no exchange
# between lanes and the pivot product and its update share a lane.
def assign_lanes(analysis):
    lanes = analysis.timing.lanes
    if len(analysis.pattern) > lanes * BANK_DEPTH:
        raise ValueError(f"{len(analysis.pattern)} entries exceed {lanes} lanes")
    weight = entry_weights(analysis)
    rows = defaultdict(list)
    for entry in analysis.pattern:
        rows[entry[0]].append(entry)
    load = [0] * lanes
    used = [0] * lanes
    lane_of = {}
    ordered = sorted(rows, key=lambda r: -sum(weight[e] for e in rows[r]))
    for row in ordered:
        entries = sorted(rows[row], key=lambda e: (e != (row, row), analysis.position[e[1]]))
        row_weight = sum(weight[e] for e in entries)
        fitting = [lane for lane in range(lanes) if used[lane] + len(entries) <= BANK_DEPTH]
        if fitting:
            lane = min(fitting, key=lambda l: (load[l], l))
            for entry in entries:
                lane_of[entry] = lane
            used[lane] += len(entries)
            load[lane] += row_weight
            continue
        for entry in entries:
            lane = max(range(lanes), key=lambda l: (BANK_DEPTH - used[l], -l))
            lane_of[entry] = lane
            used[lane] += 1
            load[lane] += weight[entry]
    number_entries(analysis, lane_of)
    return used


# Every entry joins the operation groups that share a word: the updates,
# scales and row publications of one pivot, and the terms of one row sum.
# Each entry goes to the lane where its groups are lightest, so that each
# group spreads evenly and fills its words.
def operation_groups(analysis):
    groups = defaultdict(list)
    for node in analysis.order:
        lower = [r for r in analysis.column(node) if analysis.before(node, r)]
        upper = [c for c in analysis.row(node) if analysis.before(node, c)]
        for row in lower:
            groups[(row, node)].append(("scale", node))
            for column in upper:
                groups[(row, column)].append(("update", node))
        for column in upper:
            groups[(node, column)].append(("publish", node))
    return groups


def assign_lanes_balanced(analysis, affinity=0.0):
    lanes = analysis.timing.lanes
    if len(analysis.pattern) > lanes * BANK_DEPTH:
        raise ValueError(f"{len(analysis.pattern)} entries exceed {lanes} lanes")
    groups = operation_groups(analysis)
    group_load = defaultdict(lambda: [0] * lanes)
    used = [0] * lanes
    total = [0] * lanes
    lane_of = {}
    home = {}
    for index, node in enumerate(sorted(analysis.order, key=lambda n: -len(analysis.row(n)))):
        home[node] = index % lanes
    ordered = sorted(analysis.pattern, key=lambda e: (e[0] != e[1], -len(groups[e]), e))
    for entry in ordered:
        candidates = [lane for lane in range(lanes) if used[lane] < BANK_DEPTH]
        if entry[0] == entry[1] and home[entry[0]] in candidates:
            lane = home[entry[0]]
        else:
            def cost(lane):
                spread = sum(group_load[g][lane] for g in groups[entry])
                away = affinity * (lane != home[entry[0]])
                return (spread + away, total[lane], lane != home[entry[0]], lane)
            lane = min(candidates, key=cost)
        lane_of[entry] = lane
        used[lane] += 1
        total[lane] += len(groups[entry])
        for group in groups[entry]:
            group_load[group][lane] += 1
    number_entries(analysis, lane_of)
    return used


# Whole rows, each placed where the operation groups of its entries are
# lightest. A row that fits no lane is placed entry by entry.
def assign_lanes_spread_rows(analysis):
    lanes = analysis.timing.lanes
    if len(analysis.pattern) > lanes * BANK_DEPTH:
        raise ValueError(f"{len(analysis.pattern)} entries exceed {lanes} lanes")
    groups = operation_groups(analysis)
    units = defaultdict(list)
    for entry in analysis.pattern:
        units[entry[0]].append(entry)
    group_load = defaultdict(lambda: [0] * lanes)
    used = [0] * lanes
    total = [0] * lanes
    lane_of = {}
    for key in sorted(units, key=lambda k: (-sum(len(groups[e]) for e in units[k]), k)):
        entries = units[key]
        fitting = [lane for lane in range(lanes) if used[lane] + len(entries) <= BANK_DEPTH]
        pieces = [entries] if fitting else [[entry] for entry in entries]
        for piece in pieces:
            fitting = [lane for lane in range(lanes) if used[lane] + len(piece) <= BANK_DEPTH]

            def cost(lane):
                spread = sum(group_load[g][lane] for e in piece for g in groups[e])
                return (spread, total[lane], lane)
            lane = min(fitting, key=cost)
            for entry in piece:
                lane_of[entry] = lane
                for group in groups[entry]:
                    group_load[group][lane] += 1
            used[lane] += len(piece)
            total[lane] += sum(len(groups[e]) for e in piece)
    number_entries(analysis, lane_of)
    return used


# ---- Operations ---------------------------------------------------------------

FOLDS = (FOLDROW, FOLDCOL)


class Operation:
    __slots__ = ("seq", "cls", "lane", "a", "vreg", "source", "mod", "aux", "mask", "reads", "writes",
                 "scratch", "addend", "release", "successors", "soft", "waiting", "earliest", "issue", "priority",
                 "tag", "standalone", "deadline", "boost")

    def __init__(self, cls, lane, a=0, vreg=None, source=None, mod=0, aux=0, mask=0xF, reads=(), writes=(),
                 scratch=(), addend=(), release=0, tag=None):
        self.cls, self.lane, self.a, self.vreg, self.source = cls, lane, a, vreg, source
        self.mod, self.aux, self.mask = mod, aux, mask
        self.reads, self.writes, self.addend = list(reads), list(writes), set(addend)
        self.scratch = list(scratch)
        self.release, self.tag = release, tag
        self.successors, self.waiting, self.earliest, self.issue, self.priority = [], 0, 0, None, 0
        self.soft = []
        self.seq = 0
        self.standalone = False
        self.deadline = None
        self.boost = 0

    # Word header that the operation needs: class, mod (None when free) and
    # the aux bits under the mask.
    def header(self):
        if self.cls in ELIM_CODES and not self.standalone:
            return (ELIM, self.mod if self.cls in FOLDS else None, self.aux & self.mask, self.mask)
        return (self.cls, self.mod, self.aux & self.mask, self.mask)


def joined(header, other):
    if header[0] != other[0]:
        return None
    if header[1] is not None and other[1] is not None and header[1] != other[1]:
        return None
    if (header[2] ^ other[2]) & header[3] & other[3]:
        return None
    mod = header[1] if header[1] is not None else other[1]
    return (header[0], mod, header[2] | other[2], header[3] | other[3])


def vector(region, index, bank=0):
    return ("V", region, index) if bank == 0 else ("V", region, index, bank)


INJECTION_CLASSES = (VLD, VLDREP, VADD, VADDR, VMUL)


def reads_injection(operation):
    return operation.cls in INJECTION_CLASSES and operation.aux & 7 == INJ


class Builder:
    def __init__(self, analysis):
        self.analysis = analysis
        self.timing = analysis.timing
        self.operations = []
        self.vreg_lane = []
        self.scratch_next = 0
        self.chain_limit = CHAIN_LIMIT
        self.bank_select = 0
        self.slot_select = 0
        self.standalone = False
        # Operations from this index on form the backward part of a solve
        # section, which issues after every earlier operation when
        # use_barrier is set.
        self.barrier = None
        self.use_barrier = False
        # Operations from this index on are the forward substitution of an
        # elimination section, which keeps forward_reserve registers free.
        self.forward_from = None
        self.forward_reserve = RESERVE
        # Elements that MARK words name in the gaps of the section
        self.marks = ()

    def new_vreg(self, lane):
        self.vreg_lane.append(lane)
        return len(self.vreg_lane) - 1

    def bank(self, entry):
        return ("F", self.analysis.lane_of[entry], self.analysis.address_of[entry])

    def emit(self, cls, lane, **fields):
        operation = Operation(cls, lane, **fields)
        operation.standalone = self.standalone and cls in ELIM_CODES
        self.operations.append(operation)
        return operation

    def entry_op(self, cls, entry, reads=(), writes=(), vreg=None, mod=0, aux=0, mask=0xF, scratch=(), addend=(),
                 tag=None):
        lane = self.analysis.lane_of[entry]
        address = self.analysis.address_of[entry]
        return self.emit(cls, lane, a=address, vreg=vreg, mod=mod, aux=aux, mask=mask, reads=reads,
                         writes=writes, scratch=scratch, addend=addend, tag=tag)

    # Exchange bank and reciprocal register of the pivot being built. With
    # one bank and one register the aux field is free in ELIM words.
    def select(self, bank=0, slot=0):
        self.bank_select, self.slot_select = bank, slot

    def elim_aux(self, exchange, reciprocal):
        timing = self.timing
        aux, mask = 0, 0
        if exchange and timing.exchange_banks > 1:
            aux, mask = aux | self.bank_select, mask | 1
        if reciprocal and timing.reciprocal_registers > 1:
            aux, mask = aux | self.slot_select << 1, mask | 6
        return aux, mask

    def exchange(self, region, index):
        return vector(region, index, self.bank_select)

    def reciprocal(self):
        return ("R", self.slot_select)

    def elim_op(self, cls, entry, reads=(), writes=(), exchange=False, reciprocal=False, mod=0, tag=None):
        aux, mask = self.elim_aux(exchange, reciprocal)
        addend = [self.bank(entry)] if cls in (UPDATE, UPDPUB, FOLDROW, FOLDCOL) else []
        return self.entry_op(cls, entry, reads=reads, writes=writes, mod=mod, aux=aux, mask=mask, addend=addend,
                             tag=tag)

    # elimination operations
    def restore(self, entry):
        return self.elim_op(RESTORE, entry, writes=[(self.bank(entry), self.timing.lane_latency)])

    def clear(self, entry):
        return self.elim_op(CLEAR, entry, writes=[(self.bank(entry), self.timing.lane_latency)])

    def pubrow(self, entry):
        return self.elim_op(PUBROW, entry, reads=[self.bank(entry)], exchange=True,
                            writes=[(self.exchange(XR, entry[1]), self.timing.vector_distance)])

    def pubcol(self, entry):
        return self.elim_op(PUBCOL, entry, reads=[self.bank(entry)], exchange=True,
                            writes=[(self.exchange(XC, entry[0]), self.timing.vector_distance)])

    def foldrow(self, entry, folded):
        return self.elim_op(FOLDROW, entry, mod=folded, exchange=True,
                            reads=[self.bank(entry), self.exchange(XR, entry[1])],
                            writes=[(self.bank(entry), self.timing.lane_latency)])

    def foldcol(self, entry, folded):
        return self.elim_op(FOLDCOL, entry, mod=folded, exchange=True,
                            reads=[self.bank(entry), self.exchange(XC, entry[0])],
                            writes=[(self.bank(entry), self.timing.lane_latency)])

    def pivot(self, entry):
        return self.elim_op(PIVOT, entry, reads=[self.bank(entry)], reciprocal=True,
                            writes=[(self.reciprocal(), self.timing.reciprocal_distance)], tag=("pivot", entry[0]))

    def setr(self, entry):
        return self.elim_op(SETR, entry, reads=[self.reciprocal()], reciprocal=True,
                            writes=[(self.bank(entry), self.timing.lane_latency)])

    def scale(self, entry):
        return self.elim_op(SCALE, entry, reads=[self.bank(entry), self.reciprocal()], exchange=True, reciprocal=True,
                            writes=[(self.bank(entry), self.timing.lane_latency),
                                    (self.exchange(XC, entry[0]), self.timing.vector_distance)])

    def pubscale(self, entry):
        return self.elim_op(PUBSCALE, entry, reads=[self.bank(entry), self.reciprocal()], exchange=True,
                            reciprocal=True,
                            writes=[(self.bank(entry), self.timing.lane_latency),
                                    (self.exchange(XR, entry[1]), self.timing.vector_distance)])

    def update(self, entry):
        return self.elim_op(UPDATE, entry, exchange=True,
                            reads=[self.bank(entry), self.exchange(XC, entry[0]), self.exchange(XR, entry[1])],
                            writes=[(self.bank(entry), self.timing.lane_latency)])

    def update_publish(self, entry):
        return self.elim_op(UPDPUB, entry, exchange=True,
                            reads=[self.bank(entry), self.exchange(XC, entry[0]), self.exchange(XR, entry[1])],
                            writes=[(self.bank(entry), self.timing.lane_latency),
                                    (self.exchange(XR, entry[1]), self.timing.vector_distance)])

    def prod(self, entry, vreg):
        aux, _ = self.elim_aux(True, False)
        return self.entry_op(PROD, entry, vreg=vreg, aux=aux, reads=[self.bank(entry), self.exchange(XR, entry[0])],
                             writes=[(("P", vreg), self.timing.register_distance)])

    def pupd(self, entry, vreg):
        aux, _ = self.elim_aux(False, True)
        return self.entry_op(PUPD, entry, vreg=vreg, aux=aux, reads=[self.bank(entry), ("P", vreg), self.reciprocal()],
                             writes=[(self.bank(entry), self.timing.lane_latency)], addend=[self.bank(entry)])

    # solve operations

    # A MACF that does not end its row may go into a word that writes W, so
    # its row's element of W is taken as scratch until the row ends.
    def macf(self, entry, vreg, write=False, tag=None):
        writes = [(("P", vreg), self.timing.register_distance)]
        scratch = []
        if write:
            writes.append((("V", W, entry[0]), self.timing.vector_distance))
        else:
            scratch.append((("V", W, entry[0]), self.timing.vector_distance))
        return self.entry_op(MACF, entry, vreg=vreg, aux=WRITE_W, mask=WRITE_W if write else 0,
                             reads=[self.bank(entry), ("V", W, entry[1]), ("P", vreg)],
                             writes=writes, scratch=scratch, addend=[("P", vreg)], tag=tag)

    def macs(self, entry, vreg):
        return self.entry_op(MACS, entry, vreg=vreg, reads=[("V", W, entry[1]), ("P", vreg)],
                             writes=[(("P", vreg), self.timing.register_distance)], addend=[("P", vreg)])

    # With aux[0] set, FIN multiplies by R instead of the factor, which serves
    # the last pivot of an elimination section before its SETR is written.
    def fin(self, entry, vreg, tag=None, reciprocal=False):
        if reciprocal:
            aux, mask = self.elim_aux(False, True)
            return self.entry_op(FIN, entry, vreg=vreg, aux=aux | FIN_RECIPROCAL, mask=mask | FIN_RECIPROCAL,
                                 reads=[self.reciprocal(), ("P", vreg)],
                                 writes=[(("V", W, entry[0]), self.timing.vector_distance)], tag=tag)
        return self.entry_op(FIN, entry, vreg=vreg, mask=FIN_RECIPROCAL, reads=[self.bank(entry), ("P", vreg)],
                             writes=[(("V", W, entry[0]), self.timing.vector_distance)], tag=tag)

    def vector_op(self, cls, lane, region, index, vreg, negate=False, mod=0, release=0, extra_reads=(), tag=None):
        reads = [("V", region, index)] + list(extra_reads)
        addend = []
        if cls in (VADD, VADDR):
            reads.append(("P", vreg))
            addend.append(("P", vreg))
        elif cls == VMUL:
            reads.append(("P", vreg))
        return self.emit(cls, lane, a=index, vreg=vreg, mod=mod, aux=region | (NEGATE if negate else 0),
                         reads=reads, writes=[(("P", vreg), self.timing.register_distance)], addend=addend,
                         release=release, tag=tag)

    def store(self, cls, lane, region, index, vreg, tag=None):
        return self.emit(cls, lane, a=index, vreg=vreg, aux=region, reads=[("P", vreg)],
                         writes=[(("V", region, index), self.timing.vector_distance)], tag=tag)

    def padd(self, lane, vreg, source, negate=False):
        return self.emit(PADD, lane, vreg=vreg, source=source, aux=NEGATE if negate else 0,
                         reads=[("P", vreg), ("P", source)], writes=[(("P", vreg), self.timing.register_distance)],
                         addend=[("P", vreg)])

    def zero(self, lane, vreg):
        return self.vector_op(VLD, lane, NONE, 0, vreg)

    def scratch(self):
        index = self.scratch_next % NODE_LIMIT
        self.scratch_next += 1
        return index


# ---- Elimination section ------------------------------------------------------

def fold_rows(analysis):
    result = {}
    for node in range(analysis.count):
        targets = sorted(analysis.candidates[node])
        if targets:
            result[node] = targets
    return result


DEFER_MINIMUM = 4


# A node that no later row refers to (the root of its elimination tree) can
# keep its row of L divided by its own pivot. Its forward row then ends with
# the voltage itself, and the FIN of that level goes away.
def prescaled_nodes(analysis):
    chosen = set()
    for node in analysis.order:
        later = [n for n in analysis.row(node) + analysis.column(node) if analysis.before(node, n)]
        earlier = [c for c in analysis.row(node) if analysis.before(c, node)]
        if not later and earlier and analysis.islands[node] == ISLAND_GROUNDED:
            chosen.add(node)
    return chosen


# A diagonal that many pivots update would be a chain of read-modify-writes
# 11 cycles apart. Its products l x u are formed by PROD into partial sums
# instead and added once, by FOLDCOL with mod = the node itself, which adds
# exactly when the node is its own representative.
def deferred_diagonals(analysis):
    deferred = {}
    for node in analysis.order:
        updaters = [k for k in analysis.row(node) if analysis.before(k, node) and (k, node) in analysis.pattern]
        lanes = {analysis.lane_of[(node, k)] for k in updaters}
        if len(updaters) >= DEFER_MINIMUM and len(lanes) == 1:
            deferred[node] = updaters
    return deferred


# The factors are kept in LDU form. SCALE leaves the unit lower column in the
# bank and in XC, PUBSCALE puts the raw row into XR for the updates and
# leaves the unit upper row in the bank, and SETR keeps 1/d on the diagonal.
# The standalone form uses the single-operation classes instead of ELIM
# words, and the restoring form restores every written factor first. Both
# exist to exercise those classes and give the same factors.
def build_elimination(analysis, use_product, defer=False, prescale=False, standalone=False, restoring=False):
    builder = Builder(analysis)
    builder.standalone = standalone
    timing = builder.timing
    deferred = deferred_diagonals(analysis) if defer else {}
    prescaled = prescaled_nodes(analysis) if prescale else set()
    chains = {node: [] for node in deferred}
    folds = fold_rows(analysis)
    written = set()

    # row folds
    for node, targets in folds.items():
        published = [(node, c) for c in analysis.row(node) if analysis.stamped((node, c))]
        for entry in published:
            builder.pubrow(entry)
        for target in targets:
            for (_, column) in published:
                entry = (target, column)
                builder.foldrow(entry, node)
                written.add(entry)

    # column folds
    for node, targets in folds.items():
        rows = [r for r in analysis.column(node) if analysis.stamped((r, node)) or (r, node) in written]
        for row in rows:
            builder.pubcol((row, node))
        for target in targets:
            for row in rows:
                if row == node:
                    continue
                entry = (row, target)
                builder.foldcol(entry, node)
                written.add(entry)

    # identity rows
    for node in range(analysis.count):
        if not analysis.clearable(node):
            continue
        for column in analysis.row(node):
            entry = (node, column)
            if column == node or analysis.stamped(entry) or entry in written:
                builder.clear(entry)
                written.add(entry)

    # The row entry of the next pivot's product is published by its update at
    # the pivot before, which is its last update, instead of by a PUBROW once
    # that update has been written.
    def takes_product(index):
        node = analysis.order[index]
        following = analysis.order[index + 1] if index + 1 < analysis.count else None
        return (use_product and following is not None and following in analysis.column(node)
                and following in analysis.row(node) and following not in deferred
                and analysis.lane_of[(following, node)] == analysis.lane_of[(following, following)])

    published = set()
    if timing.update_publish and timing.exchange_banks == 1:
        order = analysis.order
        for index in range(1, analysis.count - 1):
            node, following, previous = order[index], order[index + 1], order[index - 1]
            if not takes_product(index):
                continue
            if (node, previous) in analysis.pattern and (previous, following) in analysis.pattern:
                published.add((node, following))

    # pivots
    for index, node in enumerate(analysis.order):
        builder.select(index % timing.exchange_banks, index % timing.reciprocal_registers)
        diagonal = (node, node)
        lower = [r for r in analysis.column(node) if analysis.before(node, r)]
        upper = [c for c in analysis.row(node) if analysis.before(node, c)]
        following = analysis.order[index + 1] if index + 1 < analysis.count else None
        product = takes_product(index)
        if node in deferred:
            finish_deferred(builder, node, chains[node])
        vreg = None
        if product:
            if (node, following) not in published:
                builder.pubrow((node, following))
            vreg = builder.new_vreg(analysis.lane_of[(following, node)])
            builder.prod((following, node), vreg)
        builder.pivot(diagonal)
        builder.setr(diagonal)
        if node in prescaled:
            for column in analysis.row(node):
                if analysis.before(column, node):
                    builder.scale((node, column))
        for row in lower:
            builder.scale((row, node))
        for column in upper:
            if product and column == following:
                builder.scale((node, column))
            elif standalone:
                builder.pubrow((node, column))
                builder.scale((node, column))
            else:
                builder.pubscale((node, column))
        publishing = []
        for row in lower:
            for column in upper:
                if product and row == following and column == following:
                    continue
                if row == column and row in deferred:
                    accumulate_deferred(builder, (row, node), chains[row])
                    continue
                if (row, column) in published and index + 1 < analysis.count and row == analysis.order[index + 1]:
                    publishing.append((row, column))
                else:
                    builder.update((row, column))
        # after every other reader of the column's XR element
        for entry in publishing:
            builder.update_publish(entry)
        if product:
            builder.pupd((following, following), vreg)

    if restoring:
        body = builder.operations
        builder.operations = []
        for entry in sorted(analysis.pattern, key=lambda e: (analysis.position[e[0]], analysis.position[e[1]])):
            builder.restore(entry)
        builder.operations += body
    return builder


def accumulate_deferred(builder, entry, products):
    lane = builder.analysis.lane_of[entry]
    if not products:
        accumulator = builder.new_vreg(lane)
        builder.zero(lane, accumulator)
        products.append(accumulator)
    product = builder.new_vreg(lane)
    products.append(product)
    builder.prod(entry, product)


def finish_deferred(builder, node, products):
    if not products:
        return
    accumulator, products = products[0], products[1:]
    lane = builder.vreg_lane[accumulator]
    timing = builder.timing
    spacing = timing.pivot_interval
    latency = timing.reciprocal_distance + timing.lane_latency + timing.register_distance
    terms = [Term("negated", latency + spacing * index, lane, index=product) for index, product in enumerate(products)]
    plan_sum(builder, lane, accumulator, float(timing.register_distance), terms)
    selected = builder.bank_select
    builder.select(0, builder.slot_select)
    builder.store(VST, lane, XC, node, accumulator)
    builder.foldcol((node, node), node)
    builder.select(selected, builder.slot_select)


# ---- Row sums -----------------------------------------------------------------

@dataclass
class Term:
    kind: str
    ready: float
    lane: int
    entry: tuple = None
    index: int = 0
    mod: int = 0
    region: int = 0


CHAIN_LIMIT = 4


def apply_term(builder, term, vreg):
    if term.kind == "macf":
        builder.macf(term.entry, vreg)
    elif term.kind == "macs":
        builder.macs(term.entry, vreg)
    elif term.kind == "negated":
        builder.padd(term.lane, vreg, term.index, negate=True)
    elif term.kind == "vaddr":
        builder.vector_op(VADDR, term.lane, INJ, term.index, vreg, mod=term.mod,
                          release=injection_release(term.index))
    else:
        builder.vector_op(VADD, term.lane, term.region, term.index, vreg)


# Terms are taken in the order they become ready. A term that finds every
# chain busy opens another chain, and idle chains are merged while there is
# time, so a burst costs a few dependent steps instead of one per term.
def plan_chains(timing, accumulator_ready, terms, limit):
    step = timing.addend_distance
    chains = [[accumulator_ready, 0, True]]
    actions = []

    def merge(first, second):
        target, source = (second, first) if second[2] else (first, second)
        time = max(first[0], second[0])
        actions.append((time, "merge", target[1], source[1]))
        target[0] = time + step
        chains.remove(source)

    opened = 0
    for term in sorted(terms, key=lambda t: t.ready):
        while True:
            idle = sorted((c for c in chains if max(c[0], 0) + step <= term.ready), key=lambda c: c[0])
            if len(idle) < 2:
                break
            merge(idle[0], idle[1])
        free = [c for c in chains if c[0] <= term.ready]
        start = max(float(timing.register_distance), term.ready)
        if free:
            chain = min(free, key=lambda c: (not c[2], c[0]))
        elif len(chains) < limit and min(c[0] for c in chains) > start:
            opened += 1
            chain = [float(timing.register_distance), opened, False]
            chains.append(chain)
            actions.append((0.0, "open", opened, None))
        else:
            chain = min(chains, key=lambda c: c[0])
        time = max(chain[0], term.ready)
        actions.append((time, "term", chain[1], term))
        chain[0] = time + step
    while len(chains) > 1:
        chains.sort(key=lambda c: c[0])
        merge(chains[0], chains[1])
    return actions, chains[0][0]


# Each chain holds a partial-sum register, so a sum opens no more chains than
# it needs to be done by its deadline (the time its result is waited for).
def plan_sum(builder, lane, accumulator, accumulator_ready, terms, deadline=None):
    timing = builder.timing
    plans = [plan_chains(timing, accumulator_ready, terms, limit) for limit in range(1, builder.chain_limit + 1)]
    best = min(max(finish, deadline or 0) for _, finish in plans)
    actions, finish = next(plan for plan in plans if max(plan[1], deadline or 0) <= best)

    vregs = {0: accumulator}
    for _, kind, target, payload in sorted(actions, key=lambda a: a[0]):
        if kind == "open":
            vregs[target] = builder.new_vreg(lane)
            builder.zero(lane, vregs[target])
        elif kind == "term":
            apply_term(builder, payload, vregs[target])
        else:
            builder.padd(lane, vregs[target], vregs[payload])
    return finish


# Terms in other lanes are summed there, stored in XC and added by VADD.
def row_sum(builder, home, accumulator, accumulator_ready, terms, deadline=None):
    by_lane = defaultdict(list)
    for term in terms:
        by_lane[term.lane].append(term)
    local = list(by_lane.get(home, []))
    exchange = builder.timing.register_distance + builder.timing.vector_distance
    for lane in sorted(by_lane):
        if lane == home:
            continue
        partial = builder.new_vreg(lane)
        builder.zero(lane, partial)
        finish = plan_sum(builder, lane, partial, 0.0, by_lane[lane], deadline and deadline - exchange)
        index = builder.scratch()
        builder.store(VST, lane, XC, index, partial)
        local.append(Term("vadd", finish + builder.timing.vector_distance, home, index=index, region=XC))
    return plan_sum(builder, home, accumulator, accumulator_ready, local, deadline)


# The last term of a substitution row is the MACF of the product that becomes
# ready last, in that product's lane, and it writes W itself. Even when
# another term comes later this is no slower than a VST at the end.
def closing_term(terms):
    products = [t for t in terms if t.kind == "macf"]
    if not products:
        return None
    return max(products, key=lambda t: t.ready)


# ---- Solve section ------------------------------------------------------------

# The first word of a quiet step issues in cycle 3, and injection pair k can
# be read from cycle 4 + k (Programming Model, sections 8.3 and 8.4).
SOLVE_OFFSET = 3
INJECTION_ARRIVAL = 4


def injection_release(node):
    return max(0, INJECTION_ARRIVAL + node // 2 - SOLVE_OFFSET)


def output_slots(circuit):
    listed = [index for index, branch in enumerate(circuit.branches) if branch.output]
    devices = [index for index, device in enumerate(circuit.devices) if device.output]
    if len(listed) + len(devices) > BRANCH_LIMIT:
        raise ValueError("more than 32 outputs")
    branch_slot = {index: slot for slot, index in enumerate(listed)}
    device_slot = {index: len(listed) + slot for slot, index in enumerate(devices)}
    return branch_slot, device_slot


def device_endpoints(circuit):
    nodes = set()
    for device in circuit.devices:
        for node in (device.a, device.b):
            if node != GROUND:
                nodes.add(node)
    return sorted(nodes)


# Forward substitution with the unit lower factor leaves y in W, and FIN
# turns it into z = y / d once every later row has read y. The backward
# substitution starts from z and ends each row with a MACF that writes W.
# The part "forward" appends the folds, the forward substitution and z to a
# builder (the elimination's, when the forward substitution runs inside the
# elimination section). The part "all" builds the whole solve section, and
# its operations from builder.barrier on, the backward part, issue after
# every forward word, so that the event path can start the solve there.
def build_solve(analysis, measured=None, chain_limit=CHAIN_LIMIT, prescale=False, part="all", builder=None):
    # Inside an elimination section R still holds the last pivot's
    # reciprocal, so that pivot's z needs no SETR.
    last_pivot = analysis.order[-1] if builder is not None and builder.timing.fin_reciprocal else None
    measured = measured or {}
    prescaled = prescaled_nodes(analysis) if prescale else set()
    builder = builder or Builder(analysis)
    builder.chain_limit = chain_limit
    circuit = analysis.circuit
    order = analysis.order
    timing = analysis.timing
    distance = timing.vector_distance
    receivers = defaultdict(list)
    for node, targets in fold_rows(analysis).items():
        for target in targets:
            receivers[target].append(node)
    forward, scaled, backward, final = {}, {}, {}, {}

    def known(kind, node, predicted):
        return measured.get((kind, node), predicted)

    last_reader = {}
    for node in order:
        for column in analysis.row(node):
            if analysis.before(column, node):
                last_reader[column] = node
    waiting = defaultdict(list)

    def finish_node(node, lane, vreg, ready):
        diagonal = (node, node)
        home = analysis.home(node)
        if lane != home or analysis.islands[node] != ISLAND_GROUNDED:
            vreg = builder.new_vreg(home)
            builder.vector_op(VLD, home, W, node, vreg)
            ready = forward[node] + timing.register_distance
        builder.fin(diagonal, vreg, tag=("scaled", node), reciprocal=node == last_pivot)
        scaled[node] = known("scaled", node, ready + distance)

    # folded right-hand side and forward substitution
    for node in order:
        lower = [Term("macf", forward[c], analysis.lane_of[(node, c)], entry=(node, c))
                 for c in analysis.row(node) if analysis.before(c, node)]
        folds = [Term("vaddr", injection_release(m), 0, index=m, mod=node) for m in receivers[node]]
        if analysis.mergeable(node):
            start_ready = float(timing.register_distance)
            folds.append(Term("vaddr", injection_release(node), 0, index=node, mod=node))
        else:
            start_ready = injection_release(node) + timing.register_distance
        floating = analysis.islands[node] != ISLAND_GROUNDED
        needed = node in last_reader
        if node in prescaled:
            prescaled_row(builder, node, lower, folds, start_ready, forward, scaled, known)
            for held in waiting.pop(node, []):
                finish_node(*held)
            continue
        closing = None if floating else closing_term(lower)
        lane = closing.lane if closing else analysis.home(node)
        for term in folds:
            term.lane = lane
        vreg = builder.new_vreg(lane)
        if analysis.mergeable(node):
            builder.zero(lane, vreg)
        else:
            builder.vector_op(VLD, lane, INJ, node, vreg, release=injection_release(node))
        rest = [t for t in lower + folds if t is not closing]
        done = row_sum(builder, lane, vreg, start_ready, rest, closing and closing.ready)
        late = timing.register_distance - timing.addend_distance
        if closing:
            issue = max(done, closing.ready)
            write = needed or lane != analysis.home(node)
            builder.macf(closing.entry, vreg, write=write, tag=("forward", node) if write else None)
            forward[node] = known("forward", node, issue + distance)
            ready = issue + timing.register_distance
        else:
            if floating:
                builder.store(VSTC, lane, W, node, vreg, tag=("forward", node))
            elif needed:
                builder.store(VST, lane, W, node, vreg, tag=("forward", node))
            forward[node] = known("forward", node, done + late + distance)
            ready = done + late

        # z once the last reader of y has been built
        if needed:
            waiting[last_reader[node]].append((node, lane, vreg, ready))
        else:
            finish_node(node, lane, vreg, ready)
        for held in waiting.pop(node, []):
            finish_node(*held)

    if part == "forward":
        return builder
    builder.barrier = len(builder.operations)
    builder.marks = [(W, node) for node in range(analysis.count)]
    builder.marks += [(XR, node) for node in device_endpoints(circuit) if analysis.mergeable(node)]
    builder.marks.append((BR, None))

    # backward substitution
    for node in reversed(order):
        upper = [Term("macf", backward[c], analysis.lane_of[(node, c)], entry=(node, c))
                 for c in analysis.row(node) if analysis.before(node, c)]
        if not upper:
            backward[node] = scaled[node]
            continue
        closing = closing_term(upper)
        lane = closing.lane
        rest = [t for t in upper if t is not closing]
        vreg = builder.new_vreg(lane)
        if rest and scaled[node] > min(t.ready for t in rest):
            builder.zero(lane, vreg)
            start_ready = float(timing.register_distance)
            rest.append(Term("vadd", scaled[node], lane, index=node, region=W))
        else:
            builder.vector_op(VLD, lane, W, node, vreg)
            start_ready = scaled[node] + timing.register_distance
        done = row_sum(builder, lane, vreg, start_ready, rest, closing.ready)
        builder.macf(closing.entry, vreg, write=True, tag=("backward", node))
        backward[node] = known("backward", node, max(done, closing.ready) + distance)

    # representatives into merged nodes
    load = [0] * timing.lanes
    for node in range(analysis.count):
        final[node] = backward[node]
    for node in sorted((n for n in range(analysis.count) if analysis.candidates[n]), reverse=True):
        lane = min(range(timing.lanes), key=lambda l: (load[l], l))
        load[lane] += 2
        vreg = builder.new_vreg(lane)
        sources = [("V", W, other) for other in sorted(analysis.candidates[node])]
        builder.vector_op(VLDREP, lane, W, node, vreg, extra_reads=sources)
        builder.store(VST, lane, W, node, vreg, tag=("final", node))
        ready = max([backward[node]] + [backward[o] for o in analysis.candidates[node]])
        final[node] = known("final", node, ready + timing.register_distance + distance)

    # residuals of device endpoints, those that a diode current can read
    # first
    # The event unit reads XR[n] only while n is merged, so a node that never
    # merges gets no residual. One that merges only into ground then holds
    # +0 or -0, and its own term is left out so that the residual need not
    # wait for the node's last level.
    diode_nodes = diode_groups(circuit)
    endpoints = sorted(device_endpoints(circuit), key=lambda n: (n not in diode_nodes, n))
    for node in endpoints:
        if not analysis.mergeable(node):
            continue
        grounded = not analysis.candidates[node]
        lane = analysis.home(node)
        vreg = builder.new_vreg(lane)
        builder.vector_op(VLD, lane, INJ, node, vreg, negate=True, release=injection_release(node))
        terms = [Term("macs", final[c], analysis.lane_of[(node, c)], entry=(node, c))
                 for c in analysis.row(node) if analysis.stamped((node, c)) and not (grounded and c == node)]
        row_sum(builder, lane, vreg, injection_release(node) + timing.register_distance, terms)
        stored = builder.store(VST, lane, XR, node, vreg)
        if node in diode_nodes:
            stored.boost = DIODE_BOOST

    # listed branch currents
    branch_slot, _ = output_slots(circuit)
    for index, slot in branch_slot.items():
        branch = circuit.branches[index]
        ends = [(branch.a, False), (branch.b, True)]
        ends = [(node, negative) for node, negative in ends if node != GROUND]
        ends.sort(key=lambda end: final[end[0]])
        lane = min(range(timing.lanes), key=lambda l: (load[l], l))
        load[lane] += 4
        vreg = builder.new_vreg(lane)
        builder.vector_op(VLD, lane, W, ends[0][0], vreg, negate=ends[0][1])
        for node, negative in ends[1:]:
            builder.vector_op(VADD, lane, W, node, vreg, negate=negative)
        builder.vector_op(VMUL, lane, BG, slot, vreg)
        builder.store(VST, lane, BR, slot, vreg)

    # The last write of the voltage that an open diode reads, at every
    # possible representative of its ends
    tested = set()
    for device in circuit.devices:
        if device.has_diode:
            for node in (device.a, device.b):
                if node != GROUND:
                    tested |= analysis.candidates[node] | {node}
    writers = {}
    for operation in builder.operations[builder.barrier:]:
        for element in vector_writes(operation):
            writers[element] = operation
    for node in tested:
        if (W, node) in writers:
            writers[(W, node)].boost = DIODE_BOOST
    return builder


# Nodes joined to a diode's end through devices, not through ground. The
# current of a diode can read the residual of any of them.
def diode_groups(circuit):
    neighbours = defaultdict(set)
    for device in circuit.devices:
        if device.a != GROUND and device.b != GROUND:
            neighbours[device.a].add(device.b)
            neighbours[device.b].add(device.a)
    stack = [node for device in circuit.devices if device.has_diode for node in (device.a, device.b)
             if node != GROUND]
    found = set(stack)
    while stack:
        for other in neighbours[stack.pop()]:
            if other not in found:
                found.add(other)
                stack.append(other)
    return found


DIODE_BOOST = 40


# The right-hand side of a pre-scaled row is divided by the pivot first,
# through FIN and a reload, while the earlier levels are still running.
def prescaled_row(builder, node, lower, folds, start_ready, forward, scaled, known):
    analysis, timing = builder.analysis, builder.timing
    home = analysis.home(node)
    for term in folds:
        term.lane = home
    start = builder.new_vreg(home)
    if analysis.mergeable(node):
        builder.zero(home, start)
    else:
        builder.vector_op(VLD, home, INJ, node, start, release=injection_release(node))
    done = row_sum(builder, home, start, start_ready, folds)
    builder.fin((node, node), start, tag=("start", node))
    ready = known("start", node, done + timing.register_distance - timing.addend_distance + timing.vector_distance)
    closing = closing_term(lower)
    lane = closing.lane if closing else home
    vreg = builder.new_vreg(lane)
    builder.vector_op(VLD, lane, W, node, vreg)
    rest = [t for t in lower if t is not closing]
    done = row_sum(builder, lane, vreg, ready + timing.register_distance, rest, closing and closing.ready)
    if closing:
        builder.macf(closing.entry, vreg, write=True, tag=("forward", node))
        finish = known("forward", node, max(done, closing.ready) + timing.vector_distance)
    else:
        builder.store(VST, lane, W, node, vreg, tag=("forward", node))
        finish = known("forward", node, done + timing.register_distance - timing.addend_distance
                       + timing.vector_distance)
    forward[node] = scaled[node] = finish


# ---- Dependencies -------------------------------------------------------------

# A write may issue before an earlier read of the same element as long as it
# becomes visible after that read. Such pairs are kept soft: the scheduler
# lets the writer go once the reader is ready, and a pair found violated
# afterwards is made a hard edge for the next attempt.
def link(operations, timing, hardened=frozenset()):
    last_writer = {}
    last_distance = {}
    readers = defaultdict(list)
    previous_pivot = None
    for seq, operation in enumerate(operations):
        operation.seq = seq
        operation.successors = []
        operation.soft = []
        operation.waiting = 0
        operation.earliest = 0
        operation.issue = None
        operation.deadline = None
    edges = {}

    def edge(source, target, latency):
        if source is target:
            return
        key = (source.seq, target.seq)
        if key in edges:
            index = edges[key]
            previous = source.successors[index][1]
            source.successors[index] = (target, max(previous, latency))
            return
        edges[key] = len(source.successors)
        source.successors.append((target, latency))
        target.waiting += 1

    def seen_after(resource, reader, distance):
        if resource in reader.addend:
            if resource[0] == "P":
                return min(distance, timing.addend_distance)
            return min(distance, timing.factor_addend_distance)
        return distance

    def after_readers(resource, operation, distance):
        for reader in readers[resource]:
            if reader is operation:
                continue
            visible = seen_after(resource, reader, distance)
            if (reader.seq, operation.seq) in hardened:
                edge(reader, operation, 1)
            else:
                operation.soft.append((reader, visible))

    scratched = defaultdict(list)
    for operation in operations:
        for resource in operation.reads:
            if scratched.get(resource):
                raise ScheduleError(f"{resource} read while taken as scratch")
            writer = last_writer.get(resource)
            if writer is not None:
                edge(writer, operation, seen_after(resource, operation, last_distance[resource]))
            readers[resource].append(operation)
        for resource, distance in operation.scratch:
            writer = last_writer.get(resource)
            if writer is not None:
                edge(writer, operation, max(1, last_distance[resource] - distance + 1))
            after_readers(resource, operation, distance)
            scratched[resource].append((operation, distance))
        for resource, distance in operation.writes:
            for scratcher, used in scratched.pop(resource, []):
                edge(scratcher, operation, max(1, used - distance + 1))
            writer = last_writer.get(resource)
            if writer is not None:
                edge(writer, operation, max(1, last_distance[resource] - distance + 1))
            after_readers(resource, operation, distance)
            readers[resource] = []
            last_writer[resource] = operation
            last_distance[resource] = distance
        if operation.cls == PIVOT:
            if previous_pivot is not None:
                edge(previous_pivot, operation, timing.pivot_interval)
            previous_pivot = operation


# A reader that a later write must not overtake gets at least the priority
# that the write leaves it.
def prioritise(operations, tail):
    floor = {}
    for operation in reversed(operations):
        best = max(tail + operation.boost, floor.get(operation.seq, 0))
        for successor, latency in operation.successors:
            best = max(best, latency + successor.priority)
        operation.priority = best
        for reader, distance in operation.soft:
            floor[reader.seq] = max(floor.get(reader.seq, 0), best + 1 - distance)


# ---- List scheduler -----------------------------------------------------------

class ScheduleError(Exception):
    pass


RESERVE = 2


def list_schedule(builder, timing, packing=False, hardened=None):
    hardened = set(hardened or ())
    for _ in range(40):
        words, physical, owners = list_attempt(builder, timing, packing, hardened)
        violated = {(reader.seq, op.seq) for op in builder.operations for reader, distance in op.soft
                    if reader.issue > op.issue + distance - 1}
        if not violated:
            break
        hardened |= violated
    else:
        raise ScheduleError("soft write-after-read pairs do not settle")
    for op in builder.operations:
        for reader, distance in op.soft:
            reader.successors.append((op, 1 - distance))
    reuse_edges(builder.operations, owners)
    return words, physical


# A write goes only when every read that it must not overtake can still
# issue in time, one a cycle in its lane besides the reads that already
# wait on a deadline there.
def soft_ready(operation, cycle, urgent):
    readers = defaultdict(int)
    window = None
    for reader, distance in operation.soft:
        if reader.issue is not None:
            continue
        if reader.waiting or max(reader.earliest, reader.release) > cycle + distance - 1:
            return False
        if reader.deadline is None:
            readers[reader.lane] += 1
        window = distance if window is None else min(window, distance)
    return all(count + urgent[lane] <= window for lane, count in readers.items())


# A read that an issued write must not overtake has a deadline, and the
# nearest deadline goes first.
def rank(operation):
    urgent = operation.deadline is not None
    return (urgent, -operation.deadline if urgent else 0, operation.priority, -operation.seq)


# Each header that has a ready operation seeds one word. The word then takes,
# most urgent first, every ready operation whose header it can join, one a
# lane and at most one PIVOT.
def best_word(eligible, packing):
    best_per = {}
    for operation in eligible:
        key = (operation.header(), operation.lane, operation.cls == PIVOT)
        current = best_per.get(key)
        if current is None or rank(operation) > rank(current):
            best_per[key] = operation
    candidates = sorted(best_per.values(), key=rank, reverse=True)
    seeds = {}
    for operation in candidates:
        seeds.setdefault(operation.header(), operation)
    chosen, chosen_score, chosen_header = None, None, None
    for header, seed in seeds.items():
        word = {seed.lane: seed}
        pivot = seed.cls == PIVOT
        for operation in candidates:
            if operation.lane in word or (pivot and operation.cls == PIVOT):
                continue
            merged = joined(header, operation.header())
            if merged is None:
                continue
            header = merged
            word[operation.lane] = operation
            pivot = pivot or operation.cls == PIVOT
        score = word_score(word, packing)
        if chosen_score is None or score > chosen_score:
            chosen, chosen_score, chosen_header = word, score, header
    return chosen, chosen_header


def word_score(word, packing):
    priorities = [op.priority for op in word.values()]
    deadlines = [op.deadline for op in word.values() if op.deadline is not None]
    urgency = -min(deadlines) if deadlines else float("-inf")
    pivot = any(op.cls == PIVOT for op in word.values())
    if packing:
        return (urgency, len(priorities) + 8 * pivot, max(priorities))
    return (urgency, max(priorities), sum(priorities))


def list_attempt(builder, timing, packing, hardened):
    operations = builder.operations
    link(operations, timing, hardened)
    if builder.use_barrier and builder.barrier is not None:
        head, tail = operations[:builder.barrier], operations[builder.barrier:]
        for operation in head:
            for follower in tail:
                operation.successors.append((follower, 1))
                follower.waiting += 1
    prioritise(operations, timing.lane_latency)
    lanes = timing.lanes

    references = defaultdict(int)
    first_seq = {}
    for operation in operations:
        for vreg in (operation.vreg, operation.source):
            if vreg is not None:
                references[vreg] += 1
                first_seq.setdefault(vreg, operation.seq)
    physical = {}
    free = [list(range(PARTIAL_COUNT)) for _ in range(lanes)]
    unallocated = [[] for _ in range(lanes)]
    for vreg, seq in first_seq.items():
        heapq.heappush(unallocated[builder.vreg_lane[vreg]], (seq, vreg))
    releases = []
    owners = defaultdict(list)

    # A word that reads INJ can wait for its injections, and the wait must
    # not reach a write that an earlier read is timed against, so such a
    # word goes only while no timed pair is open.
    timed_writers = defaultdict(int)
    open_pairs = 0

    ready = [op for op in operations if op.waiting == 0]
    urgent = [0] * lanes
    remaining = len(operations)
    cycle = 0
    words = []
    idle_run = 0
    while remaining:
        while releases and releases[0][0] <= cycle:
            _, lane, register = heapq.heappop(releases)
            free[lane].append(register)
        for lane in range(lanes):
            while unallocated[lane] and unallocated[lane][0][1] in physical:
                heapq.heappop(unallocated[lane])

        eligible = [op for op in ready
                    if op.earliest <= cycle and op.release <= cycle
                    and (not op.soft or soft_ready(op, cycle, urgent))
                    and (open_pairs == 0 or not reads_injection(op))
                    and allocatable(op, physical, free, unallocated, builder)]
        if not eligible:
            cycle += 1
            idle_run += 1
            if idle_run > 4000:
                raise ScheduleError("no operation can issue")
            continue
        idle_run = 0
        word, header = best_word(eligible, packing)
        issued = list(word.values())
        for operation in issued:
            for vreg in (operation.vreg, operation.source):
                if vreg is not None and vreg not in physical:
                    lane = builder.vreg_lane[vreg]
                    if not free[lane]:
                        raise ScheduleError("partial-sum registers exhausted")
                    physical[vreg] = free[lane].pop(0)
                    owners[(lane, physical[vreg])].append(vreg)
            operation.issue = cycle
            if operation.deadline is not None:
                urgent[operation.lane] -= 1
            for reader, distance in operation.soft:
                if reader.issue is None:
                    timed_writers[reader.seq] += 1
                    open_pairs += 1
                    limit = cycle + distance - 1
                    if reader.deadline is None:
                        urgent[reader.lane] += 1
                    reader.deadline = limit if reader.deadline is None else min(reader.deadline, limit)
            open_pairs -= timed_writers[operation.seq]
            timed_writers[operation.seq] = 0
            ready.remove(operation)
            remaining -= 1
            for vreg in (operation.vreg, operation.source):
                if vreg is not None:
                    references[vreg] -= 1
                    if references[vreg] == 0:
                        heapq.heappush(releases, (cycle + 1, builder.vreg_lane[vreg], physical[vreg]))
            for successor, latency in operation.successors:
                successor.earliest = max(successor.earliest, cycle + latency)
                successor.waiting -= 1
                if successor.waiting == 0:
                    ready.append(successor)
        words.append((cycle, issued))
        cycle += 1
    return words, physical, owners


# A physical register handed to a new partial sum orders that sum's first
# operation after every use of the previous owner.
def reuse_edges(operations, owners):
    uses = defaultdict(list)
    for operation in operations:
        for vreg in (operation.vreg, operation.source):
            if vreg is not None:
                uses[vreg].append(operation)
    for sequence in owners.values():
        for previous, current in zip(sequence, sequence[1:]):
            first = min(uses[current], key=lambda op: op.issue)
            for operation in uses[previous]:
                operation.successors.append((first, 1))


# ---- Injection reads ----------------------------------------------------------

# Timed pairs (writer, reader) whose writer issues before a word that reads
# INJ and whose reader issues at or after it
def straddling_pairs(operations):
    cycles = sorted({op.issue for op in operations if reads_injection(op)})
    found = set()
    for writer in operations:
        for reader, _ in writer.soft:
            if writer.issue < reader.issue and straddles(cycles, writer.issue, reader.issue):
                found.add((reader.seq, writer.seq))
    return found


def straddles(cycles, first, last):
    position = bisect.bisect_right(cycles, first)
    return position < len(cycles) and cycles[position] <= last


# ---- Word compaction ----------------------------------------------------------

def word_header(operations):
    header = None
    for op in operations:
        header = op.header() if header is None else joined(header, op.header())
        if header is None:
            return None
    return header


def fits(slots, op):
    if op.lane in slots:
        return False
    if op.cls == PIVOT and any(other.cls == PIVOT for other in slots.values()):
        return False
    return word_header(list(slots.values()) + [op]) is not None


# Operations of a sparse word are moved into other words that can take them
# inside their dependency window, and the emptied word becomes idle time. No
# issue cycle of any other operation changes. PIVOT operations stay put.
def compact(words, last_cycle):
    predecessors = defaultdict(list)
    by_cycle = {}
    for issue, operations in words:
        by_cycle[issue] = {op.lane: op for op in operations}
        for op in operations:
            for successor, latency in op.successors:
                predecessors[id(successor)].append((op, latency))
    cycles = sorted(by_cycle)
    timed = defaultdict(list)
    for issue, operations in words:
        for op in operations:
            for reader, _ in op.soft:
                timed[id(op)].append((op, reader))
                timed[id(reader)].append((op, reader))
    every_pair = [pair for issue, operations in words for op in operations for pair in timed[id(op)]
                  if pair[0] is op]

    # A move must not put a word that reads INJ between a timed pair
    def straddled(moves):
        injections = sorted(c for c, slots in by_cycle.items() if any(reads_injection(op) for op in slots.values()))
        pairs = every_pair if any(reads_injection(op) for op, _ in moves) else \
            [pair for op, _ in moves for pair in timed[id(op)]]
        return any(writer.issue < reader.issue and straddles(injections, writer.issue, reader.issue)
                   for writer, reader in pairs)

    # A boosted write (a residual or voltage that the device pass reads) only
    # moves to an earlier word, because a later one would delay its mark.
    def window(op):
        low = max([op.release] + [p.issue + latency for p, latency in predecessors[id(op)]])
        high = min([last_cycle] + [s.issue - latency for s, latency in op.successors])
        if op.boost:
            high = min(high, op.issue)
        return low, high

    # A word removed between two others leaves a gap, which costs a NOP word,
    # so words next to a gap go first.
    def gain(issue):
        return 1 + (issue - 1 not in by_cycle and issue + 1 not in by_cycle) \
            - (issue - 1 in by_cycle and issue + 1 in by_cycle)

    changed = True
    while changed:
        changed = False
        for issue in sorted(by_cycle, key=lambda c: (-gain(c), len(by_cycle[c]))):
            slots = by_cycle.get(issue)
            if not slots or any(op.cls == PIVOT for op in slots.values()):
                continue
            moves = []
            planned = defaultdict(dict)
            for lane, op in slots.items():
                low, high = window(op)
                targets = [c for c in cycles if c != issue and low <= c <= high and c in by_cycle
                           and fits({**by_cycle[c], **planned[c]}, op)]
                if not targets:
                    moves = None
                    break
                target = max(targets, key=lambda c: (len(by_cycle[c]), -abs(c - issue)))
                moves.append((op, target))
                planned[target][op.lane] = op
            if not moves:
                continue
            for op, target in moves:
                op.issue = target
                by_cycle[target][op.lane] = op
            emptied = by_cycle.pop(issue)
            rejected = not valid_moves(moves, predecessors) or straddled(moves)
            by_cycle[issue] = emptied
            if rejected:
                for op, target in moves:
                    del by_cycle[target][op.lane]
                    op.issue = issue
                continue
            del by_cycle[issue]
            changed = True
    return sorted((issue, list(slots.values())) for issue, slots in by_cycle.items() if slots)


def valid_moves(moves, predecessors):
    for op, _ in moves:
        for predecessor, latency in predecessors[id(op)]:
            if op.issue < predecessor.issue + latency:
                return False
        for successor, latency in op.successors:
            if successor.issue < op.issue + latency:
                return False
    return True


def allocatable(operation, physical, free, unallocated, builder):
    for vreg in (operation.vreg, operation.source):
        if vreg is None or vreg in physical:
            continue
        lane = builder.vreg_lane[vreg]
        if not free[lane]:
            return False
        oldest = unallocated[lane][0][1] if unallocated[lane] else None
        # In an elimination section that holds the forward substitution, the
        # row sums leave registers for the pivot products.
        reserve = RESERVE
        if builder.forward_from is not None and operation.seq >= builder.forward_from:
            reserve = builder.forward_reserve
        if len(free[lane]) <= reserve and vreg != oldest:
            return False
    return True


# ---- Encoding -----------------------------------------------------------------

def slot_value(operation, physical):
    if operation.cls in ELIM_CODES:
        return (operation.a & 0x3F) << 4 | (0 if operation.standalone else ELIM_CODES[operation.cls])
    if operation.cls == PADD:
        a = physical[operation.source]
    else:
        a = operation.a
    b = physical[operation.vreg] if operation.vreg is not None else 0
    return (a & 0x3F) << 4 | (b & 0xF)


# Vector elements that an operation writes, scratch writes included
def vector_writes(operation):
    for resource, _ in operation.writes + operation.scratch:
        if resource[0] == "V" and resource[1] in (W, XR, BR):
            yield (BR, None) if resource[1] == BR else (resource[1], resource[2])


# Issue cycle of the last write of every element
def last_writes(words):
    last = {}
    for issue, operations in words:
        for operation in operations:
            for element in vector_writes(operation):
                last[element] = max(last.get(element, -1), issue)
    return last


# The first NOP word of each gap becomes a MARK of the same wait, naming
# every needed element that no later word writes. The backward part of a
# solve section (from resume on) marks again what the forward part marked,
# because the solve after an elimination starts there.
def encode(words, physical, lanes, start_cycle=0, marks=(), resume=None):
    encoded = []
    cycle = start_cycle
    last = last_writes(words) if marks else {}
    marked = set()
    for issue, operations in words:
        gap = issue - cycle
        named = [element for element in marks
                 if element not in marked and last.get(element, -MARK_DISTANCE) <= cycle - MARK_DISTANCE - 1]
        while gap > 0:
            wait = min(gap - 1, NOP_WAIT_MAX)
            encoded.append(mark_word(wait, named) if named else nop_word(wait))
            marked.update(named)
            named = []
            gap -= wait + 1
        if issue == resume:
            marked = set()
        cls, mod, aux, _ = word_header(operations)
        slots = {op.lane: slot_value(op, physical) for op in operations}
        encoded.append(encode_word(cls, mod or 0, aux, slots, lanes))
        cycle = issue + 1
    return encoded


def encode_word(cls, mod, aux, slots, lanes):
    word = cls << 59 | (mod & 0x1F) << 54 | (aux & 0xF) << 50
    for lane in range(5):
        slot = slots.get(lane, IDLE_SLOT) if lane < lanes else IDLE_SLOT
        word |= slot << (10 * lane)
    return word


def nop_word(wait):
    word = NOP << 59 | (wait & 0x1F) << 54 | ((wait >> 5) & 0xF) << 50
    for lane in range(5):
        word |= IDLE_SLOT << (10 * lane)
    return word


# A MARK word waits as a NOP and names the elements that the lanes no longer
# write in the section: W[n] in bit n, XR[n] in bit 24 + n, BR as a whole in
# bit 48.
MARK_XR = 24
MARK_BR = 48

# A MARK sets its flags as it issues, so the writes that it covers must have
# issued at least this many cycles before it, plus one.
MARK_DISTANCE = 10


def mark_word(wait, elements):
    word = MARK << 59 | (wait & 0x1F) << 54 | ((wait >> 5) & 0xF) << 50
    for region, index in elements:
        if region == W:
            word |= 1 << index
        elif region == XR:
            word |= 1 << (MARK_XR + index)
        elif region == BR:
            word |= 1 << MARK_BR
    return word


def mark_elements(word):
    elements = [(W, n) for n in range(NODE_LIMIT) if word >> n & 1]
    elements += [(XR, n) for n in range(NODE_LIMIT) if word >> (MARK_XR + n) & 1]
    if word >> MARK_BR & 1:
        elements.append((BR, None))
    return elements


def decode(word):
    cls = word >> 59 & 0x1F
    mod = word >> 54 & 0x1F
    aux = word >> 50 & 0xF
    slots = [(word >> (10 * lane)) & 0x3FF for lane in range(5)]
    return cls, mod, aux, [(slot >> 4, slot & 0xF) for slot in slots]


# ---- Program image ------------------------------------------------------------

@dataclass
class Section:
    words: list
    cycles: int
    operations: int
    schedule: list
    # An elimination section that also holds the forward substitution
    fused: bool = False
    # Word and cycle at which the backward part starts (solve sections with a
    # barrier), else the section's length in words and cycles
    resume_word: int = 0
    resume_cycle: int = 0

    # Cycles of the section when it starts at its resume word
    @property
    def tail_cycles(self):
        return self.cycles - self.resume_cycle


@dataclass
class Program:
    circuit: object
    analysis: Analysis
    timing: Timing
    elimination: Section
    solve: Section
    banks: list
    indexes: list
    node_table: list
    config: list
    conductances: list
    schedule: list
    branch_slot: dict
    device_slot: dict
    lane_use: list
    assignment: str = ""

    @property
    def words(self):
        return len(self.elimination.words) + len(self.solve.words)


def schedule_section(builder, timing, packing=False):
    hardened = set()
    for _ in range(20):
        words, physical = list_schedule(builder, timing, packing, hardened)
        last = words[-1][0] if words else -1
        words = compact(words, last)
        straddled = straddling_pairs(builder.operations)
        if not straddled:
            break
        hardened |= straddled
    else:
        raise ScheduleError("timed pairs around injection reads do not settle")
    resume = None
    if builder.use_barrier and builder.barrier is not None and builder.barrier < len(builder.operations):
        resume = min(op.issue for op in builder.operations[builder.barrier:])
    encoded = encode(words, physical, timing.lanes, marks=builder.marks, resume=resume)
    section = Section(encoded, last + timing.lane_latency, len(builder.operations), words)
    section.resume_word, section.resume_cycle = len(encoded), section.cycles
    if resume is not None:
        first = resume
        head = [word for word in words if word[0] < first]
        if any(op.issue < first for op in builder.operations[builder.barrier:]) or \
                any(op.issue >= first for op in builder.operations[:builder.barrier]):
            raise ScheduleError("backward part mixed with the forward part")
        # the NOP words of the gap belong to the forward part
        section.resume_word = len(encode(head, physical, timing.lanes))
        gap = first - (head[-1][0] + 1 if head else 0)
        while gap > 0:
            gap -= min(gap - 1, NOP_WAIT_MAX) + 1
            section.resume_word += 1
        section.resume_cycle = first
    return section


def measured_times(section, timing):
    measured = {}
    for issue, operations in section.schedule:
        for operation in operations:
            if operation.tag is not None:
                measured[operation.tag] = issue + timing.vector_distance
    return measured


def node_table_words(circuit, islands, device_slot):
    table = []
    for index, device in enumerate(circuit.devices):
        if device.a == device.b:
            raise ValueError("device joins a node to itself")
        word = 0
        if device.a == GROUND:
            word |= 1 << 5
        else:
            word |= device.a
        if device.b == GROUND:
            word |= 1 << 11
        else:
            word |= device.b << 6
        if device.gate is not None:
            word |= (device.gate & 0x3F) << 12 | 1 << 18
        if device.has_diode:
            word |= 1 << 19
            if device.anode_is_b:
                word |= 1 << 20
        if index in device_slot:
            word |= device_slot[index] << 21 | 1 << 26
        table.append(word)
    if len(table) > DEVICE_LIMIT:
        raise ValueError("more than 32 devices")
    table += [0] * (32 - len(table))
    for node in range(NODE_LIMIT):
        table.append(islands[node] if node < len(islands) else ISLAND_GROUNDED)
    return table


def schedule_program(analysis, timing, product, passes, forms=(False, False), fuse=None):
    pairs = []
    prescaling = [False, True] if prescaled_nodes(analysis) else [False]
    fusing = ([False, True] if timing.event_solve else [False]) if fuse is None else [fuse]
    for prescale in prescaling:
        eliminations, fused = [], []
        for choice in ([True, False] if product is None else [product]):
            for defer in (False, True):
                if defer and not deferred_diagonals(analysis):
                    continue
                for packing in (False, True):
                    if False in fusing:
                        try:
                            builder = build_elimination(analysis, choice, defer, prescale, *forms)
                            eliminations.append(schedule_section(builder, timing, packing))
                        except ScheduleError:
                            pass
                    if True not in fusing:
                        continue
                    # the forward substitution inside the elimination section,
                    # rebuilt from measured ready times
                    measured = None
                    for _ in range(passes):
                        try:
                            builder = build_elimination(analysis, choice, defer, prescale, *forms)
                            build_solve(analysis, measured, prescale=prescale, part="forward", builder=builder)
                            candidate = schedule_section(builder, timing, packing)
                        except ScheduleError:
                            break
                        candidate.fused = True
                        fused.append(candidate)
                        measured = measured_times(candidate, timing)

        # solve, rebuilt from measured ready times; with a barrier between the
        # forward and the backward part for the fused eliminations
        for barrier in sorted({fuse_form for fuse_form in fusing}):
            solves = []
            for packing, chain_limit in ((False, CHAIN_LIMIT), (True, CHAIN_LIMIT), (False, 2 * CHAIN_LIMIT)):
                measured = None
                for _ in range(passes):
                    try:
                        builder = build_solve(analysis, measured, chain_limit, prescale)
                        builder.use_barrier = barrier
                        candidate = schedule_section(builder, timing, packing)
                    except ScheduleError:
                        break
                    solves.append(candidate)
                    measured = measured_times(candidate, timing)
            firsts = fused if barrier else eliminations
            pairs += [(e, s) for e in firsts for s in solves]
    if not pairs:
        raise ScheduleError(f"{analysis.circuit.name}: no schedule")
    return min(pairs, key=pair_rank)


# Control cycles outside the sections, roughly, for ranking schedules only
QUIET_OVERHEAD = 30
EVENT_OVERHEAD = 40


def pair_rank(pair):
    elimination, solve = pair
    words = words_of(pair)
    quiet = solve.cycles + QUIET_OVERHEAD
    event = 2 * (elimination.cycles + event_solve_cycles(pair)) + EVENT_OVERHEAD
    misses = (quiet > QUIET_BUDGET) + (event > EVENT_BUDGET)
    return (words > PROGRAM_WORDS, misses, max(quiet / QUIET_BUDGET, event / EVENT_BUDGET), event, words)


# Cycles of the solve that follows an elimination
def event_solve_cycles(pair):
    elimination, solve = pair
    return solve.tail_cycles if elimination.fused else solve.cycles


def words_of(pair):
    return len(pair[0].words) + len(pair[1].words)


ASSIGNMENTS = {
    "rows": assign_lanes,
    "balanced": assign_lanes_balanced,
    "affinity2": lambda analysis: assign_lanes_balanced(analysis, 2.0),
    "affinity6": lambda analysis: assign_lanes_balanced(analysis, 6.0),
    "spread_rows": assign_lanes_spread_rows,
}


def compile_circuit(circuit, lanes=LANES, timing=None, product=None, passes=3, assignment=None, strict=True,
                    standalone=False, restoring=False, fuse=None):
    timing = timing or Timing(lanes=lanes)
    best = None
    for name in ([assignment] if assignment else list(ASSIGNMENTS)):
        analysis = analyse(circuit, timing)
        lane_use = ASSIGNMENTS[name](analysis)
        elimination, solve = schedule_program(analysis, timing, product, passes, (standalone, restoring), fuse)
        rank = pair_rank((elimination, solve))
        if best is None or rank < best[0]:
            best = (rank, name, analysis, lane_use, elimination, solve)
    _, name, analysis, lane_use, elimination, solve = best
    return build_program(circuit, analysis, timing, lane_use, elimination, solve, name, strict)


def build_program(circuit, analysis, timing, lane_use, elimination, solve, assignment, strict):
    lanes = timing.lanes
    schedule = elimination.words + solve.words
    if len(schedule) > PROGRAM_WORDS and strict:
        raise ScheduleError(f"{circuit.name}: {len(schedule)} words exceed the schedule space")
    branch_slot, device_slot = output_slots(circuit)

    banks = [[(0, 0)] * BANK_DEPTH for _ in range(lanes)]
    indexes = [[0] * BANK_DEPTH for _ in range(lanes)]
    for entry, lane in analysis.lane_of.items():
        address = analysis.address_of[entry]
        stamp = analysis.stamps.get(entry, 0)
        banks[lane][address] = (stamp, stamp)
        indexes[lane][address] = entry[0] | entry[1] << 5
    conductances = [0] * BRANCH_LIMIT
    for index, slot in branch_slot.items():
        conductances[slot] = from_float(circuit.branches[index].conductance())
    elimination_end = len(elimination.words)
    event_solve = elimination_end + (solve.resume_word if elimination.fused else 0)
    config = [circuit.node_count, len(branch_slot) + len(device_slot), len(circuit.devices),
              0, elimination_end, elimination_end, len(schedule), event_solve]
    return Program(circuit, analysis, timing, elimination, solve, banks, indexes,
                   node_table_words(circuit, analysis.islands, device_slot), config, conductances,
                   schedule, branch_slot, device_slot, lane_use, assignment)


# ---- Load packets -------------------------------------------------------------

def header(target, address, lane=0):
    return target << 60 | lane << 56 | address


def packet(target, values, lane=0, address=0):
    beats = [(1, 0, header(target, address, lane))]
    for index, value in enumerate(values):
        beats.append((0, int(index == len(values) - 1), value))
    return beats


# The factor half of a bank beat is free, because the elimination reads the
# stamp until it writes a factor. A case can load another value there.
def load_packets(program, factor=None):
    beats = []
    beats += packet(4, program.config)
    beats += packet(3, program.node_table)
    for lane, bank in enumerate(program.banks):
        values = [stamp << 32 | (loaded if factor is None else factor) for stamp, loaded in bank]
        beats += packet(0, values, lane)
    for lane, index in enumerate(program.indexes):
        beats += packet(1, index, lane)
    beats += packet(5, program.conductances)
    beats += packet(2, program.schedule)
    return beats
