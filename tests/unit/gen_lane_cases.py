# ==== gen_lane_cases.py: lane and vector unit test cases ======================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from fp32 import fma, recip  # noqa: E402

ONE = 0x3F800000
NEGATIVE_ZERO = 0x80000000
SIGN = 0x80000000

NODES = 24
BRANCHES = 32
PARTIALS = 12
GROUND = 31

BANK_DISTANCE = 11
PARTIAL_DISTANCE = 9
ADDEND_DISTANCE = 6
VECTOR_DISTANCE = 7
RECIPROCAL_DISTANCE = 8

# Operation classes
NOP, RESTORE, CLEAR, PUBROW, PUBCOL, FOLDROW, FOLDCOL, PIVOT = range(8)
SETR, SCALE, UPDATE, PROD, PUPD, MACF, MACS, FIN = range(8, 16)
VLD, VLDREP, VADD, VADDR, VMUL, VST, VSTC, PADD = range(16, 24)
ELIM = 24

# Operations of an ELIM slot by b; PUBSCALE and UPDPUB have no class of
# their own
PUBSCALE = 32
UPDPUB = 33
ELIM_OPERATIONS = [UPDATE, SCALE, PUBROW, PUBCOL, SETR, CLEAR, FOLDROW, FOLDCOL, PIVOT, PUBSCALE, RESTORE, UPDPUB]


def elim_code(operation):
    return ELIM_OPERATIONS.index(operation)

# Vector regions
W, INJ, BR, XR, XC, BG = range(6)
REGION_SIZE = {W: NODES, INJ: NODES, BR: BRANCHES, XR: NODES, XC: NODES, BG: BRANCHES}
LANE_WRITABLE = (W, BR, XR, XC)


# MACF and MACS write W[r] as well when aux bit 0 is set
WRITE_THROUGH = 1
# FIN multiplies by R instead of the factor when aux bit 0 is set
FIN_RECIPROCAL = 1

# Write trace: kind codes and the cycle of each kind's write stage after
# issue. The vector is written one cycle before the bank.
WRITE_KINDS = {"factor": 0, "partial": 1, "vector": 2}
WRITE_STAGE = {"factor": 10, "partial": 10, "vector": 9}


def move(x):
    return fma(x, ONE, NEGATIVE_ZERO)


# The operation a slot performs, or None when the slot is idle
def slot_operation(word_class, b):
    if word_class == ELIM:
        return ELIM_OPERATIONS[b] if b < len(ELIM_OPERATIONS) else None
    if b >= PARTIALS or word_class == NOP or word_class > PADD:
        return None
    return word_class


# ---- Reference of one lane and the vector ---------------------------------------

