#!/usr/bin/env python3
import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import udp_model as m


def movi(warp, pair, imm, mask=3):
    return m.Issue(warp=warp, opcode=m.MOVI, dst=pair, mask=mask, imm=imm)


def oprd(warp, a, b, tag=0):
    return m.Issue(warp=warp, opcode=m.OPRD, src_a=a, src_b=b, tag=tag)


def config(imm):
    return m.Issue(opcode=m.CONFIG, imm=imm)


def single_row(base, dim0, box0, size_code, c0):
    entry = m.Descriptor(base=base, dims=[dim0, 1, 1, 1, 1], box=[box0, 1, 1, 1, 1], size_code=size_code)
    group = m.CopyGroup(smem=0, barrier=0, coords=[c0, 0, 0, 0, 0], op=0)
    return m.box_requests(entry, group, warp=0)


class AluTest(unittest.TestCase):
    def test_results(self):
        top = 1 << 63
        self.assertEqual(m.alu(m.SUB, 0, 1, 0), m.MASK64)
        self.assertEqual(m.alu(m.ADDI, 5, 0, 0xFFFFFFFE), 3)
        self.assertEqual(m.alu(m.SRA, top, 67, 0), 0xF << 60)
        self.assertEqual(m.alu(m.SHR, top, 3, 0), 1 << 60)
        self.assertEqual(m.alu(m.SHL, 1, 64 + 63, 0), top)
        self.assertEqual(m.alu(m.SLT, top, 0, 0), 1)
        self.assertEqual(m.alu(m.SLTU, top, 0, 0), 0)
        self.assertEqual(m.alu(m.MOVI, 0, 0, 0x1234), 0x0000123400001234)
        self.assertEqual(m.alu(m.MUL, 0xFFFFFFFF_FFFFFFFF, 2, 0), 0x1FFFFFFFE)
        self.assertEqual(m.alu(m.MULS, 0xFFFFFFFF, 2, 0), m.MASK64 - 1)

    def test_issue_round_trip(self):
        op = m.Issue(valid=1, warp=9, opcode=17, dst=30, mask=2, src_a=21, src_b=3, imm=0xDEADBEEF, tag=0xA5)
        word = op.pack()
        self.assertLess(word, 1 << 67)
        self.assertEqual(m.Issue.unpack(word), op)


class PipeTest(unittest.TestCase):
    def test_multiply_distances(self):
        product = 0xFFFFFFF0 * 0x12345
        for distance in range(1, 6):
            pipe = m.UniformPipe()
            pipe.issue(0, movi(3, 0, 0xFFFFFFF0))
            pipe.issue(1, movi(3, 1, 0x12345))
            pipe.issue(2, movi(3, 2, 0x77))
            pipe.issue(3, m.Issue(warp=3, opcode=m.MUL, dst=2, mask=3, src_a=0, src_b=1))
            operand = pipe.issue(3 + distance, oprd(3, 2, 0))
            expected = product if distance >= 4 else 0x0000007700000077
            self.assertEqual(operand.data & m.MASK64, expected, f"distance {distance}")
            self.assertEqual(operand.cycle, 3 + distance + 4)

    def test_half_writes(self):
        square = 0xAAAA0001 * 0xAAAA0001
        for distance in range(1, 6):
            for reader in ("alu", "multiply"):
                pipe = m.UniformPipe()
                pipe.issue(0, movi(1, 4, 0xAAAA0000))
                pipe.issue(1, movi(1, 5, 0x5555))
                pipe.issue(2, m.Issue(warp=1, opcode=m.ADDI, dst=4, mask=1, src_a=4, imm=1))
                if reader == "alu":
                    operand = pipe.issue(2 + distance, oprd(1, 4, 5))
                    self.assertEqual(operand.data & m.MASK64, 0xAAAA0000_AAAA0001, f"distance {distance}")
                    continue
                pipe.issue(3, m.Issue(warp=1, opcode=m.MUL, dst=5, mask=2, src_a=4, src_b=4))
                operand = pipe.issue(3 + distance, oprd(1, 4, 5))
                high = square & ~m.MASK32 if distance >= 4 else 0x5555 << 32
                self.assertEqual(operand.data >> 64, high | 0x5555, f"distance {distance}")

    def test_unwritten_half(self):
        pipe = m.UniformPipe()
        pipe.issue(0, movi(0, 7, 1, mask=1))
        with self.assertRaises(m.UnknownRead):
            pipe.issue(1, oprd(0, 7, 7))

    def test_newest_finished_writer(self):
        pipe = m.UniformPipe()
        pipe.issue(0, movi(2, 0, 3))
        pipe.issue(1, movi(2, 1, 10))
        pipe.issue(2, m.Issue(warp=2, opcode=m.MULS, dst=1, mask=3, src_a=0, src_b=0))
        pipe.issue(3, movi(2, 1, 20))
        self.assertEqual(pipe.issue(4, oprd(2, 1, 1)).data & m.MASK64, 0x0000001400000014)
        self.assertEqual(pipe.issue(7, oprd(2, 1, 1)).data & m.MASK64, 0x0000001400000014)

    def test_nop_writes_nothing(self):
        pipe = m.UniformPipe()
        pipe.issue(0, movi(0, 0, 9))
        pipe.issue(1, m.Issue(warp=0, opcode=25, dst=0, mask=3, imm=1))
        pipe.issue(2, m.Issue(valid=0, warp=0, opcode=m.MOVI, dst=0, mask=3, imm=1))
        pipe.issue(3, m.Issue(warp=0, opcode=m.OPRD, dst=0, mask=3, imm=1))
        self.assertEqual(pipe.issue(4, oprd(0, 0, 0)).data & m.MASK64, 0x0000000900000009)


