import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
from gen_cases import ADC, ADD, LEA, RAX, RBX, RCX, RDX, RSI, R8, R9, R10, R11, mov, alu, zero  # noqa: E402
from uoc_model import (  # noqa: E402
    ARCH, FLAGS, NONE, PRODUCER, SIZE_8, SIZE_16, SIZE_32, SIZE_64, SUB, ZERO,
    UocModel, make_line, make_op, plru_touch, plru_victim, recognize, scan_line,
)


def kinds(resolved):
    return [(tag.kind, tag.index) for tag in resolved]


def marks(tagged):
    return (tagged >> 88) & 1, (tagged >> 89) & 1


def address(row, tag, offset=0):
    return (tag << 11) | (row << 5) | offset


class ExampleTable(unittest.TestCase):
    def setUp(self):
        self.ops = [
            mov(RAX, RBX, SIZE_32),
            alu(LEA, RDX, RSI, RAX),
            zero(RCX, SIZE_32, flags=True),
            mov(R8, RCX, SIZE_32),
            alu(ADD, R9, R9, R8, flags=True),
            alu(ADC, R10, R10, R11, FLAGS, flags=True),
            0, 0,
        ]
        self.tagged, self.resolved = scan_line(self.ops, 5)

    def test_slot0_move_of_outside_register_stays(self):
        self.assertEqual(self.resolved[0][0].kind, ARCH)
        self.assertEqual(self.resolved[0][0].index, 3)
        self.assertEqual(marks(self.tagged[0]), (0, 0))

    def test_slot1_reads_the_move_as_producer(self):
        self.assertEqual(kinds(self.resolved[1]), [(ARCH, 6), (PRODUCER, 0), (NONE, 0)])

    def test_slot2_zero_idiom(self):
        self.assertEqual(marks(self.tagged[2]), (1, 0))

    def test_slot3_move_of_zero_is_eliminated(self):
        self.assertEqual(kinds(self.resolved[3])[0], (ZERO, 0))
        self.assertEqual(marks(self.tagged[3]), (0, 1))

    def test_slot4_sources(self):
        self.assertEqual(kinds(self.resolved[4])[:2], [(ARCH, 9), (ZERO, 0)])

    def test_slot5_flags_from_slot4(self):
        self.assertEqual(kinds(self.resolved[5]), [(ARCH, 10), (ARCH, 11), (PRODUCER, 4)])

    def test_tag_encoding(self):
        self.assertEqual((self.tagged[5] >> 64) & 0xFF, 0x40 | 10)
        self.assertEqual((self.tagged[5] >> 80) & 0xFF, 0x80 | 4)
        self.assertEqual((self.tagged[4] >> 72) & 0xFF, 0xC0)
        self.assertEqual(self.tagged[6], 0)
        self.assertEqual(self.tagged[0] & ((1 << 64) - 1), self.ops[0])


