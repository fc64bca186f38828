from collections import deque
from dataclasses import dataclass, field

# OP FORMAT
MOV = 0x010
XOR = 0x020
SUB = 0x021
VECTOR_ZERO_OPCODES = range(0x030, 0x037)
FLAGS = 48

SIZE_8, SIZE_16, SIZE_32, SIZE_64 = range(4)

NONE, ARCH, PRODUCER, ZERO = range(4)

SETS = 64
WAYS = 8
SLOTS = 8
MAX_MOVE_DEPTH = 3

MASK64 = (1 << 64) - 1
MASK32 = (1 << 32) - 1


def make_op(opcode, dst=None, src1=None, src2=None, src3=None, size=SIZE_64,
            flags=False, vex=False, low=0):
    """Encode an op. A register argument of None leaves that field invalid."""
    op = (opcode & 0x3FF) << 54
    for register, shift in ((dst, 47), (src1, 40), (src2, 33), (src3, 26)):
        if register is not None:
            op |= ((register & 0x3F) << (shift + 1)) | (1 << shift)
    op |= (size & 3) << 24
    op |= int(bool(flags)) << 23
    op |= int(bool(vex)) << 22
    op |= low & 0x3FFFFF
    return op


def opcode(op):
    return (op >> 54) & 0x3FF


def dst_valid(op):
    return (op >> 47) & 1


def dst(op):
    return (op >> 48) & 0x3F


def src_valid(op, index):
    return (op >> (40 - 7 * index)) & 1


def src(op, index):
    return (op >> (41 - 7 * index)) & 0x3F


def size(op):
    return (op >> 24) & 3


def writes_flags(op):
    return (op >> 23) & 1


def vex(op):
    return (op >> 22) & 1


def writes(op, register):
    if dst_valid(op) and dst(op) == register:
        return True
    return register == FLAGS and writes_flags(op) == 1


# IDIOM RECOGNIZER
def recognize(op):
    """Return (zero_mark, move_mark) of one op slot."""
    code = opcode(op)
    wide = size(op) in (SIZE_32, SIZE_64)
    same_sources = (src_valid(op, 0) and src_valid(op, 1)
                    and src(op, 0) == src(op, 1))
    if code == MOV:
        move = (wide and dst_valid(op) and src_valid(op, 0)
                and dst(op) != FLAGS and src(op, 0) != FLAGS
                and not src_valid(op, 1) and not src_valid(op, 2)
                and not writes_flags(op))
        return False, bool(move)
    if code in (XOR, SUB):
        return bool(wide and same_sources and dst_valid(op)), False
    if code in VECTOR_ZERO_OPCODES:
        return bool(vex(op) and same_sources and dst_valid(op)), False
    return False, False


# DEPENDENCE SCAN
def encode_tag(kind, index):
    return (kind << 6) | (index & 0x3F)


@dataclass
class Resolved:
    kind: int
    index: int
    depth: int = 0

    @property
    def tag(self):
        return encode_tag(self.kind, self.index)


def clear_above_last(ops, last):
    return [op if slot <= last else 0 for slot, op in enumerate(ops)]


def scan_line(ops, last):
    """Tag every op of a line, slot by slot, as the dependence scan rules read.

    Returns the eight 90-bit tagged ops and, for reference, the resolved
    source tags with their depths.
    """
    ops = clear_above_last(ops, last)
    marks = [recognize(op) for op in ops]
    resolved = [[None, None, None] for _ in ops]
    eliminated = [False] * len(ops)

    for slot, op in enumerate(ops):
        for index in range(3):
            if not src_valid(op, index):
                resolved[slot][index] = Resolved(NONE, 0)
                continue
            register = src(op, index)
            producer = None
            for earlier in range(slot - 1, -1, -1):
                if writes(ops[earlier], register):
                    producer = earlier
                    break
            if producer is None:
                result = Resolved(ARCH, register)
            elif marks[producer][0] and register != FLAGS:
                result = Resolved(ZERO, 0)
            elif eliminated[producer] and register == dst(ops[producer]):
                through = resolved[producer][0]
                result = Resolved(through.kind, through.index, through.depth + 1)
            else:
                result = Resolved(PRODUCER, producer)
            resolved[slot][index] = result

        if marks[slot][1]:
            source = resolved[slot][0]
            if size(op) == SIZE_64:
                eligible = True
            else:
                eligible = (source.kind == ZERO
                            or (source.kind == PRODUCER
                                and size(ops[source.index]) == SIZE_32))
            eliminated[slot] = source.depth <= MAX_MOVE_DEPTH and eligible

    tagged = []
    for slot, op in enumerate(ops):
        value = op
        for index in range(3):
            value |= resolved[slot][index].tag << (64 + 8 * index)
        value |= int(marks[slot][0]) << 88
        value |= int(eliminated[slot]) << 89
        tagged.append(value)
    return tagged, resolved


def pack_ops(values, width):
    word = 0
    for slot, value in enumerate(values):
        word |= value << (width * slot)
    return word


# PSEUDO-LRU
def plru_victim(tree):
    w2 = tree & 1
    w1 = (tree >> (1 + w2)) & 1
    w0 = (tree >> (3 + 2 * w2 + w1)) & 1
    return (w2 << 2) | (w1 << 1) | w0


def plru_touch(tree, way):
    w2 = (way >> 2) & 1
    w1 = (way >> 1) & 1
    w0 = way & 1
    for bit, value in ((0, w2), (1 + w2, w1), (3 + 2 * w2 + w1, w0)):
        tree = (tree & ~(1 << bit)) | ((value ^ 1) << bit)
    return tree