class RequestTest(unittest.TestCase):
    def test_halo(self):
        request, = single_row(0x1000, 1000, 64, 1, -1)
        self.assertEqual((request.first, request.last, request.empty), (2, 127, 0))
        self.assertEqual(request.gaddr, 0x1000 - 2)

    def test_right_edge(self):
        request, = single_row(0x1000, 100, 32, 2, 80)
        self.assertEqual((request.first, request.last, request.empty), (0, 79, 0))
        self.assertEqual(request.gaddr, 0x1000 + 320)

    def test_dimension_zero_outside(self):
        for c0 in (100, -32, 0x7FFFFFFF):
            request, = single_row(0x1000, 100, 32, 2, c0)
            self.assertEqual((request.first, request.last, request.empty), (0, 0, 1))

    def test_window_past_128_bytes(self):
        with self.assertRaises(ValueError):
            single_row(0, 1000, 128, 3, -20)

    def test_swizzle(self):
        self.assertEqual(m.swizzle(0x380), 0x3F0)
        entry = m.Descriptor(dims=[128, 8, 1, 1, 1], box=[128, 8, 1, 1, 1])
        group = m.CopyGroup.from_words([0xFFFFFE18, 0x12345, 0, 0, 0, 0, 0, 0xFE])
        requests = m.box_requests(entry, group, warp=5)
        self.assertEqual([request.smem for request in requests[:6]], [0x3FE5, 0x3FEC, 0x3FF7, 0x3FFE, 0x0001, 0x0008])
        self.assertEqual(requests[0].barrier, 0x2468)

    def test_swizzle_off(self):
        entry = m.Descriptor(dims=[128, 8, 1, 1, 1], box=[128, 8, 1, 1, 1], swizzle_off=1)
        value = entry.pack()
        self.assertEqual(value >> 441, 1)
        self.assertEqual(m.Descriptor.unpack(value), entry)
        group = m.CopyGroup.from_words([0xFFFFFE18, 0x12345, 0, 0, 0, 0, 0, 0xFE])
        requests = m.box_requests(entry, group, warp=5)
        self.assertEqual([request.smem for request in requests[:6]], [0x3FE1, 0x3FE9, 0x3FF1, 0x3FF9, 0x0001, 0x0009])

    def test_row_order_and_bounds(self):
        entry = m.Descriptor(base=0x10, dims=[8, 2, 3, 1, 1], strides=[0, 1, 100, 0, 0], box=[8, 3, 2, 1, 1])
        group = m.CopyGroup(smem=0, barrier=0, coords=[0, 0, 2, 0, 0], op=1)
        requests = m.box_requests(entry, group, warp=0)
        self.assertEqual([request.empty for request in requests], [0, 0, 1, 1, 1, 1])
        self.assertEqual(requests[1].gaddr, 0x10 + 16 + 3200)
        self.assertEqual([request.first_row for request in requests], [1, 0, 0, 0, 0, 0])
        self.assertEqual([request.last_row for request in requests], [0, 0, 0, 0, 0, 1])

    def test_stepped_addresses(self):
        # a walker's running sums must land on the same addresses as the direct formula
        rng = random.Random(7)
        for _ in range(200):
            box = [rng.randint(1, 16)] + [rng.randint(1, 3) for _ in range(4)]
            entry = m.Descriptor(base=rng.getrandbits(64), dims=[rng.getrandbits(32) for _ in range(5)],
                                 strides=[0] + [rng.getrandbits(36) for _ in range(4)], box=box, size_code=3)
            coords = [rng.randint(-(1 << 31), (1 << 31) - 1) for _ in range(5)]
            group = m.CopyGroup(smem=0, barrier=0, coords=coords, op=0)
            requests = m.box_requests(entry, group, warp=0)

            address = (entry.base & ~0xF) + coords[0] * 8
            address += sum(coords[d] * 16 * entry.strides[d] for d in range(1, 5))
            running = [address] * 5
            index = [0] * 5
            for request in requests:
                self.assertEqual(request.gaddr, running[1] & ((1 << 57) - 1))
                d = 1
                while d < 5 and index[d] + 1 == box[d]:
                    d += 1
                if d == 5:
                    break
                index[d] += 1
                running[d] += 16 * entry.strides[d]
                for lower in range(1, d):
                    index[lower] = 0
                    running[lower] = running[d]
            self.assertEqual(request.last_row, 1)

    def test_descriptor_round_trip(self):
        entry = m.Descriptor(base=(1 << 56) - 16, dims=[1, 2, 3, 4, 0xFFFFFFFF],
                             strides=[0, (1 << 36) - 1, 5, 6, 7], box=[128, 256, 1, 2, 3], size_code=3)
        value = entry.pack()
        self.assertLess(value, 1 << 441)
        self.assertEqual(m.Descriptor.unpack(value), entry)