class Lane:
    def __init__(self, bank, index, vector, rep, cleared):
        self.bank = list(bank)
        self.index = list(index)
        self.vector = {region: list(values) for region, values in vector.items()}
        self.rep = list(rep)
        self.cleared = list(cleared)
        self.partial = [0] * PARTIALS
        self.restored = [0] * 64
        self.reciprocal = 0
        self.bank_writes = {}
        self.partial_writes = {}
        self.pending = []
        self.sequence = 0
        self.pivots = []
        self.writes = []
        self.issued = 0

    # Factor and partial-sum writes keep their issue cycle, because a read
    # sees them at a distance that depends on its use. Vector and R writes
    # are seen by every use at one distance.
    def record(self, history, target, kind, value):
        history.setdefault(target, []).append((self.issued, value))
        self.writes.append((self.issued + WRITE_STAGE[kind], WRITE_KINDS[kind], target, value))

    def schedule(self, cycle, kind, target, value):
        self.pending.append((cycle, self.sequence, kind, target, value))
        self.sequence += 1
        if kind in WRITE_KINDS:
            self.writes.append((self.issued + WRITE_STAGE[kind], WRITE_KINDS[kind], target, value))

    def settle(self, cycle):
        ready = sorted(entry for entry in self.pending if entry[0] <= cycle)
        self.pending = [entry for entry in self.pending if entry[0] > cycle]
        for _, _, kind, target, value in ready:
            if kind == "vector":
                self.vector[target // 32][target % 32] = value
            elif kind == "reciprocal":
                self.reciprocal = value

    # With the lane idle every write has landed
    def drain(self):
        self.settle(1 << 30)
        for address, history in self.bank_writes.items():
            stamp = self.bank[address] >> 32
            self.bank[address] = (stamp << 32) | history[-1][1]
            self.restored[address] = 1
        for register, history in self.partial_writes.items():
            self.partial[register] = history[-1][1]
        self.bank_writes = {}
        self.partial_writes = {}

    def factor(self, address, cycle, distance):
        for issue, value in reversed(self.bank_writes.get(address, ())):
            if issue + distance <= cycle:
                return value
        if self.restored[address]:
            return self.bank[address] & 0xFFFFFFFF
        return self.bank[address] >> 32

    def partial_sum(self, register, cycle, distance):
        if register >= PARTIALS:
            return 0
        for issue, value in reversed(self.partial_writes.get(register, ())):
            if issue + distance <= cycle:
                return value
        return self.partial[register]

    # An elimination section starts with every restored bit clear, and a
    # load rewrites both halves of an entry without touching its bit.
    def start(self, cycle):
        self.drain()
        self.restored = [0] * 64

    def load(self, cycle, address, value):
        self.drain()
        self.bank[address] = value

    def read_vector(self, region, element):
        if region in REGION_SIZE and element < REGION_SIZE[region]:
            return self.vector[region][element]
        return 0

    def write_vector(self, cycle, region, element, value):
        if region in LANE_WRITABLE and element < REGION_SIZE[region]:
            self.schedule(cycle + VECTOR_DISTANCE, "vector", region * 32 + element, value)

    def is_cleared(self, node):
        return self.cleared[node] if node < NODES else 0

    def issue(self, cycle, word_class, mod, aux, a, b):
        self.settle(cycle)
        self.issued = cycle
        operation = slot_operation(word_class, b)
        if operation is None:
            return
        word_class = operation
        stamp = self.bank[a] >> 32
        factor = self.factor(a, cycle, BANK_DISTANCE)
        addend_factor = self.factor(a, cycle, ADDEND_DISTANCE)
        row = self.index[a] & 31
        column = (self.index[a] >> 5) & 31
        region = aux & 7
        negate = SIGN if aux & 8 else 0
        partial = self.partial_sum(b, cycle, PARTIAL_DISTANCE)
        addend = self.partial_sum(b, cycle, ADDEND_DISTANCE)
        reciprocal = self.reciprocal

        def factor_write(value):
            self.record(self.bank_writes, a, "factor", value)

        def partial_write(value):
            self.record(self.partial_writes, b, "partial", value)

        def operand():
            return self.read_vector(region, a) ^ negate

        if word_class == RESTORE:
            factor_write(move(stamp))
        elif word_class == CLEAR:
            if self.is_cleared(row):
                factor_write(ONE if row == column else 0)
        elif word_class == PUBROW:
            self.write_vector(cycle, XR, column, move(factor))
        elif word_class == PUBCOL:
            self.write_vector(cycle, XC, row, move(factor))
        elif word_class == FOLDROW:
            if mod < NODES and self.rep[mod] == row:
                factor_write(fma(self.read_vector(XR, column), ONE, addend_factor))
        elif word_class == FOLDCOL:
            if mod < NODES and self.rep[mod] == column:
                factor_write(fma(self.read_vector(XC, row), ONE, addend_factor))
        elif word_class == PIVOT:
            value, _ = recip(factor)
            self.pivots.append((cycle, factor, value))
            self.schedule(cycle + RECIPROCAL_DISTANCE, "reciprocal", 0, value)
        elif word_class == SETR:
            factor_write(move(reciprocal))
        elif word_class == SCALE:
            value = fma(factor, reciprocal, NEGATIVE_ZERO)
            factor_write(value)
            self.write_vector(cycle, XC, row, value)
        elif word_class == PUBSCALE:
            factor_write(fma(factor, reciprocal, NEGATIVE_ZERO))
            self.write_vector(cycle, XR, column, move(factor))
        elif word_class == UPDATE:
            factor_write(fma(self.read_vector(XC, row), self.read_vector(XR, column), addend_factor, True))
        elif word_class == UPDPUB:
            value = fma(self.read_vector(XC, row), self.read_vector(XR, column), addend_factor, True)
            factor_write(value)
            self.write_vector(cycle, XR, column, value)
        elif word_class == PROD:
            partial_write(fma(factor, self.read_vector(XR, row), NEGATIVE_ZERO))
        elif word_class == PUPD:
            factor_write(fma(partial, reciprocal, addend_factor, True))
        elif word_class in (MACF, MACS):
            if word_class == MACF:
                value = fma(factor, self.read_vector(W, column), addend, True)
            else:
                value = fma(stamp, self.read_vector(W, column), addend)
            partial_write(value)
            if aux & WRITE_THROUGH:
                self.write_vector(cycle, W, row, value)
        elif word_class == FIN:
            if aux & FIN_RECIPROCAL:
                self.write_vector(cycle, W, row, fma(partial, reciprocal, NEGATIVE_ZERO))
            else:
                self.write_vector(cycle, W, row, fma(factor, partial, NEGATIVE_ZERO))
        elif word_class == VLD:
            partial_write(move(operand()))
        elif word_class == VLDREP:
            node = self.rep[a] if a < NODES else a
            value = 0 if node == GROUND else self.read_vector(region, node)
            partial_write(move(value ^ negate))
        elif word_class == VADD:
            partial_write(fma(operand(), ONE, addend))
        elif word_class == VADDR:
            if a < NODES and self.rep[a] == mod:
                partial_write(fma(operand(), ONE, addend))
        elif word_class == VMUL:
            partial_write(fma(operand(), partial, NEGATIVE_ZERO))
        elif word_class == VST:
            if a < 32:
                self.write_vector(cycle, region, a, move(partial))
        elif word_class == VSTC:
            if a < 32:
                value = 0 if self.is_cleared(a) else move(partial)
                self.write_vector(cycle, region, a, value)
        elif word_class == PADD:
            source = self.partial_sum(a & 15, cycle, PARTIAL_DISTANCE)
            partial_write(fma(source, ONE, addend, bool(aux & 8)))


# ---- Values ---------------------------------------------------------------------

SPECIALS = [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F812345,
            0x00000001, 0x807FFFFF, 0x00800000, 0x7F7FFFFF, 0xFF7FFFFF, ONE]


def random_value(generator, special_rate=0.05):
    if generator.random() < special_rate:
        return generator.choice(SPECIALS)
    sign = generator.getrandbits(1) << 31
    exponent = generator.randint(112, 142)
    return sign | (exponent << 23) | generator.getrandbits(23)


# ---- Case file ------------------------------------------------------------------

class Case:
    def __init__(self, generator, special_rate=0.05):
        self.generator = generator
        self.special_rate = special_rate
        self.bank = [(self.value() << 32) | self.value() for _ in range(64)]
        self.index = []
        for _ in range(64):
            row = generator.randrange(NODES) if generator.random() < 0.95 else generator.randrange(32)
            column = generator.randrange(NODES) if generator.random() < 0.95 else generator.randrange(32)
            self.index.append((column << 5) | row)
        self.injection = [self.value() for _ in range(NODES)]
        self.branch = [self.value() for _ in range(BRANCHES)]
        self.conductance = [self.value() for _ in range(BRANCHES)]
        self.rep = []
        for node in range(NODES):
            pick = generator.random()
            if pick < 0.6:
                self.rep.append(node)
            elif pick < 0.8:
                self.rep.append(GROUND)
            else:
                self.rep.append(generator.randrange(node + 1))
        self.cleared = [generator.getrandbits(1) for _ in range(NODES)]
        self.words = []
        self.starts = []
        self.loads = []
        self.cycle = 0

    def value(self):
        return random_value(self.generator, self.special_rate)

    def word(self, word_class, a=0, b=0, mod=0, aux=0, gap=1):
        if self.words and self.cycle <= self.words[-1][0]:
            raise ValueError("words must issue in increasing cycles")
        self.words.append((self.cycle, word_class, mod, aux, a, b))
        self.cycle += gap

    def wait(self, cycles):
        self.cycle += cycles

    # Section start, seen by the words issued from the present cycle on
    def start(self):
        self.starts.append(self.cycle)

    # Load port write, only with the lane idle
    def load(self, address, value):
        self.loads.append((self.cycle, address, value))
        self.cycle += 1

    # W, XR and XC start from the injection copy through the lane itself
    def prologue(self):
        for region in (W, XR, XC):
            elements = list(range(NODES))
            self.generator.shuffle(elements)
            for first in range(0, NODES, PARTIALS):
                group = elements[first:first + PARTIALS]
                for slot, element in enumerate(group):
                    source = self.generator.randrange(NODES)
                    negate = self.generator.getrandbits(1) << 3
                    self.word(VLD, a=source, b=slot, aux=INJ | negate)
                self.wait(max(0, PARTIAL_DISTANCE - len(group)))
                for slot, element in enumerate(group):
                    self.word(VST, a=element, b=slot, aux=region)
        self.wait(VECTOR_DISTANCE)

    def run(self):
        vector = {W: [0] * NODES, INJ: list(self.injection), BR: list(self.branch),
                  XR: [0] * NODES, XC: [0] * NODES, BG: list(self.conductance)}
        lane = Lane(self.bank, self.index, vector, self.rep, self.cleared)
        events = [(cycle, 0, "start", ()) for cycle in self.starts]
        events += [(cycle, 1, "load", (address, value)) for cycle, address, value in self.loads]
        events += [(word[0], 2, "word", word[1:]) for word in self.words]
        for cycle, _, kind, fields in sorted(events):
            if kind == "start":
                lane.start(cycle)
            elif kind == "load":
                lane.load(cycle, *fields)
            else:
                lane.issue(cycle, *fields)
        lane.drain()
        return lane

    def write(self, path):
        lane = self.run()
        last_active = 0
        for cycle, word_class, _, _, _, b in self.words:
            if slot_operation(word_class, b) is not None:
                last_active = cycle
        rep_bits = 0
        for node, value in enumerate(self.rep):
            rep_bits |= value << (5 * node)
        cleared_bits = sum(bit << node for node, bit in enumerate(self.cleared))
        with open(path, "w") as handle:
            handle.write(f"map {rep_bits:030x} {cleared_bits:06x}\n")
            for address, value in enumerate(self.bank):
                handle.write(f"bank {address} {value:016x}\n")
            for address, value in enumerate(self.index):
                handle.write(f"index {address} {value:03x}\n")
            for pair in range(NODES // 2):
                value = (self.injection[2 * pair + 1] << 32) | self.injection[2 * pair]
                handle.write(f"inject {pair} {value:016x}\n")
            for element, value in enumerate(self.branch):
                handle.write(f"branch {element} {value:08x}\n")
            for element, value in enumerate(self.conductance):
                handle.write(f"conductance {element} {value:08x}\n")
            for cycle in self.starts:
                handle.write(f"start {cycle}\n")
            for cycle, address, value in self.loads:
                handle.write(f"load {cycle} {address} {value:016x}\n")
            for cycle, word_class, mod, aux, a, b in self.words:
                handle.write(f"word {cycle} {word_class} {mod} {aux} {a} {b}\n")
            for cycle, word_class, _, _, _, b in self.words:
                if slot_operation(word_class, b) is not None:
                    handle.write(f"active {cycle}\n")
            for cycle, kind, target, value in sorted(lane.writes):
                handle.write(f"write {cycle} {kind} {target} {value:08x}\n")
            for cycle, factor, value in lane.pivots:
                handle.write(f"pivot {cycle} {factor:08x} {value:08x}\n")
            for address, value in enumerate(lane.bank):
                handle.write(f"expect_bank {address} {value:016x}\n")
            for register, value in enumerate(lane.partial):
                handle.write(f"expect_partial {register} {value:08x}\n")
            restored = sum(bit << address for address, bit in enumerate(lane.restored))
            handle.write(f"expect_restored {restored:016x}\n")
            for region in (W, INJ, BR, XR, XC, BG):
                for element, value in enumerate(lane.vector[region]):
                    handle.write(f"expect_vector {region} {element} {value:08x}\n")
            handle.write(f"last_active {last_active}\n")
            handle.write("end\n")


# ---- Directed case: every class and the visibility distances -------------------

def directed_case(generator):
    case = Case(generator)
    case.rep[3] = GROUND
    prepare_forward_entries(case)
    row = case.index[13] & 31
    for entry in (14, 15):
        case.index[entry] = (case.index[entry] & ~31) | row
    # Raw stamps for the PUBSCALE clean-up: subnormals, NaNs, zeros, infinities
    raw = [0x00000001, 0x807FFFFF, 0x7F812345, 0xFFC00001, 0x80000000, 0x7F800000, 0xFF800000, 0x3F9DE000]
    for offset, value in enumerate(raw):
        case.bank[40 + offset] = (value << 32) | random_value(generator)
    case.start()
    case.prologue()

    # Bank factor, distance 11: PUBROW at 10 sees the old factor, PUBCOL at 11 the new
    case.word(RESTORE, a=1)
    case.wait(BANK_DISTANCE - 2)
    case.word(PUBROW, a=1)
    case.word(PUBCOL, a=1)
    case.wait(BANK_DISTANCE)
    case.word(UPDATE, a=1)
    case.wait(BANK_DISTANCE - 2)
    case.word(PUBROW, a=1)
    case.word(PUBCOL, a=1)
    case.wait(BANK_DISTANCE)

    # Partial sum, distance 9, through the register and the bypass
    case.word(PROD, a=2, b=0)
    case.wait(PARTIAL_DISTANCE - 2)
    case.word(VST, a=0, b=0, aux=BR)
    case.word(VST, a=1, b=0, aux=BR)
    case.word(VST, a=2, b=0, aux=BR)
    case.wait(VECTOR_DISTANCE)

    # PADD source operand at distance 8 and 9
    case.word(VLD, a=5, b=3, aux=INJ)
    case.wait(PARTIAL_DISTANCE - 2)
    case.word(PADD, a=3, b=4)
    case.word(PADD, a=3, b=5, aux=8)
    case.wait(PARTIAL_DISTANCE)
    case.word(VST, a=3, b=4, aux=BR)
    case.word(VST, a=4, b=5, aux=BR)
    case.wait(VECTOR_DISTANCE)

    # Vector element, distance 10, on the general and the exchange read port
    column = (case.index[6] >> 5) & 31
    case.word(PUBROW, a=6)
    case.wait(VECTOR_DISTANCE - 2)
    case.word(VLD, a=column, b=6, aux=XR)
    case.word(VLD, a=column, b=7, aux=XR)
    case.wait(PARTIAL_DISTANCE)
    case.word(VST, a=6, b=6, aux=BR)
    case.word(VST, a=7, b=7, aux=BR)
    case.word(PUBCOL, a=13)
    case.wait(VECTOR_DISTANCE - 2)
    case.word(UPDATE, a=14)
    case.word(UPDATE, a=15)
    case.wait(BANK_DISTANCE)

    # Reciprocal, distance 8
    case.word(PIVOT, a=8, b=0)
    case.wait(RECIPROCAL_DISTANCE - 2)
    case.word(SETR, a=9)
    case.word(SETR, a=10)
    case.word(SCALE, a=11)
    case.word(PUPD, a=12, b=0)
    case.wait(BANK_DISTANCE)

    # FIN with aux[0] takes R at distance 8 and leaves the factor unread
    case.word(VLD, a=6, b=2, aux=INJ)
    case.wait(PARTIAL_DISTANCE)
    case.word(PIVOT, a=13, b=0)
    case.wait(RECIPROCAL_DISTANCE - 2)
    case.word(FIN, a=19, b=2, aux=FIN_RECIPROCAL)
    case.word(FIN, a=20, b=2, aux=FIN_RECIPROCAL)
    case.word(FIN, a=21, b=2)
    case.wait(VECTOR_DISTANCE)

    # UPDPUB: XR[c] gets the updated value at distance 9, the factor at 11
    case.word(ELIM, a=14, b=elim_code(UPDPUB))
    case.wait(VECTOR_DISTANCE - 2)
    case.word(PROD, a=15, b=3)
    case.word(UPDATE, a=14)
    case.word(PROD, a=15, b=4)
    case.wait(BANK_DISTANCE)

    # Restored bits: a factor read returns the stamp until the entry is written
    # after the start, and the bit follows the factor write at distance 11
    case.start()
    begin = case.cycle
    case.word(SETR, a=16)
    case.word(PUBROW, a=9)
    case.word(UPDATE, a=17)
    case.word(PIVOT, a=18)
    case.word(FIN, a=19, b=0)
    case.word(PROD, a=20, b=1)
    case.cycle = begin + BANK_DISTANCE - 1
    case.word(PUBROW, a=16)
    case.word(PUBCOL, a=16)
    case.word(PUBROW, a=17)
    case.word(PUBCOL, a=17)
    case.wait(BANK_DISTANCE)

    # Writes that a predicate suppresses leave the bit clear
    row = case.index[22] & 31
    column = (case.index[22] >> 5) & 31
    others = [n for n in range(NODES) if case.rep[n] not in (row, column)]
    case.word(FOLDROW, a=22, mod=others[0])
    case.word(FOLDCOL, a=22, mod=others[-1])
    if not case.cleared[case.index[23] & 31]:
        case.word(CLEAR, a=23)
    case.wait(BANK_DISTANCE)
    case.word(PUBROW, a=22)
    case.word(PUBCOL, a=23)
    case.wait(BANK_DISTANCE)

    # Loads rewrite the entry and leave the bit as it was
    case.load(16, (0x40490FDB << 32) | 0xC0490FDB)
    case.load(24, (0x3E800000 << 32) | 0x41200000)
    case.word(PUBROW, a=16)
    case.word(PUBCOL, a=24)
    case.wait(BANK_DISTANCE)
    case.start()
    case.wait(3)
    case.word(PUBROW, a=16)
    case.word(PUBCOL, a=17)
    case.wait(BANK_DISTANCE)

    # ELIM words, every operation, predicates both ways
    for code in range(16):
        for _ in range(3):
            a = generator.randrange(64)
            mod = generator.randrange(32)
            operation = ELIM_OPERATIONS[code] if code < len(ELIM_OPERATIONS) else None
            if operation in (FOLDROW, FOLDCOL) and generator.random() < 0.7:
                node = (case.index[a] >> (5 if operation == FOLDCOL else 0)) & 31
                candidates = [n for n in range(NODES) if case.rep[n] == node]
                mod = generator.choice(candidates) if candidates else mod
            gap = RECIPROCAL_DISTANCE if operation == PIVOT else generator.randrange(1, 4)
            case.word(ELIM, a=a, b=code, mod=mod, aux=generator.randrange(16), gap=gap)
        case.wait(RECIPROCAL_DISTANCE)

    # PUBSCALE: XR[c] at distance 10, F x R at distance 11
    column = (case.index[48] >> 5) & 31
    case.word(ELIM, a=48, b=elim_code(PUBSCALE))
    case.wait(VECTOR_DISTANCE - 2)
    case.word(VLD, a=column, b=6, aux=XR)
    case.word(VLD, a=column, b=7, aux=XR)
    case.word(PUBROW, a=48)
    case.word(PUBCOL, a=48)
    case.wait(PARTIAL_DISTANCE)
    case.word(VST, a=6, b=6, aux=BR)
    case.word(VST, a=7, b=7, aux=BR)
    case.wait(VECTOR_DISTANCE)

    # PUBSCALE of raw stamps, and of raw factors loaded after a write
    for offset in range(len(raw)):
        case.word(ELIM, a=40 + offset, b=elim_code(PUBSCALE))
    case.wait(BANK_DISTANCE)
    for offset in range(len(raw)):
        case.load(40 + offset, (random_value(generator) << 32) | raw[offset])
    for offset in range(len(raw)):
        case.word(ELIM, a=40 + offset, b=elim_code(PUBSCALE), gap=2)
    case.wait(BANK_DISTANCE)

    # Write-through MACF and MACS: W[r] at distance 10, P at 9
    row = case.index[25] & 31
    case.word(MACF, a=25, b=2, aux=WRITE_THROUGH)
    case.wait(PARTIAL_DISTANCE - 2)
    case.word(VST, a=8, b=2, aux=BR)
    case.word(VST, a=9, b=2, aux=BR)
    case.word(VLD, a=row, b=8, aux=W)
    case.word(VLD, a=row, b=9, aux=W)
    case.word(MACS, a=26, b=3, aux=WRITE_THROUGH | 8 | 2)
    case.word(MACF, a=27, b=4, aux=14)
    case.word(MACS, a=28, b=5, aux=0)
    case.wait(PARTIAL_DISTANCE)
    case.word(VST, a=10, b=8, aux=BR)
    case.word(VST, a=11, b=9, aux=BR)
    case.wait(VECTOR_DISTANCE)

    # VLDREP of a node tied to ground, and of indices beyond the nodes
    grounded = [n for n in range(NODES) if case.rep[n] == GROUND]
    for a, aux in ((grounded[0], W), (grounded[0], W | 8), (grounded[-1], BR | 8),
                   (GROUND, BR), (GROUND, BR | 8), (26, BR | 8), (26, BG), (40, XR | 8)):
        case.word(VLDREP, a=a, b=10, aux=aux)
        case.wait(PARTIAL_DISTANCE)
        case.word(VST, a=12, b=10, aux=BR)
    case.wait(VECTOR_DISTANCE)

    # Every class once, with predicates both ways
    for word_class in range(32):
        for _ in range(3):
            a = generator.randrange(64)
            b = generator.choice([0, 1, 5, 11, 12, 15])
            mod = generator.randrange(32)
            aux = generator.randrange(16)
            if word_class in (FOLDROW, FOLDCOL) and generator.random() < 0.7:
                node = (case.index[a] >> (5 if word_class == FOLDCOL else 0)) & 31
                candidates = [n for n in range(NODES) if case.rep[n] == node]
                mod = generator.choice(candidates) if candidates else mod
            if word_class == VADDR and generator.random() < 0.7:
                mod = case.rep[a] if a < NODES else GROUND
            gap = RECIPROCAL_DISTANCE if word_class == PIVOT else generator.randrange(1, 4)
            case.word(word_class, a=a, b=b, mod=mod, aux=aux, gap=gap)
        case.wait(RECIPROCAL_DISTANCE)

    forward_tests(case, generator)

    # Back to back words with no gap
    for step in range(40):
        word_class = generator.choice([MACF, MACS, FIN, VADD, VMUL, PADD, SCALE, UPDATE])
        case.word(word_class, a=generator.randrange(64), b=step % PARTIALS,
                  aux=generator.choice([W, BR, XR, XC, INJ, BG]))
    case.wait(BANK_DISTANCE)
    return case


# ---- Directed case: forward paths at distances 5 to 11 --------------------------

# Entries 50 to 52 share a row and 53 to 55 a column
SHARED_ROW = (50, 51, 52)
SHARED_COLUMN = (53, 54, 55)
ADDEND_ENTRY = 56


def prepare_forward_entries(case):
    case.index[ADDEND_ENTRY] = (9 << 5) | 4
    for entry in SHARED_ROW:
        case.index[entry] = (6 << 5) | 5
    for entry in SHARED_COLUMN:
        case.index[entry] = (7 << 5) | 8
    for node in (4, 5, 6, 7, 8, 9):
        case.rep[node] = node


def forward_tests(case, generator):
    # Partial sum as the addend, producer 5 to 9 cycles ahead
    for word_class in ADDEND_READERS:
        for distance in range(ADDEND_DISTANCE - 1, PARTIAL_DISTANCE + 1):
            case.word(VLD, a=generator.randrange(NODES), b=6, aux=INJ | (generator.getrandbits(1) << 3))
            case.wait(distance - 1)
            a = generator.randrange(NODES) if word_class != PADD else 7
            mod = case.rep[a] if word_class == VADDR else 0
            aux = generator.choice([W, INJ, XR, BR | 8]) if word_class != PADD else generator.choice([0, 8])
            if word_class in (MACF, MACS):
                a = generator.randrange(64)
                aux = generator.choice([0, WRITE_THROUGH])
            case.word(word_class, a=a, b=6, mod=mod, aux=aux)
            case.wait(PARTIAL_DISTANCE)

    # Two writes of one partial sum around the consumer's distance
    for first in range(ADDEND_DISTANCE - 2, PARTIAL_DISTANCE + 1):
        case.word(VLD, a=generator.randrange(NODES), b=6, aux=INJ)
        case.word(VLD, a=generator.randrange(NODES), b=6, aux=W, gap=first - 1)
        case.word(VADD, a=generator.randrange(NODES), b=6, aux=XR)
        case.wait(PARTIAL_DISTANCE)

    # Factor as the addend, producer 5 to 11 cycles ahead, plain and ELIM
    producers = [SETR, RESTORE, SCALE, UPDATE, PUPD, FOLDROW]
    for operation in FACTOR_ADDEND_READERS:
        for distance in range(ADDEND_DISTANCE - 1, BANK_DISTANCE + 1):
            producer = generator.choice(producers)
            mod = fold_node(generator, case, producer, ADDEND_ENTRY, 0)
            case.word(producer, a=ADDEND_ENTRY, b=1, mod=mod)
            case.wait(distance - 1)
            word_class, b = (ELIM, elim_code(operation)) if operation == UPDPUB or (operation != PUPD and generator.random() < 0.5) else (operation, 1)
            mod = fold_node(generator, case, operation, ADDEND_ENTRY, 0)
            case.word(word_class, a=ADDEND_ENTRY, b=b, mod=mod)
            case.wait(BANK_DISTANCE)

    # A write in every cycle before the consumer, which takes the one six back
    for gap in range(ADDEND_DISTANCE - 1, BANK_DISTANCE + 1):
        for _ in range(7):
            producer = generator.choice(producers)
            case.word(producer, a=ADDEND_ENTRY, b=1, mod=fold_node(generator, case, producer, ADDEND_ENTRY, 0))
        case.wait(gap - 1)
        operation = generator.choice(FACTOR_ADDEND_READERS)
        word_class, b = (ELIM, elim_code(operation)) if operation == UPDPUB else (operation, 1)
        case.word(word_class, a=ADDEND_ENTRY, b=b, mod=fold_node(generator, case, operation, ADDEND_ENTRY, 0))
        case.wait(BANK_DISTANCE)

    # PUBSCALE reads its factor at the bank distance, past the forward path
    for distance in range(ADDEND_DISTANCE - 1, BANK_DISTANCE + 1):
        producer = generator.choice(producers)
        case.word(producer, a=ADDEND_ENTRY, b=1, mod=fold_node(generator, case, producer, ADDEND_ENTRY, 0))
        case.wait(distance - 1)
        case.word(ELIM, a=ADDEND_ENTRY, b=elim_code(PUBSCALE))
        case.wait(BANK_DISTANCE)

    # A suppressed fold is no producer
    for distance in range(ADDEND_DISTANCE, BANK_DISTANCE):
        others = [n for n in range(NODES) if case.rep[n] != case.index[ADDEND_ENTRY] & 31]
        case.word(FOLDROW, a=ADDEND_ENTRY, mod=others[0])
        case.wait(distance - 1)
        case.word(UPDATE, a=ADDEND_ENTRY)
        case.wait(BANK_DISTANCE)

    # After a section start the forwarded factor wins over the stamp
    case.start()
    for distance in range(ADDEND_DISTANCE - 1, BANK_DISTANCE + 1):
        entry = 57 + distance % 7
        case.word(SETR, a=entry)
        case.wait(distance - 1)
        case.word(ELIM, a=entry, b=elim_code(UPDATE))
        case.word(PUBROW, a=entry)
        case.wait(BANK_DISTANCE)

    # Partial sum as a multiplicand, producer 8 to 10 cycles ahead
    for word_class in PARTIAL_READERS:
        for distance in range(PARTIAL_DISTANCE - 1, PARTIAL_DISTANCE + 2):
            case.word(VLD, a=generator.randrange(NODES), b=4, aux=XC)
            case.wait(distance - 1)
            if word_class == PADD:
                case.word(PADD, a=4, b=5, aux=generator.choice([0, 8]))
            elif word_class in (VST, VSTC):
                case.word(word_class, a=generator.randrange(NODES), b=4, aux=BR)
            else:
                case.word(word_class, a=generator.randrange(64), b=4, aux=generator.choice([W, XR, BR]))
            case.wait(PARTIAL_DISTANCE)
    case.wait(VECTOR_DISTANCE)

    # Vector elements, producer 8 to 10 cycles ahead, through both read ports
    row = case.index[SHARED_ROW[0]] & 31
    column = (case.index[SHARED_COLUMN[0]] >> 5) & 31
    for distance in range(VECTOR_DISTANCE - 1, VECTOR_DISTANCE + 2):
        readers = [
            (PUBCOL, SHARED_ROW[0], UPDATE, SHARED_ROW[1], 0),
            (SCALE, SHARED_ROW[0], FOLDCOL, SHARED_ROW[2], 0),
            (PUBROW, SHARED_COLUMN[0], UPDATE, SHARED_COLUMN[1], 0),
            (PUBSCALE, SHARED_COLUMN[0], FOLDROW, SHARED_COLUMN[2], 0),
            (PUBROW, SHARED_COLUMN[0], VLD, column, XR | 8),
            (PUBCOL, SHARED_ROW[0], VADD, row, XC),
            (VST, 11, VMUL, 11, W),
            (VST, 30, VLD, 30, BR),
            (MACS, SHARED_ROW[1], VLD, case.index[SHARED_ROW[1]] & 31, W),
            (FIN, SHARED_ROW[2], VADD, case.index[SHARED_ROW[2]] & 31, W),
        ]
        for producer, producer_a, reader, reader_a, reader_aux in readers:
            producer_class, producer_b = encode(generator, producer, 2)
            producer_aux = W if producer == VST and reader_a == 11 else BR if producer == VST else WRITE_THROUGH
            case.word(producer_class, a=producer_a, b=producer_b, aux=producer_aux)
            case.wait(distance - 1)
            reader_class, reader_b = encode(generator, reader, 3)
            mod = fold_node(generator, case, reader, reader_a, 0) if reader in (FOLDROW, FOLDCOL) else 0
            case.word(reader_class, a=reader_a, b=reader_b, mod=mod, aux=reader_aux)
            case.wait(BANK_DISTANCE)

    # Dependent additions at one every six cycles
    case.word(VLD, a=2, b=8, aux=INJ)
    case.word(VLD, a=3, b=9, aux=INJ)
    case.word(VLD, a=4, b=10, aux=INJ)
    case.wait(PARTIAL_DISTANCE)
    chains = [
        (VADD, lambda: dict(a=generator.randrange(NODES), b=8, aux=generator.choice([INJ, W, XR | 8]))),
        (MACF, lambda: dict(a=generator.randrange(64), b=9, aux=generator.choice([0, WRITE_THROUGH]))),
        (MACS, lambda: dict(a=generator.randrange(64), b=9, aux=generator.choice([0, WRITE_THROUGH]))),
        (PADD, lambda: dict(a=generator.choice([8, 9]), b=10, aux=generator.choice([0, 8]))),
        (VADDR, lambda: dict(a=5, b=8, mod=case.rep[5], aux=INJ)),
    ]
    for word_class, fields in chains:
        for _ in range(12):
            case.word(word_class, gap=ADDEND_DISTANCE, **fields())
        case.wait(PARTIAL_DISTANCE)
    for _ in range(24):
        operation = generator.choice(FACTOR_ADDEND_READERS)
        word_class, b = encode(generator, operation, 2) if operation != PUPD else (PUPD, 8)
        mod = fold_node(generator, case, operation, ADDEND_ENTRY, 0)
        case.word(word_class, a=ADDEND_ENTRY, b=b, mod=mod, gap=ADDEND_DISTANCE)
    case.wait(BANK_DISTANCE)
    case.word(PUBROW, a=ADDEND_ENTRY)
    case.wait(VECTOR_DISTANCE)


# ---- Random case ----------------------------------------------------------------

PARTIAL_READERS = [PUPD, FIN, VMUL, VST, VSTC, PADD]
ADDEND_READERS = [MACF, MACS, VADD, VADDR, PADD]
FACTOR_ADDEND_READERS = [UPDATE, FOLDROW, FOLDCOL, PUPD, UPDPUB]
PARTIAL_WRITERS = (PROD, MACF, MACS, VLD, VLDREP, VADD, VADDR, VMUL, PADD)
BANK_READERS = [RESTORE, PUBROW, PUBCOL, FOLDROW, FOLDCOL, SCALE, UPDATE, PROD, MACF, FIN, PUBSCALE, PIVOT, UPDPUB]
BANK_WRITERS = (RESTORE, SETR, SCALE, UPDATE, PUPD, PUBSCALE, CLEAR, FOLDROW, FOLDCOL, UPDPUB)
VECTOR_WRITERS = (PUBROW, PUBCOL, SCALE, FIN, VST, PUBSCALE, MACF, MACS, UPDPUB)


# Region and element that a vector writer stores to, when it is readable back
def vector_target(case, operation, a, aux):
    row = case.index[a] & 31
    column = (case.index[a] >> 5) & 31
    if operation in (PUBROW, PUBSCALE, UPDPUB):
        return (XR, column)
    if operation in (PUBCOL, SCALE):
        return (XC, row)
    if operation == FIN or (operation in (MACF, MACS) and aux & WRITE_THROUGH):
        return (W, row)
    if operation == VST and (aux & 7) in LANE_WRITABLE:
        return (aux & 7, a)
    return None


# Node that makes a fold's predicate true for entry a, when there is one
def fold_node(generator, case, operation, a, mod):
    node = (case.index[a] >> (5 if operation == FOLDCOL else 0)) & 31
    candidates = [n for n in range(NODES) if case.rep[n] == node]
    return generator.choice(candidates) if candidates else mod


# A reader of a vector element, through the general port or the exchange port
def vector_consumer(generator, case, target, b, mod, aux):
    region, element = target
    entries = []
    if region == XC:
        entries = [(operation, a) for a in range(64) if case.index[a] & 31 == element
                   for operation in (UPDATE, FOLDCOL)]
    elif region == XR:
        entries = [(operation, a) for a in range(64) if (case.index[a] >> 5) & 31 == element
                   for operation in (UPDATE, FOLDROW)]
        entries += [(PROD, a) for a in range(64) if case.index[a] & 31 == element]
    if entries and generator.random() < 0.5:
        operation, a = generator.choice(entries)
        word_class, b = encode(generator, operation, b)
        if operation in (FOLDROW, FOLDCOL):
            mod = fold_node(generator, case, operation, a, mod)
        return word_class, a, b, mod, aux
    word_class = generator.choice([VLD, VADD, VMUL])
    return word_class, element, b, mod, region | (generator.getrandbits(1) << 3)


# Class and b of a word for an operation, ELIM words for half of the
# elimination operations
def encode(generator, operation, b):
    if operation in (PUBSCALE, UPDPUB) or (operation in ELIM_OPERATIONS and generator.random() < 0.5):
        return ELIM, elim_code(operation)
    return operation, b


# Special values spread as NaN through chains of dependent words, which
# then hide a wrong operand. Half of the random cases have none, and no
# CLEAR, whose zeros make infinite pivots.
def random_case(generator, count, special_rate=0.05):
    case = Case(generator, special_rate)
    classes = list(range(1, 25)) * 4 + list(range(32))
    elimination = list(range(len(ELIM_OPERATIONS)))
    if special_rate == 0:
        classes = [word_class for word_class in classes if word_class != CLEAR]
        elimination.remove(elim_code(CLEAR))
    case.start()
    case.prologue()
    last_pivot = -100
    producers = []
    for _ in range(count):
        word_class = generator.choice(classes)

        # Few registers and entries, so that words often depend on each other
        pick = generator.random()
        if pick < 0.6:
            b = generator.randrange(3)
        elif pick < 0.9:
            b = generator.randrange(PARTIALS)
        else:
            b = generator.randrange(16)
        if word_class == ELIM:
            b = generator.choice(elimination) if generator.random() < 0.9 else generator.randrange(12, 16)
        if word_class == PADD and generator.random() < 0.7:
            a = generator.randrange(3)
        elif generator.random() < 0.3:
            a = generator.randrange(64)
        else:
            a = generator.randrange(NODES)
        mod = generator.randrange(NODES) if generator.random() < 0.9 else generator.randrange(32)
        aux = generator.randrange(16)
        gap = generator.choice([1, 1, 1, 1, 2, 3, 5, 8, 9, 10, 11, 12])

        # A consumer placed around the distance of the path it reads through
        if producers and generator.random() < 0.3:
            producer_cycle, producer_operation, producer_a, producer_b, producer_aux = generator.choice(producers[-6:])
            target = vector_target(case, producer_operation, producer_a, producer_aux)
            pick = generator.random()
            if target is not None and pick < 0.4:
                distance = generator.choice([VECTOR_DISTANCE - 1, VECTOR_DISTANCE, VECTOR_DISTANCE + 1])
                word_class, a, b, mod, aux = vector_consumer(generator, case, target, b, mod, aux)
            elif producer_operation in PARTIAL_WRITERS and pick < 0.7:
                distance = generator.choice([PARTIAL_DISTANCE - 1, PARTIAL_DISTANCE, PARTIAL_DISTANCE + 1])
                word_class = generator.choice(PARTIAL_READERS)
                if word_class == PADD and generator.random() < 0.5:
                    a = producer_b
                else:
                    b = producer_b
            elif producer_operation in PARTIAL_WRITERS:
                distance = generator.randrange(ADDEND_DISTANCE - 1, PARTIAL_DISTANCE + 1)
                word_class = generator.choice(ADDEND_READERS)
                b = producer_b
                if word_class == VADDR and generator.random() < 0.7:
                    mod = case.rep[a] if a < NODES else GROUND
            elif pick < 0.6:
                distance = generator.choice([BANK_DISTANCE - 1, BANK_DISTANCE, BANK_DISTANCE + 1])
                word_class, b = encode(generator, generator.choice(BANK_READERS), b)
                a = producer_a
            else:
                distance = generator.randrange(ADDEND_DISTANCE - 1, BANK_DISTANCE + 2)
                operation = generator.choice(FACTOR_ADDEND_READERS + [PUBSCALE])
                if operation == UPDPUB and generator.random() < 0.5:
                    operation = UPDATE
                word_class, b = encode(generator, operation, b)
                a = producer_a
                if operation in (FOLDROW, FOLDCOL) and generator.random() < 0.7:
                    mod = fold_node(generator, case, operation, a, mod)
            if producer_cycle + distance >= case.cycle:
                case.cycle = producer_cycle + distance
                gap = 1

        operation = slot_operation(word_class, b)
        if operation == PIVOT and case.cycle - last_pivot < RECIPROCAL_DISTANCE:
            word_class = NOP
            operation = None
        if operation == PIVOT:
            last_pivot = case.cycle
        if operation in PARTIAL_WRITERS + BANK_WRITERS + VECTOR_WRITERS:
            producers.append((case.cycle, operation, a, b, aux))
        case.word(word_class, a=a, b=b, mod=mod, aux=aux, gap=gap)

        # Now and then the lane goes idle for a load or a new section
        if generator.random() < 0.01:
            case.wait(BANK_DISTANCE)
            if generator.random() < 0.5:
                case.start()
                case.wait(generator.randrange(4))
            for _ in range(generator.randrange(1, 4)):
                case.load(generator.randrange(64), (case.value() << 32) | case.value())
    case.wait(BANK_DISTANCE)
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--random", type=int, default=8)
    parser.add_argument("--words", type=int, default=1500)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    directed_case(random.Random(1)).write(os.path.join(arguments.out, "directed.txt"))
    for seed in range(arguments.random):
        case = random_case(random.Random(100 + seed), arguments.words, 0.05 if seed % 2 else 0.0)
        case.write(os.path.join(arguments.out, f"random_{seed}.txt"))


if __name__ == "__main__":
    main()