# CACHE
def set_index(address):
    return (address >> 5) & 0x3F


def stored_tag(address):
    return ((address >> 11) << 5) | (address & 0x1F)


@dataclass
class Line:
    address: int
    last: int
    ops: list
    imm: int
    tagged: list = field(default_factory=list)

    def tagged_word(self):
        return pack_ops(self.tagged, 90)


def make_line(address, last, ops, imm):
    ops = clear_above_last(list(ops), last)
    tagged, _ = scan_line(ops, last)
    return Line(address, last, ops, imm & MASK64, tagged)


class Cache:
    def __init__(self):
        self.valid = [[False] * WAYS for _ in range(SETS)]
        self.tags = [[0] * WAYS for _ in range(SETS)]
        self.lines = [[None] * WAYS for _ in range(SETS)]
        self.trees = [0] * SETS

    def find(self, address):
        row = set_index(address)
        for way in range(WAYS):
            if self.valid[row][way] and self.tags[row][way] == stored_tag(address):
                return way
        return None

    def touch(self, row, way):
        self.trees[row] = plru_touch(self.trees[row], way)

    def choose_way(self, address):
        row = set_index(address)
        same = self.find(address)
        if same is not None:
            return same, False
        for way in range(WAYS):
            if not self.valid[row][way]:
                return way, False
        return plru_victim(self.trees[row]), True

    def write(self, line):
        """Write a fill. Returns (way, evicted)."""
        row = set_index(line.address)
        way, evicted = self.choose_way(line.address)
        self.valid[row][way] = True
        self.tags[row][way] = stored_tag(line.address)
        self.lines[row][way] = line
        self.touch(row, way)
        return way, evicted

    def invalidate(self):
        for row in range(SETS):
            self.valid[row] = [False] * WAYS


# REGISTERS
ID_VALUE = 0x554F4301
REGISTER_ID = 0x000
REGISTER_CTRL = 0x004
REGISTER_INVALIDATE = 0x008
COUNTER_OFFSETS = {
    0x010: "rsp",
    0x014: "hit",
    0x018: "fill",
    0x01C: "evict",
    0x020: "flush",
    0x024: "line",
    0x028: "op",
}


@dataclass
class EdgeResult:
    response: object = None       # (hit, address) when a response was presented
    transferred: object = None    # the Line taken by rename
    dropped: int = 0              # lookups discarded at this edge


class UocModel:
    """Behaviour at the ports, one clock edge at a time.

    Lookups are evaluated when their response is presented, in acceptance
    order, and fills are written when they are accepted. That matches the
    block as long as no lookup of a set is outstanding while a fill of the
    same set is in flight.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.cache = Cache()
        self.ctrl = 0
        self.counters = {name: 0 for name in COUNTER_OFFSETS.values()}
        self.pending = deque()
        self.lines = deque()

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & MASK32

    # PORT EDGE
    def edge(self, respond=False, lookup=None, flush=False, transfer=False,
             fill=None):
        """Apply the handshakes that complete at one clk edge.

        respond: a response is presented in the cycle that this edge ends.
        lookup: address of a lookup transferred at this edge.
        transfer: rename takes the head line at this edge.
        fill: a Line transferred on the fill port at this edge.
        """
        result = EdgeResult()
        if transfer:
            line = self.lines.popleft()
            self.count("line")
            self.count("op", line.last + 1)
            result.transferred = line
        miss = False
        if respond:
            address = self.pending.popleft()
            hit, line = self.lookup(address)
            self.count("rsp")
            result.response = (hit, address)
            if hit:
                self.count("hit")
                self.lines.append(line)
            else:
                miss = True
        if flush:
            self.count("flush")
            result.dropped += len(self.pending)
            self.pending.clear()
            self.lines.clear()
        if miss:
            result.dropped += len(self.pending)
            self.pending.clear()
        if lookup is not None:
            if miss:
                result.dropped += 1
            else:
                self.pending.append(lookup)
        if fill is not None:
            self.fill(fill)
        return result

    def lookup(self, address):
        way = self.cache.find(address)
        if way is None or self.ctrl & 1:
            return False, None
        row = set_index(address)
        self.cache.touch(row, way)
        return True, self.cache.lines[row][way]

    def fill(self, line):
        _, evicted = self.cache.write(line)
        self.count("fill")
        if evicted:
            self.count("evict")

    # APB
    def read(self, offset):
        """Return (data, error) of a read."""
        offset &= 0xFFC
        if offset == REGISTER_ID:
            return ID_VALUE, False
        if offset == REGISTER_CTRL:
            return self.ctrl & 1, False
        if offset == REGISTER_INVALIDATE:
            return 0, False
        if offset in COUNTER_OFFSETS:
            return self.counters[COUNTER_OFFSETS[offset]], False
        return 0, True

    def write(self, offset, data):
        """Perform a write and return its error flag."""
        offset &= 0xFFC
        data &= MASK32
        if offset == REGISTER_ID:
            return False
        if offset == REGISTER_CTRL:
            self.ctrl = data & 1
            return False
        if offset == REGISTER_INVALIDATE:
            if data & 1:
                self.cache.invalidate()
            return False
        if offset in COUNTER_OFFSETS:
            self.counters[COUNTER_OFFSETS[offset]] = data
            return False
        return True