class BlockTest(unittest.TestCase):
    def powered_model(self):
        model = m.FloresModel()
        model.issue(0, config(0x10))
        model.issue(1, config(0x02))
        model.issue(2, config(0x08))
        model.issue(3, movi(0, 0, 0x40))
        model.issue(4, movi(0, 1, 0))
        model.issue(5, movi(0, 2, 0))
        model.issue(6, movi(0, 3, 0))
        return model

    def descriptor_halves(self, dim0):
        value = m.Descriptor(base=0x1000, dims=[dim0, 1, 1, 1, 1], box=[16, 1, 1, 1, 1]).pack()
        return value & ((1 << 256) - 1), value >> 256

    def copy(self, model, cycle):
        return model.issue(cycle, m.Issue(warp=0, opcode=m.COPY, src_a=0, imm=9))

    def test_refill_race(self):
        model = self.powered_model()
        old_low, old_high = self.descriptor_halves(4)
        new_low, new_high = self.descriptor_halves(12)
        self.assertTrue(model.fill(6, 9, 0, old_low))
        self.assertTrue(model.fill(7, 9, 1, old_high))
        self.assertTrue(model.fill(20, 9, 1, new_high))
        at_first_beat = self.copy(model, 20)
        between = self.copy(model, 21)
        self.assertTrue(model.fill(22, 9, 0, new_low))
        at_second_beat = self.copy(model, 22)
        after = self.copy(model, 23)
        self.assertTrue(at_first_beat.rejected)
        self.assertTrue(between.rejected)
        self.assertEqual(at_second_beat.requests[0].last, 11)
        self.assertEqual(after.requests[0].last, 11)
        self.assertEqual(model.status() & 8, 8)
        model.issue(24, config(0x40))
        self.assertEqual(model.status() & 8, 0)

    def test_one_half_twice(self):
        model = self.powered_model()
        low, high = self.descriptor_halves(4)
        model.fill(10, 9, 1, high)
        model.fill(11, 9, 1, high)
        self.assertTrue(self.copy(model, 12).rejected)
        model.fill(12, 9, 0, low)
        self.assertFalse(self.copy(model, 13).rejected)

    def test_fill_gated_and_tc_reset(self):
        model = m.FloresModel()
        low, high = self.descriptor_halves(4)
        self.assertFalse(model.fill(0, 9, 0, low))
        model.issue(0, config(0x10))
        model.issue(1, config(0x0A))
        self.assertFalse(model.fill(2, 9, 0, low))
        self.assertTrue(model.fill(3, 9, 0, low))
        self.assertTrue(model.fill(4, 9, 1, high))
        model.issue(5, movi(0, 0, 0))
        model.issue(6, movi(0, 1, 0))
        model.issue(7, movi(0, 2, 0))
        model.issue(8, movi(0, 3, 0))
        self.assertFalse(self.copy(model, 9).rejected)
        model.issue(10, config(0x04))
        self.assertFalse(model.fill(12, 9, 0, low))
        self.assertFalse(self.copy(model, 11).rejected)
        self.assertTrue(self.copy(model, 12).rejected)

    def test_config_bits(self):
        model = m.FloresModel()
        self.assertEqual(model.status(), 0b0011)
        model.issue(0, config(0x3F))
        self.assertEqual(model.status(), 0b0011)
        model.issue(1, config(0x16))
        self.assertEqual(model.status(), 0b0110)
        operand = model.issue(2, m.Issue(warp=4, opcode=m.RDSTAT, tag=7))
        self.assertEqual((operand.cycle, operand.warp, operand.tag, operand.data), (6, 4, 7, 0b0110))
        self.assertEqual(m.status_word(model.config, 8), 0x86)

    def test_credit_counter(self):
        counter = m.CreditCounter()
        self.assertEqual(counter.clock(1, tc_reset=1, reload=0), 0)
        self.assertEqual(counter.count, 0)
        pulses = [counter.clock(0, tc_reset=0, reload=1)]
        pulses += [counter.clock(1 if cycle == 3 else 0, tc_reset=0, reload=0) for cycle in range(12)]
        self.assertEqual(pulses, [0] + [1] * 9 + [0] * 3)
        counter.clock(2, tc_reset=0, reload=0)
        counter.clock(0, tc_reset=1, reload=0)
        self.assertEqual(counter.count, 0)


if __name__ == "__main__":
    unittest.main()
