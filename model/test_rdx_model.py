#!/usr/bin/env python3
import random
import sys
import unittest
from pathlib import Path

# keep bytecode out of the source folders
sys.dont_write_bytecode = True

sys.path.insert(0, str(Path(__file__).resolve().parent))

from hash_rows import hash_rows
from rdx_check import check
from rdx_model import (KIND_FLUSH_DONE, KIND_FULL, KIND_PARTIAL, KIND_STATUS, Beat, Engine, expect, hash_key,
                       rotate_right, unhash_key)

RAW_RADIX = 0 | (8 << 8) | (0 << 16) | (0 << 24)


def tuple_of(key, payload):
    return (key << 64) | payload


def beat_of(*tuples):
    data = sum(item << (128 * lane) for lane, item in enumerate(tuples))
    return ("data", (1 << len(tuples)) - 1, data)


def key_of(group, fine):
    # raw key with coarse position 8 and fine position 0
    return (group << 8) | fine


def status_of(partition):
    return ("config", 0, 2 | (partition << 32))


FLUSH = ("config", 0, 1)
SET_RAW = ("config", 0, RAW_RADIX)


class HashTest(unittest.TestCase):

    def test_parity_rows(self):
        rows = hash_rows()
        generator = random.Random(3)
        for _ in range(200):
            key = generator.getrandbits(64)
            value = sum((bin(key & row).count("1") & 1) << index for index, row in enumerate(rows))
            self.assertEqual(hash_key(key), value)
            self.assertEqual(unhash_key(value), key)

    def test_first_row_from_specification(self):
        self.assertEqual(hash_rows()[0], 0x690C66F7FB955FD3)
        self.assertEqual(hash_rows()[63], 0x3E344BEBC77A6167)

    def test_rotation(self):
        self.assertEqual(rotate_right(1, 1), 1 << 63)
        self.assertEqual(rotate_right(0x8000000000000001, 64), 0x8000000000000001)


class EngineTest(unittest.TestCase):

    def test_default_radix_uses_hash(self):
        engine = Engine(64)
        key = unhash_key((2 << 0) | (5 << 2))
        self.assertEqual(engine.partition_of(key), 2 * 64 + 5)

    def test_lines_and_partial_on_flush(self):
        items = [tuple_of(key_of(1, 3), payload) for payload in range(6)]
        segments = expect([SET_RAW, beat_of(*items[:4]), beat_of(*items[4:]), FLUSH], 64)
        self.assertEqual(len(segments), 1)
        lines = segments[0].lines[64 + 3]
        self.assertEqual([beat.kind for _, beat in lines], [KIND_FULL, KIND_PARTIAL])
        self.assertEqual([epoch for epoch, _ in lines], [1, 1])
        self.assertEqual(lines[1][1].lane_valid, 0b0011)
        self.assertEqual(lines[1][1].data, items[4] | items[5] << 128)
        self.assertEqual([beat.partition for _, beat in segments[0].flushes], [1, 2])

    def test_unchanged_radix_has_no_effect(self):
        segments = expect([("config", 0, 0 | (0 << 8) | (2 << 16) | (1 << 24))], 64)
        self.assertEqual(segments[0].flushes, [])

    def test_changed_radix_flushes_first(self):
        item = tuple_of(key_of(0, 1), 7)
        segments = expect([SET_RAW, beat_of(item), ("config", 0, RAW_RADIX | (1 << 16)), beat_of(item)], 64)
        self.assertEqual(len(segments[0].flushes), 2)
        self.assertEqual(segments[0].lines, {1: [(1, Beat(KIND_PARTIAL, 1, 0b0001, item))]})

    def test_status_field_decode(self):
        for fine_partitions in (32, 64, 128):
            width = fine_partitions.bit_length() - 1
            field_value = (0x3FF << (width + 2)) & 0x3FF | (3 << width) | 5
            segments = expect([status_of(field_value)], fine_partitions)
            self.assertEqual(segments[0].replies[3][0][1].partition, 3 * fine_partitions + 5)

    def test_count_wraps(self):
        engine = Engine(32)
        engine.run([SET_RAW])
        engine.counts[key_of(0, 4)] = (1 << 24) - 1
        engine.run([beat_of(tuple_of(key_of(0, 4), 0)), status_of(4)])
        self.assertEqual(engine.segments[0].replies[0][0][1].data, 0)

    def test_flush_count_wraps(self):
        segments = expect([FLUSH] * 1025, 128)
        counts = [beat.partition for _, beat in segments[0].flushes]
        self.assertEqual(counts[1022:], [1023, 0, 1])

    def test_reset_clears(self):
        item = tuple_of(key_of(2, 9), 1)
        segments = expect([SET_RAW, beat_of(item), ("reset", 8), SET_RAW, status_of(2 * 64 + 9)], 64)
        self.assertTrue(segments[0].ended_by_reset)
        self.assertEqual(segments[1].replies[2][0][1].data, 0)


