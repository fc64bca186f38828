#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from uoc_model import (  # noqa: E402
    FLAGS, MOV, SIZE_8, SIZE_16, SIZE_32, SIZE_64, SUB, VECTOR_ZERO_OPCODES,
    XOR, clear_above_last, make_op, pack_ops, scan_line,
)

# ORDINARY OPCODES
ADD = 0x040
ADC = 0x041
LEA = 0x050
CMP = 0x051
JCC = 0x060
LOAD = 0x070

RAX, RCX, RDX, RBX, RSP, RBP, RSI, RDI = range(8)
R8, R9, R10, R11 = 8, 9, 10, 11
XMM = 16
TEMP = 49

ROOT = Path(__file__).resolve().parent.parent


def mov(dst, src, size=SIZE_64, **kwargs):
    return make_op(MOV, dst=dst, src1=src, size=size, **kwargs)


def alu(code, dst, src1=None, src2=None, src3=None, size=SIZE_64, flags=False, **kwargs):
    return make_op(code, dst=dst, src1=src1, src2=src2, src3=src3, size=size,
                   flags=flags, **kwargs)


def zero(dst, size=SIZE_32, flags=True, code=XOR):
    return make_op(code, dst=dst, src1=dst, src2=dst, size=size, flags=flags)


def vzero(code, dst, size, vex=True):
    return make_op(code, dst=dst, src1=dst, src2=dst, size=size, vex=vex)


def move_chain(first_source, length, size=SIZE_64, base=RCX):
    ops = []
    source = first_source
    for step in range(length):
        ops.append(mov(base + step, source, size))
        source = base + step
    return ops