class Scan(unittest.TestCase):
    def test_fifth_move_of_a_chain_stays(self):
        ops = gen_cases.move_chain(RAX, 5) + [alu(ADD, R8, R8, RCX + 4), alu(ADD, R9, R9, RCX + 3)]
        tagged, resolved = scan_line(ops + [0], 6)
        self.assertEqual([marks(value)[1] for value in tagged[:5]], [1, 1, 1, 1, 0])
        self.assertEqual(kinds(resolved[5])[1], (PRODUCER, 4))
        self.assertEqual(kinds(resolved[6])[1], (ARCH, RAX))
        self.assertEqual(resolved[6][1].depth, 4)

    def test_32_bit_move_rules(self):
        for producer_size, eliminated in ((SIZE_32, 1), (SIZE_64, 0), (SIZE_16, 0), (SIZE_8, 0)):
            ops = [alu(ADD, RDX, RDX, RSI, size=producer_size), mov(RAX, RDX, SIZE_32)]
            tagged, _ = scan_line(ops + [0] * 6, 1)
            self.assertEqual(marks(tagged[1])[1], eliminated, producer_size)

    def test_32_bit_move_through_64_bit_move(self):
        ops = [alu(ADD, RDX, RDX, RSI, size=SIZE_32), mov(RBX, RDX), mov(RAX, RBX, SIZE_32),
               alu(ADD, RCX, RCX, RAX)]
        tagged, resolved = scan_line(ops + [0] * 4, 3)
        self.assertEqual([marks(value)[1] for value in tagged[:3]], [0, 1, 1])
        self.assertEqual(kinds(resolved[3])[1], (PRODUCER, 0))

    def test_zero_idiom_is_a_producer_for_flags(self):
        ops = [zero(RAX, SIZE_32, flags=True), alu(ADC, RDX, RDX, RAX, FLAGS)]
        _, resolved = scan_line(ops + [0] * 6, 1)
        self.assertEqual(kinds(resolved[1]), [(ARCH, RDX), (ZERO, 0), (PRODUCER, 0)])

    def test_recognizer_widths_and_forms(self):
        for operand_size in range(4):
            wide = operand_size >= SIZE_32
            self.assertEqual(recognize(zero(RAX, operand_size))[0], wide)
            self.assertEqual(recognize(zero(RAX, operand_size, code=SUB))[0], wide)
            self.assertEqual(recognize(mov(RAX, RBX, operand_size))[1], wide)
            for code in range(0x030, 0x037):
                self.assertTrue(recognize(make_op(code, dst=16, src1=17, src2=17,
                                                  size=operand_size, vex=True))[0])
                self.assertFalse(recognize(make_op(code, dst=16, src1=17, src2=17,
                                                   size=operand_size))[0])
        self.assertEqual(recognize(make_op(0x020, src1=RAX, src2=RAX, size=SIZE_64)), (False, False))
        self.assertEqual(recognize(mov(FLAGS, RAX)), (False, False))
        self.assertEqual(recognize(mov(RAX, FLAGS)), (False, False))
        self.assertEqual(recognize(mov(RAX, RBX, flags=True)), (False, False))

    def test_slots_above_last_are_zero(self):
        ops = [alu(ADD, RAX, RAX, RBX)] + [(1 << 64) - 1] * 7
        tagged, _ = scan_line(ops, 0)
        self.assertEqual(tagged[1:], [0] * 7)

    def test_generated_cases_scan(self):
        for name, ops, last in gen_cases.directed_cases() + gen_cases.random_cases(16, 3):
            tagged, _ = scan_line(ops, last)
            self.assertEqual(len(tagged), 8, name)
            for slot in range(last + 1, 8):
                self.assertEqual(tagged[slot], 0, name)


class PseudoLru(unittest.TestCase):
    def test_first_victims_after_reset(self):
        tree = 0
        order = []
        for _ in range(8):
            way = plru_victim(tree)
            order.append(way)
            tree = plru_touch(tree, way)
        self.assertEqual(order, [0, 4, 2, 6, 1, 5, 3, 7])

    def test_touch_moves_victim_away(self):
        for tree in range(128):
            for way in range(8):
                self.assertNotEqual(plru_victim(plru_touch(tree, way)), way)


def line(addr, last=7, seed=0):
    return make_line(addr, last, [alu(ADD, RAX, RBX, size=SIZE_64, low=seed + slot) for slot in range(8)], seed)


