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
VECTOR_DISTANCE = 10
RECIPROCAL_DISTANCE = 8

# Operation classes
NOP, RESTORE, CLEAR, PUBROW, PUBCOL, FOLDROW, FOLDCOL, PIVOT = range(8)
SETR, SCALE, UPDATE, PROD, PUPD, MACF, MACS, FIN = range(8, 16)
VLD, VLDREP, VADD, VADDR, VMUL, VST, VSTC, PADD = range(16, 24)
ELIM = 24

# Operations of an ELIM slot by b; PUBSCALE has no class of its own
PUBSCALE = 32
ELIM_OPERATIONS = [UPDATE, SCALE, PUBROW, PUBCOL, SETR, CLEAR, FOLDROW, FOLDCOL, PIVOT, PUBSCALE, RESTORE]


def elim_code(operation):
    return ELIM_OPERATIONS.index(operation)

# Vector regions
W, INJ, BR, XR, XC, BG = range(6)
REGION_SIZE = {W: NODES, INJ: NODES, BR: BRANCHES, XR: NODES, XC: NODES, BG: BRANCHES}
LANE_WRITABLE = (W, BR, XR, XC)


# MACF and MACS write W[r] as well when aux bit 0 is set
WRITE_THROUGH = 1

# Write trace: kind codes and the cycle of the write stage after issue
WRITE_STAGE = 10
WRITE_KINDS = {"factor": 0, "partial": 1, "vector": 2}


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
        self.pending = []
        self.sequence = 0
        self.pivots = []
        self.writes = []

    # Writes become visible to words issued at or after their cycle
    def schedule(self, cycle, kind, target, value):
        self.pending.append((cycle, self.sequence, kind, target, value))
        self.sequence += 1
        if kind in WRITE_KINDS:
            self.writes.append((self.issued + WRITE_STAGE, WRITE_KINDS[kind], target, value))

    def settle(self, cycle):
        ready = sorted(entry for entry in self.pending if entry[0] <= cycle)
        self.pending = [entry for entry in self.pending if entry[0] > cycle]
        for _, _, kind, target, value in ready:
            if kind == "factor":
                stamp = self.bank[target] >> 32
                self.bank[target] = (stamp << 32) | value
                self.restored[target] = 1
            elif kind == "partial":
                self.partial[target] = value
            elif kind == "vector":
                self.vector[target // 32][target % 32] = value
            elif kind == "reciprocal":
                self.reciprocal = value

    # An elimination section starts with every restored bit clear, and a
    # load rewrites both halves of an entry without touching its bit.
    def start(self, cycle):
        self.settle(cycle)
        self.restored = [0] * 64

    def load(self, cycle, address, value):
        self.settle(cycle)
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
        factor = self.bank[a] & 0xFFFFFFFF if self.restored[a] else stamp
        row = self.index[a] & 31
        column = (self.index[a] >> 5) & 31
        region = aux & 7
        negate = SIGN if aux & 8 else 0
        partial = self.partial[b]
        reciprocal = self.reciprocal

        def factor_write(value):
            self.schedule(cycle + BANK_DISTANCE, "factor", a, value)

        def partial_write(value):
            self.schedule(cycle + PARTIAL_DISTANCE, "partial", b, value)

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
                factor_write(fma(factor, ONE, self.read_vector(XR, column)))
        elif word_class == FOLDCOL:
            if mod < NODES and self.rep[mod] == column:
                factor_write(fma(factor, ONE, self.read_vector(XC, row)))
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
            product = fma(self.read_vector(XC, row), self.read_vector(XR, column), factor, True)
            factor_write(product)
        elif word_class == PROD:
            partial_write(fma(factor, self.read_vector(XR, row), NEGATIVE_ZERO))
        elif word_class == PUPD:
            factor_write(fma(partial, reciprocal, factor, True))
        elif word_class in (MACF, MACS):
            if word_class == MACF:
                value = fma(factor, self.read_vector(W, column), partial, True)
            else:
                value = fma(stamp, self.read_vector(W, column), partial)
            partial_write(value)
            if aux & WRITE_THROUGH:
                self.write_vector(cycle, W, row, value)
        elif word_class == FIN:
            self.write_vector(cycle, W, row, fma(partial, factor, NEGATIVE_ZERO))
        elif word_class == VLD:
            partial_write(move(operand()))
        elif word_class == VLDREP:
            node = self.rep[a] if a < NODES else a
            value = 0 if node == GROUND else self.read_vector(region, node)
            partial_write(move(value ^ negate))
        elif word_class == VADD:
            partial_write(fma(partial, ONE, operand()))
        elif word_class == VADDR:
            if a < NODES and self.rep[a] == mod:
                partial_write(fma(partial, ONE, operand()))
        elif word_class == VMUL:
            partial_write(fma(partial, operand(), NEGATIVE_ZERO))
        elif word_class == VST:
            if a < 32:
                self.write_vector(cycle, region, a, move(partial))
        elif word_class == VSTC:
            if a < 32:
                value = 0 if self.is_cleared(a) else move(partial)
                self.write_vector(cycle, region, a, value)
        elif word_class == PADD:
            source = self.partial[a & 15] if (a & 15) < PARTIALS else 0
            partial_write(fma(partial, ONE, source ^ negate))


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
    def __init__(self, generator):
        self.generator = generator
        self.bank = [(random_value(generator) << 32) | random_value(generator) for _ in range(64)]
        self.index = []
        for _ in range(64):
            row = generator.randrange(NODES) if generator.random() < 0.95 else generator.randrange(32)
            column = generator.randrange(NODES) if generator.random() < 0.95 else generator.randrange(32)
            self.index.append((column << 5) | row)
        self.injection = [random_value(generator) for _ in range(NODES)]
        self.branch = [random_value(generator) for _ in range(BRANCHES)]
        self.conductance = [random_value(generator) for _ in range(BRANCHES)]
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
        lane.settle(1 << 30)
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

    # Back to back words with no gap
    for step in range(40):
        word_class = generator.choice([MACF, MACS, FIN, VADD, VMUL, PADD, SCALE, UPDATE])
        case.word(word_class, a=generator.randrange(64), b=step % PARTIALS,
                  aux=generator.choice([W, BR, XR, XC, INJ, BG]))
    case.wait(BANK_DISTANCE)
    return case


# ---- Random case ----------------------------------------------------------------

PARTIAL_READERS = [PUPD, MACF, MACS, FIN, VADD, VMUL, VST, PADD]
PARTIAL_WRITERS = (PROD, MACF, MACS, VLD, VLDREP, VADD, VADDR, VMUL, PADD)
BANK_READERS = [RESTORE, PUBROW, PUBCOL, FOLDROW, FOLDCOL, SCALE, UPDATE, PROD, MACF, FIN, PUBSCALE, PIVOT]
BANK_WRITERS = (RESTORE, SETR, SCALE, UPDATE, PUPD, PUBSCALE, CLEAR, FOLDROW, FOLDCOL)
VECTOR_WRITERS = (PUBROW, PUBCOL, SCALE, FIN, VST, PUBSCALE, MACF, MACS)


# Region and element that a vector writer stores to, when it is readable back
def vector_target(case, operation, a, aux):
    row = case.index[a] & 31
    column = (case.index[a] >> 5) & 31
    if operation in (PUBROW, PUBSCALE):
        return (XR, column)
    if operation in (PUBCOL, SCALE):
        return (XC, row)
    if operation == FIN or (operation in (MACF, MACS) and aux & WRITE_THROUGH):
        return (W, row)
    if operation == VST and (aux & 7) in LANE_WRITABLE:
        return (aux & 7, a)
    return None


# Class and b of a word for an operation, ELIM words for half of the
# elimination operations
def encode(generator, operation, b):
    if operation == PUBSCALE or (operation in ELIM_OPERATIONS and generator.random() < 0.5):
        return ELIM, elim_code(operation)
    return operation, b


def random_case(generator, count):
    case = Case(generator)
    case.start()
    case.prologue()
    last_pivot = -100
    producers = []
    for _ in range(count):
        word_class = generator.choice(list(range(1, 25)) * 4 + list(range(32)))

        # Few registers and entries, so that words often depend on each other
        pick = generator.random()
        if pick < 0.6:
            b = generator.randrange(3)
        elif pick < 0.9:
            b = generator.randrange(PARTIALS)
        else:
            b = generator.randrange(16)
        if word_class == ELIM:
            b = generator.randrange(len(ELIM_OPERATIONS)) if generator.random() < 0.9 else generator.randrange(16)
        if word_class == PADD and generator.random() < 0.7:
            a = generator.randrange(3)
        elif generator.random() < 0.3:
            a = generator.randrange(64)
        else:
            a = generator.randrange(NODES)
        mod = generator.randrange(NODES) if generator.random() < 0.9 else generator.randrange(32)
        aux = generator.randrange(16)
        gap = generator.choice([1, 1, 1, 1, 2, 3, 5, 8, 9, 10, 11, 12])

        # A consumer placed one cycle before, at or after the visibility distance
        if producers and generator.random() < 0.3:
            producer_cycle, producer_operation, producer_a, producer_b, producer_aux = generator.choice(producers[-6:])
            target = vector_target(case, producer_operation, producer_a, producer_aux)
            if target is not None and generator.random() < 0.5:
                distance = generator.choice([VECTOR_DISTANCE - 1, VECTOR_DISTANCE, VECTOR_DISTANCE + 1])
                word_class = generator.choice([VLD, VADD, VMUL])
                a = target[1]
                aux = target[0] | (generator.getrandbits(1) << 3)
            elif producer_operation in PARTIAL_WRITERS:
                distance = generator.choice([PARTIAL_DISTANCE - 1, PARTIAL_DISTANCE, PARTIAL_DISTANCE + 1])
                word_class = generator.choice(PARTIAL_READERS)
                if word_class == PADD and generator.random() < 0.5:
                    a = producer_b
                else:
                    b = producer_b
            else:
                distance = generator.choice([BANK_DISTANCE - 1, BANK_DISTANCE, BANK_DISTANCE + 1])
                word_class, b = encode(generator, generator.choice(BANK_READERS), b)
                a = producer_a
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
                case.load(generator.randrange(64), (random_value(generator) << 32) | random_value(generator))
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
        case = random_case(random.Random(100 + seed), arguments.words)
        case.write(os.path.join(arguments.out, f"random_{seed}.txt"))


if __name__ == "__main__":
    main()