# DIRECTED CASES
def directed_cases():
    cases = []

    def add(name, ops, last=None):
        if last is None:
            last = len(ops) - 1
        cases.append((name, ops + [0] * (8 - len(ops)), last))

    add("example table of the dependence scan", [
        mov(RAX, RBX, SIZE_32),
        alu(LEA, RDX, RSI, RAX),
        zero(RCX, SIZE_32, flags=True),
        mov(R8, RCX, SIZE_32),
        alu(ADD, R9, R9, R8, flags=True),
        alu(ADC, R10, R10, R11, FLAGS, flags=True),
    ])

    # move chains
    add("four 64-bit moves from an outside source, all eliminated",
        move_chain(RAX, 4) + [alu(ADD, RDI, RDI, RCX + 3)])
    add("five 64-bit moves, the fifth stays a producer",
        move_chain(RAX, 5) + [alu(ADD, R8, R8, RCX + 4), alu(ADD, R9, R9, RCX + 3),
                              mov(R10, RCX + 4)])
    add("five 64-bit moves from a zero idiom",
        [zero(RAX, SIZE_64)] + move_chain(RAX, 5) + [alu(ADD, R9, RCX + 3, RCX + 4)])
    add("four 32-bit moves from a 32-bit producer, a fifth stays",
        [alu(ADD, RAX, RAX, RBX, size=SIZE_32)] + move_chain(RAX, 5, SIZE_32, base=RCX)
        + [alu(ADD, R9, RCX + 3, RCX + 4)])
    add("move chain broken by an overwrite",
        [mov(RBX, RAX), alu(ADD, RBX, RBX, RCX), mov(RDX, RBX), alu(ADD, RSI, RDX, RBX)])

    # 32-bit moves
    add("32-bit move of a 64-bit outside source",
        [mov(RAX, RBX, SIZE_32), alu(ADD, RCX, RCX, RAX)])
    add("32-bit move of a 32-bit producer",
        [alu(ADD, RDX, RDX, RSI, size=SIZE_32), mov(RAX, RDX, SIZE_32), alu(ADD, RCX, RCX, RAX)])
    add("32-bit move of a zero idiom",
        [zero(RDX, SIZE_32), mov(RAX, RDX, SIZE_32), alu(ADD, RCX, RCX, RAX)])
    add("32-bit move of a 64-bit zero idiom",
        [zero(RDX, SIZE_64), mov(RAX, RDX, SIZE_32), alu(ADD, RCX, RCX, RAX)])
    add("32-bit move of a 64-bit producer",
        [alu(ADD, RDX, RDX, RSI, size=SIZE_64), mov(RAX, RDX, SIZE_32), alu(ADD, RCX, RCX, RAX)])
    add("32-bit moves of 16-bit and 8-bit producers",
        [alu(ADD, RDX, RDX, RSI, size=SIZE_16), mov(RAX, RDX, SIZE_32),
         alu(ADD, RBX, RBX, RSI, size=SIZE_8), mov(RCX, RBX, SIZE_32),
         alu(ADD, R8, RAX, RCX)])
    add("32-bit move behind a 64-bit move of a 32-bit producer",
        [alu(ADD, RDX, RDX, RSI, size=SIZE_32), mov(RBX, RDX), mov(RAX, RBX, SIZE_32),
         alu(ADD, RCX, RCX, RAX)])
    add("32-bit move behind a 64-bit move of an outside source",
        [mov(RBX, RDX), mov(RAX, RBX, SIZE_32), alu(ADD, RCX, RCX, RAX)])
    add("32-bit move behind a 64-bit move of a zero idiom",
        [zero(RAX, SIZE_32), mov(RBX, RAX), mov(RCX, RBX, SIZE_32), alu(ADD, RDX, RDX, RCX)])
    add("32-bit move of an unmarked 32-bit move",
        [mov(RAX, RBX, SIZE_32), mov(RCX, RAX, SIZE_32), alu(ADD, RDX, RDX, RCX)])
    add("32-bit move behind a 64-bit move of a 64-bit producer",
        [alu(ADD, RDX, RDX, RSI), mov(RBX, RDX), mov(RAX, RBX, SIZE_32), alu(ADD, RCX, RCX, RAX)])

    # 64-bit moves
    add("64-bit moves of outside sources",
        [mov(RAX, RBX), mov(RCX, RDX), alu(ADD, RSI, RAX, RCX), mov(RDI, RDI),
         alu(ADD, R8, RDI, R8)])
    add("64-bit move of a register to itself and of a later overwritten source",
        [mov(RAX, RAX), mov(RBX, RCX), alu(ADD, RCX, RCX, RDX), alu(ADD, RSI, RBX, RAX)])
    add("move chains from high register numbers",
        [mov(40, 63), mov(33, 40), mov(62, 33), alu(ADD, 35, 62, 33, 40), mov(57, 50),
         mov(58, 57), mov(59, 58), alu(ADD, 60, 59, 58, 57)])
    add("move chains that start late in the line",
        [alu(ADD, RAX, RAX, RBX), alu(ADD, RCX, RCX, RBX), alu(ADD, RDX, RDX, RBX), mov(39, 47),
         mov(38, 39), mov(37, 38), mov(36, 37), alu(ADD, RSI, 36, 37, 38)])
    add("64-bit moves on vector and temporary registers",
        [mov(XMM + 1, XMM + 2), mov(TEMP + 3, XMM + 1), mov(63, TEMP + 3),
         alu(ADD, XMM + 4, 63, TEMP + 3), mov(47, 63)])

    # flags
    add("flags producer and consumer",
        [alu(ADD, RAX, RAX, RBX, flags=True), alu(ADC, RDX, RDX, RCX, FLAGS, flags=True),
         alu(ADC, RSI, RSI, RDI, FLAGS)])
    add("flags read with no producer in the line and a compare",
        [alu(ADC, RDX, RDX, RCX, FLAGS), make_op(CMP, src1=RAX, src2=RBX, flags=True),
         make_op(JCC, src1=FLAGS), alu(ADD, RAX, RAX, RBX)])
    add("flags read through every source field and slot",
        [alu(ADD, RAX, RAX, RBX, flags=True), make_op(JCC, src1=FLAGS),
         make_op(JCC, src2=FLAGS), make_op(ADC, dst=RCX, src1=RCX, src3=FLAGS, flags=True),
         make_op(JCC, src1=FLAGS, src2=FLAGS, src3=FLAGS), make_op(CMP, src1=RDX, flags=True),
         make_op(ADC, dst=RSI, src1=RSI, src2=FLAGS, src3=FLAGS), make_op(JCC, src3=FLAGS)])
    add("flags written without a destination at every slot",
        [make_op(CMP, src1=RAX, flags=True), make_op(ADC, dst=RBX, src1=RBX, src3=FLAGS),
         make_op(CMP, src1=RBX, flags=True), make_op(JCC, src2=FLAGS),
         make_op(CMP, src1=RCX, flags=True), make_op(JCC, src1=FLAGS),
         make_op(CMP, src1=RDX, flags=True), make_op(JCC, src3=FLAGS)])
    add("zero idiom followed by a flags reader",
        [zero(RAX, SIZE_32, flags=True), alu(ADC, RDX, RDX, RAX, FLAGS, flags=True)])
    add("zero idiom without a flags write before a flags reader",
        [alu(ADD, RBX, RBX, RCX, flags=True), zero(RAX, SIZE_64, flags=False),
         alu(ADC, RDX, RAX, FLAGS)])
    add("flags written through the destination field",
        [alu(ADD, FLAGS, RAX, RBX), make_op(JCC, src1=FLAGS), alu(SUB, RCX, RCX, FLAGS, flags=True),
         make_op(JCC, src1=FLAGS, src2=FLAGS)])
    add("zero idiom with the flags register as destination",
        [zero(FLAGS, SIZE_64, flags=False), make_op(JCC, src1=FLAGS)])

    # integer zero idioms
    add("partial-width XOR zero idioms are not marked",
        [zero(RAX, SIZE_8), alu(ADD, RCX, RCX, RAX), zero(RBX, SIZE_16), alu(ADD, RDX, RDX, RBX)])
    add("partial-width SUB zero idioms are not marked",
        [zero(RAX, SIZE_8, code=SUB), alu(ADD, RCX, RCX, RAX),
         zero(RBX, SIZE_16, code=SUB), alu(ADD, RDX, RDX, RBX)])
    add("32-bit and 64-bit XOR and SUB zero idioms",
        [zero(RAX, SIZE_32), zero(RBX, SIZE_64), zero(RCX, SIZE_32, code=SUB),
         zero(RDX, SIZE_64, code=SUB, flags=False), alu(ADD, RSI, RAX, RBX, RCX),
         alu(ADD, RDI, RDX, FLAGS)])
    add("zero idiom with a destination other than its sources",
        [make_op(XOR, dst=RAX, src1=RBX, src2=RBX, size=SIZE_64), alu(ADD, RCX, RAX, RBX)])

    # vector zero idioms
    add("legacy vector zero idioms are not marked",
        [vzero(code, XMM + code - 0x30, SIZE_64, vex=False) for code in VECTOR_ZERO_OPCODES]
        + [alu(ADD, XMM + 9, XMM + 0, XMM + 6)])
    for operand_size in range(4):
        add(f"VEX vector zero idioms at size code {operand_size}",
            [vzero(code, XMM + code - 0x30, operand_size) for code in VECTOR_ZERO_OPCODES]
            + [alu(ADD, XMM + 9, XMM + operand_size, XMM + 6, XMM + 20)])

    # same-register checks
    add("sources that differ or are missing",
        [make_op(XOR, dst=RAX, src1=RAX, src2=RBX, size=SIZE_64),
         make_op(XOR, dst=RCX, src1=RCX, size=SIZE_64),
         make_op(XOR, src1=RDX, src2=RDX, size=SIZE_64, flags=True),
         make_op(0x030, dst=XMM, src1=XMM, src2=XMM + 1, vex=True),
         make_op(0x030, dst=XMM + 2, src2=XMM + 2, vex=True),
         make_op(SUB, dst=RSI, src1=RSI, src2=RSI, src3=RDI, size=SIZE_32),
         alu(ADD, RDI, RAX, RCX, FLAGS),
         alu(ADD, RBX, XMM, XMM + 2, RSI)])
    add("neighbouring opcodes are not idioms",
        [make_op(0x022, dst=RAX, src1=RAX, src2=RAX, size=SIZE_64),
         make_op(0x01F, dst=RBX, src1=RBX, src2=RBX, size=SIZE_64),
         make_op(0x037, dst=XMM, src1=XMM, src2=XMM, vex=True),
         make_op(0x02F, dst=XMM + 1, src1=XMM + 1, src2=XMM + 1, vex=True),
         make_op(0x011, dst=RCX, src1=RDX, size=SIZE_64),
         make_op(0x210, dst=RSI, src1=RDX, size=SIZE_64),
         alu(ADD, RDI, RAX, RBX, XMM), alu(ADD, R8, XMM + 1, RCX, RSI)])

    # moves that are not recognized
    add("moves with register 48 or the flags bit",
        [mov(FLAGS, RAX), make_op(JCC, src1=FLAGS), mov(RBX, FLAGS), mov(RCX, RDX, flags=True),
         alu(ADD, RSI, RBX, RCX, FLAGS)])
    add("moves with extra sources, narrow sizes or missing fields",
        [make_op(MOV, dst=RAX, src1=RBX, src2=RCX), make_op(MOV, dst=RDX, src1=RBX, src3=RCX),
         mov(RSI, RBX, SIZE_16), mov(RDI, RBX, SIZE_8), make_op(MOV, src1=RBX),
         make_op(MOV, dst=R8), alu(ADD, R9, RAX, RDX, RSI), alu(ADD, R10, RDI, R8)])

    # producers
    add("nearest writer and a reader of its own destination",
        [alu(ADD, RAX, RAX, RBX), alu(SUB, RAX, RAX, RCX), alu(ADD, RDX, RAX, RAX, RAX),
         alu(LOAD, RAX, RAX), alu(ADD, RSI, RAX, RDX)])
    add("zero idiom and eliminated move as sources of one op",
        [zero(RAX, SIZE_64), mov(RBX, RCX), alu(ADD, RDX, RAX, RBX, FLAGS),
         make_op(XOR, dst=RSI, src1=RBX, src2=RBX, size=SIZE_64), alu(ADD, RDI, RSI, RDX)])

    # Chains rooted at every slot, from a high and a low outside register, a 32-bit producer
    # and a zero idiom, with a reader of every move that is looked through.
    for root in range(7):
        for length in (2, 3, 4):
            for origin in ("register 63", "register 5", "a 32-bit producer", "a zero idiom"):
                head = [alu(ADD, RSI, RSI, RDI) for _ in range(root)]
                if origin.startswith("register"):
                    source = int(origin.split()[1])
                    size = SIZE_64
                else:
                    head.append(alu(ADD, 8, 8, RDX, size=SIZE_32) if "producer" in origin
                                else zero(8, SIZE_32))
                    source = 8
                    size = SIZE_32
                chain = []
                for step in range(length):
                    chain.append(mov(9 + step, source if step == 0 else 8 + step, size))
                reader = alu(ADD, RDI, *[9 + step for step in range(length - 1, 0, -1)][:3])
                ops = head + chain + [reader]
                if len(ops) <= 8:
                    add(f"chain of {length} moves rooted at slot {root} from {origin}", ops)

    # Chains of two to eight moves at every start slot, behind an outside register and
    # behind 64-bit, 32-bit and 16-bit producers and a zero idiom, with a choice of width
    # patterns. Each move's source tag shows the look-through.
    rng = random.Random(11)
    roots = {
        "an outside register": None,
        "a 64-bit producer": alu(ADD, 8, 8, RDX, size=SIZE_64),
        "a 32-bit producer": alu(ADD, 8, 8, RDX, size=SIZE_32),
        "a 16-bit producer": alu(ADD, 8, 8, RDX, size=SIZE_16),
        "a zero idiom": zero(8, SIZE_32),
    }
    for length in range(2, 9):
        patterns = list(range(1 << length))
        if len(patterns) > 8:
            patterns = [0, (1 << length) - 1] + rng.sample(patterns[1:-1], 6)
        for start in range(0, 9 - length):
            for origin, root in roots.items():
                if root is not None and start == 0:
                    continue
                for pattern in patterns:
                    head = [make_op(CMP, src1=RSI) for _ in range(start)]
                    if root is not None:
                        head[-1] = root
                    chain = [mov(9 + step, 8 + step, SIZE_64 if (pattern >> step) & 1 else SIZE_32)
                             for step in range(length)]
                    add(f"{length} moves from slot {start} behind {origin}, widths {pattern:0{length}b}",
                        head + chain)

    # Two moves of a chain with a gap between them, and a reader of the second, for every
    # pair of slots, so that every ancestor slot is looked through from every later move.
    for root in range(6):
        for second in range(root + 1, 7):
            for register in (63, 5):
                ops = [make_op(CMP, src1=RSI) for _ in range(8)]
                ops[root] = mov(9, register)
                ops[second] = mov(10, 9)
                ops[7] = alu(ADD, RDI, 10, 9)
                add(f"moves at slots {root} and {second} from register {register}", ops)
            for register in (63, 5):
                for middle in range(root + 1, second):
                    ops = [make_op(CMP, src1=RSI) for _ in range(8)]
                    ops[root] = mov(9, register)
                    ops[middle] = mov(10, 9)
                    ops[second] = mov(11, 10)
                    ops[7] = alu(ADD, RDI, 11, 10, 9)
                    add(f"moves at slots {root}, {middle} and {second} from register {register}", ops)
            for third in range(second + 1, 7):
                for register in (63, 5):
                    ops = [make_op(CMP, src1=RSI) for _ in range(8)]
                    ops[root] = mov(9, register)
                    ops[(root + second) // 2 if (root + second) // 2 > root else second] = mov(10, 9)
                    ops[second] = mov(11, 10) if (root + second) // 2 > root else ops[second]
                    ops[third] = mov(12, 11 if (root + second) // 2 > root else 10)
                    ops[7] = alu(ADD, RDI, 12, 11, 10)
                    add(f"moves up to slot {third} from slot {root} and register {register}", ops)

    # opcodes one bit away from an idiom, at every slot
    near = []
    for code in [MOV, XOR, SUB] + list(VECTOR_ZERO_OPCODES):
        for bit in range(10):
            neighbour = code ^ (1 << bit)
            if code == MOV:
                near.append(make_op(neighbour, dst=RAX, src1=RBX, size=SIZE_64))
            else:
                near.append(make_op(neighbour, dst=RCX, src1=RDX, src2=RDX, size=SIZE_64, vex=True))
    for shift in range(8):
        rotated = near[shift:] + near[:shift]
        for start in range(0, len(rotated), 8):
            chunk = rotated[start:start + 8]
            if len(chunk) == 8:
                add(f"opcodes next to the idioms, rotation {shift} part {start // 8}", chunk)

    # slots above the last op
    rng = random.Random(7)
    garbage = [rng.getrandbits(64) for _ in range(5)] + [zero(RAX, SIZE_64), mov(RBX, RAX)]
    add("slots above the last op are cleared",
        [alu(ADD, RAX, RAX, RBX), mov(RCX, RAX), alu(ADD, RDX, RCX, RAX)] + garbage[:5], last=2)
    add("a single op with garbage above it",
        [zero(RAX, SIZE_32)] + garbage, last=0)
    add("full line with every slot used",
        [zero(RAX, SIZE_32), mov(RBX, RAX, SIZE_32), mov(RCX, RBX), alu(ADD, RDX, RCX, RBX, FLAGS),
         mov(RSI, RDX, SIZE_32), alu(ADC, RDI, RSI, RCX, FLAGS, flags=True),
         mov(R8, RDI), alu(ADD, R9, R8, RSI, FLAGS)])
    add("carried bits pass unchanged",
        [make_op(ADD, dst=RAX, src1=RBX, low=0x3FFFFF, vex=True),
         make_op(0x3FF, low=0x2AAAAA, size=SIZE_16, flags=True),
         make_op(0x155, dst=TEMP, src1=63, src2=TEMP, src3=0, low=0x155555)])
    return cases


# RANDOM CASES
REGISTER_ALPHABET = [RAX, RBX, RCX, RDX, FLAGS, XMM, XMM + 1, TEMP]
OPCODE_ALPHABET = [MOV, MOV, MOV, XOR, SUB, 0x030, 0x033, 0x036, ADD, ADC, 0x037, 0x022]


def random_op(rng):
    def register():
        return rng.choice(REGISTER_ALPHABET)

    def maybe():
        return register() if rng.random() < 0.6 else None

    code = rng.choice(OPCODE_ALPHABET)
    first = register()
    second = first if rng.random() < 0.5 else maybe()
    return make_op(code, dst=maybe(), src1=first if rng.random() < 0.85 else None,
                   src2=second if code != MOV or rng.random() < 0.2 else None,
                   src3=maybe() if rng.random() < 0.2 else None,
                   size=rng.randrange(4), flags=rng.random() < 0.3,
                   vex=rng.random() < 0.6, low=rng.getrandbits(22))


def random_cases(count, seed):
    rng = random.Random(seed)
    cases = []
    for number in range(count):
        last = rng.randrange(8)
        ops = [random_op(rng) for _ in range(8)]
        for slot in range(last + 1, 8):
            ops[slot] = rng.getrandbits(64)
        cases.append((f"random line {number}", ops, last))
    return cases


# OUTPUT
def write_cases(cases, directory):
    directory.mkdir(parents=True, exist_ok=True)
    header = "// Generated by model/gen_cases.py from the reference model. Do not edit.\n"
    lines = [header, "// {valid 4'h1, 1'b0, last[2:0], ops[511:0]} per case\n"]
    expected = [header, "// tagged ops[719:0] per case, in the order of scan_lines.hex\n"]
    for number, (name, ops, last) in enumerate(cases):
        tagged, _ = scan_line(clear_above_last(ops, last), last)
        word = (1 << 516) | (last << 512) | pack_ops(ops, 64)
        lines.append(f"// {number}: {name}\n{word:0130x}\n")
        expected.append(f"// {number}: {name}\n{pack_ops(tagged, 90):0180x}\n")
    (directory / "scan_lines.hex").write_text("".join(lines))
    (directory / "scan_expected.hex").write_text("".join(expected))


def main():
    parser = argparse.ArgumentParser(description="Write the directed scan cases.")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--random", type=int, default=48, help="random lines to add")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    cases = directed_cases() + random_cases(arguments.random, arguments.seed)
    write_cases(cases, arguments.out)
    print(f"{len(cases)} cases written to {arguments.out}")


if __name__ == "__main__":
    main()