class Cache(unittest.TestCase):
    def fill(self, model, addr, seed=0):
        model.edge(fill=line(addr, seed=seed))

    def lookup(self, model, addr):
        model.edge(lookup=addr)
        result = model.edge(respond=True)
        return result.response[0]

    def test_same_tag_overwrite_and_lowest_invalid(self):
        model = UocModel()
        self.fill(model, address(3, 1))
        self.fill(model, address(3, 2))
        self.fill(model, address(3, 1), seed=9)
        self.assertEqual(model.cache.find(address(3, 1)), 0)
        self.assertEqual(model.cache.find(address(3, 2)), 1)
        self.assertEqual(model.counters["fill"], 3)
        self.assertEqual(model.counters["evict"], 0)
        self.assertEqual(model.cache.lines[3][0].imm, 9)

    def test_offset_is_part_of_the_tag(self):
        model = UocModel()
        self.fill(model, address(5, 7, 0))
        self.assertFalse(self.lookup(model, address(5, 7, 1)))
        self.assertTrue(self.lookup(model, address(5, 7, 0)))

    def test_victim_follows_hits(self):
        model = UocModel()
        for tag in range(8):
            self.fill(model, address(0, tag + 1))
        self.assertTrue(self.lookup(model, address(0, 1)))
        way = plru_victim(model.cache.trees[0])
        self.fill(model, address(0, 100))
        self.assertEqual(model.cache.find(address(0, 100)), way)
        self.assertEqual(model.counters["evict"], 1)

    def test_lookup_disable_and_invalidate(self):
        model = UocModel()
        self.fill(model, address(1, 1))
        model.write(0x004, 0xFFFFFFFF)
        self.assertEqual(model.read(0x004), (1, False))
        self.assertFalse(self.lookup(model, address(1, 1)))
        model.write(0x004, 0)
        self.assertTrue(self.lookup(model, address(1, 1)))
        model.write(0x008, 2)
        self.assertTrue(self.lookup(model, address(1, 1)))
        model.write(0x008, 1)
        self.assertFalse(self.lookup(model, address(1, 1)))
        self.assertEqual(model.read(0x008), (0, False))
        self.assertEqual(model.read(0x00C), (0, True))
        self.assertTrue(model.write(0x104, 1))
        self.assertEqual(model.read(0x001), (0x554F4301, False))


class Ordering(unittest.TestCase):
    def setUp(self):
        self.model = UocModel()
        for tag in range(1, 5):
            self.model.edge(fill=line(address(2, tag), seed=tag))

    def test_miss_drops_younger_lookups_and_keeps_older_lines(self):
        model = self.model
        model.edge(lookup=address(2, 1))
        model.edge(lookup=address(2, 9))
        model.edge(lookup=address(2, 2))
        model.edge(respond=True)
        result = model.edge(respond=True, lookup=address(2, 3))
        self.assertEqual(result.response, (False, address(2, 9)))
        self.assertEqual(result.dropped, 2)
        self.assertEqual(len(model.pending), 0)
        self.assertEqual([entry.address for entry in model.lines], [address(2, 1)])
        model.edge(lookup=address(2, 4))
        self.assertEqual(model.edge(respond=True).response, (True, address(2, 4)))

    def test_flush_keeps_the_lookup_of_its_edge(self):
        model = self.model
        model.edge(lookup=address(2, 1))
        model.edge(lookup=address(2, 2))
        model.edge(respond=True)
        model.edge(respond=True, flush=True, transfer=True, lookup=address(2, 3))
        self.assertEqual(len(model.lines), 0)
        self.assertEqual(list(model.pending), [address(2, 3)])
        self.assertEqual(model.counters["rsp"], 2)
        self.assertEqual(model.counters["line"], 1)
        self.assertEqual(model.counters["flush"], 1)

    def test_flush_with_miss_discards_the_lookup_of_its_edge(self):
        model = self.model
        model.edge(lookup=address(2, 9))
        result = model.edge(respond=True, flush=True, lookup=address(2, 3))
        self.assertEqual(result.dropped, 1)
        self.assertEqual(len(model.pending), 0)

    def test_discarded_hits_leave_the_tree(self):
        model = self.model
        tree = model.cache.trees[2]
        model.edge(lookup=address(2, 1))
        model.edge(flush=True)
        self.assertEqual(model.cache.trees[2], tree)

    def test_counters_wrap(self):
        model = self.model
        model.write(0x028, 0xFFFFFFFE)
        model.edge(lookup=address(2, 1))
        model.edge(respond=True)
        model.edge(transfer=True)
        self.assertEqual(model.read(0x028), (6, False))


if __name__ == "__main__":
    unittest.main()