class CheckerTest(unittest.TestCase):

    def setUp(self):
        a = [tuple_of(key_of(0, 1), 0x100 + index) for index in range(9)]
        b = [tuple_of(key_of(0, 2), 0x200 + index) for index in range(5)]
        c = [tuple_of(key_of(3, 1), 0x300 + index) for index in range(4)]
        self.events = [SET_RAW, beat_of(*a[:4]), beat_of(*b[:4]), beat_of(*a[4:8]), status_of(1),
                       status_of(3 * 64 + 1), beat_of(*c), FLUSH, beat_of(a[8], b[4]), status_of(2), FLUSH]
        self.expected = expect(self.events, 64)
        line = lambda kind, partition, items: Beat(kind, partition, (1 << len(items)) - 1,
                                                   sum(item << (128 * lane) for lane, item in enumerate(items)))
        self.a0 = line(KIND_FULL, 1, a[:4])
        self.a1 = line(KIND_FULL, 1, a[4:8])
        self.a2 = line(KIND_PARTIAL, 1, a[8:])
        self.b0 = line(KIND_FULL, 2, b[:4])
        self.b1 = line(KIND_PARTIAL, 2, b[4:])
        self.c0 = line(KIND_FULL, 193, c)
        self.s0 = Beat(KIND_STATUS, 1, 0, 8)
        self.s1 = Beat(KIND_STATUS, 193, 0, 0)
        self.s2 = Beat(KIND_STATUS, 2, 0, 5)
        self.f1 = Beat(KIND_FLUSH_DONE, 1, 0, 0)
        self.f2 = Beat(KIND_FLUSH_DONE, 2, 0, 0)
        self.f3 = Beat(KIND_FLUSH_DONE, 3, 0, 0)

    def assertPasses(self, observed):
        self.assertIsNone(check(self.expected, observed))

    def assertFails(self, observed, text):
        message = check(self.expected, observed)
        self.assertIsNotNone(message)
        self.assertIn(text, message)

    def test_program_order(self):
        self.assertPasses([self.f1, self.a0, self.b0, self.a1, self.s0, self.s1, self.c0, self.f2,
                           self.a2, self.b1, self.s2, self.f3])

    def test_free_orders(self):
        self.assertPasses([self.f1, self.s1, self.c0, self.b0, self.s0, self.a0, self.a1, self.f2,
                           self.s2, self.b1, self.a2, self.f3])

    def test_line_order_inside_partition(self):
        self.assertFails([self.f1, self.a1, self.a0, self.b0, self.s0, self.s1, self.c0, self.f2,
                          self.a2, self.b1, self.s2, self.f3], "lines of partition 1, number 0")

    def test_line_after_its_flush(self):
        self.assertFails([self.f1, self.a0, self.b0, self.s0, self.s1, self.c0, self.f2, self.a1,
                          self.a2, self.b1, self.s2, self.f3], "flush done beat 2 left before lines of partition 1")

    def test_line_before_its_flush(self):
        self.assertFails([self.f1, self.a0, self.b0, self.a1, self.s0, self.s1, self.c0, self.b1, self.f2,
                          self.a2, self.s2, self.f3], "belongs behind flush 2")

    def test_status_after_its_flush(self):
        self.assertFails([self.f1, self.a0, self.b0, self.a1, self.s1, self.c0, self.f2, self.s0,
                          self.a2, self.b1, self.s2, self.f3], "status replies of group 0")

    def test_status_order_inside_group(self):
        expected = expect([status_of(1), status_of(2)], 64)
        first = Beat(KIND_STATUS, 1, 0, 0)
        second = Beat(KIND_STATUS, 2, 0, 0)
        self.assertIsNone(check(expected, [first, second]))
        self.assertIn("status replies of group 0", check(expected, [second, first]))

    def test_corrupted_data(self):
        corrupted = Beat(KIND_FULL, 1, 0b1111, self.a1.data ^ (1 << 300))
        self.assertFails([self.f1, self.a0, self.b0, corrupted], "expected full line partition 1")

    def test_wrong_count(self):
        self.assertFails([self.f1, self.a0, self.b0, self.a1, Beat(KIND_STATUS, 1, 0, 7)], "status replies of group 0")

    def test_wrong_flush_count(self):
        self.assertFails([self.f1, self.a0, self.b0, self.a1, self.s0, self.s1, self.c0, self.f1], "flush done beat 2")

    def test_missing_beat(self):
        self.assertFails([self.f1, self.a0, self.b0, self.a1, self.s0, self.s1, self.c0, self.f2,
                          self.a2, self.s2, self.f3], "flush done beat 3 left before lines of partition 2")
        self.assertFails([self.f1, self.a0, self.b0, self.a1, self.s0, self.s1, self.c0, self.f2,
                          self.a2, self.b1, self.s2], "flush done beats: 1 of 3 missing")

    def test_extra_beat(self):
        self.assertFails([self.f1, self.a0, self.b0, self.a1, self.s0, self.s1, self.c0, self.f2,
                          self.a2, self.b1, self.s2, self.f3, self.b1], "only 2 expected")

    def test_partial_form(self):
        self.assertFails([Beat(KIND_PARTIAL, 1, 0b0101, 0)], "lane valids 0101")
        self.assertFails([Beat(KIND_FULL, 256, 0b1111, 0)], "above 255")

    def test_reset_allows_lost_tail(self):
        expected = expect(self.events + [("reset", 8)] + self.events, 64)
        tail = [self.f1, self.a0, self.b0, self.a1, self.s0, self.s1, self.c0, self.f2,
                self.a2, self.b1, self.s2, self.f3]
        self.assertIsNone(check(expected, [self.f1, self.a0, self.s1, "reset"] + tail))
        self.assertIn("segment 0", check(expected, [self.f1, self.a1, "reset"] + tail))
        self.assertIn("segment 1", check(expected, ["reset"] + tail[:-1]))
        self.assertIn("1 resets in the stimulus, 0", check(expected, tail))


if __name__ == "__main__":
    unittest.main()
