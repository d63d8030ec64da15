#!/usr/bin/env python3
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import hmf_model
import hmf_workload
from hmf_model import Core, LZ4Error, Match, ModelError, compress_fresh, lz4_decode

CASES = gen_cases.build_cases()


def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] + "\n" != gen_cases.HEADER:
        raise AssertionError("%s: missing generator comment" % path)
    return [int(line, 16) for line in lines[1:]]


class RoundTrip(unittest.TestCase):
    def test_every_case(self):
        for name, blocks in CASES:
            core = Core()
            for wire, depth in blocks:
                result = core.compress(wire, depth)
                self.assertEqual(lz4_decode(result.output), wire[:hmf_model.WINDOW_BYTES], name)

    def test_vector_files(self):
        for name, blocks in CASES:
            base = os.path.join(gen_cases.CASES_DIR, name)
            beats = read_hex(base + ".in.hex")
            words = read_hex(base + ".out.hex")
            table = read_hex(base + ".blocks.hex")
            self.assertEqual(table[0], len(blocks), name)
            self.assertEqual(table[0], len(table) - 1, name)
            beat_index = 0
            word_index = 0
            core = Core()
            for (wire, depth), entry in zip(blocks, table[1:]):
                in_beats = entry >> 32
                out_words = (entry >> 16) & 0xFFFF
                self.assertEqual((entry >> 8) & 0xFF, depth, name)
                self.assertEqual(entry & 1, int(in_beats != hmf_model.MAX_BEATS), name)

                data = bytearray()
                for k in range(in_beats):
                    beat = beats[beat_index + k]
                    self.assertEqual(beat >> 64, int(k == in_beats - 1), name)
                    data += (beat & ((1 << 64) - 1)).to_bytes(8, "little")
                self.assertEqual(bytes(data), wire, name)
                beat_index += in_beats

                output = bytearray()
                for k in range(out_words):
                    word = words[word_index + k]
                    last = word >> 72
                    keep = (word >> 64) & 0xFF
                    self.assertEqual(last, int(k == out_words - 1), name)
                    if not last:
                        self.assertEqual(keep, 0xFF, name)
                    self.assertIn(keep, (0x01, 0x03, 0x07, 0x0F, 0x1F, 0x3F, 0x7F, 0xFF), name)
                    output += (word & ((1 << 64) - 1)).to_bytes(8, "little")[:bin(keep).count("1")]
                word_index += out_words
                self.assertEqual(lz4_decode(bytes(output)), wire[:hmf_model.WINDOW_BYTES], name)
                self.assertEqual(bytes(output), core.compress(wire, depth).output, name)
            self.assertEqual(beat_index, len(beats), name)
            self.assertEqual(word_index, len(words), name)


class EndRules(unittest.TestCase):
    def test_every_match(self):
        for name, blocks in CASES:
            core = Core()
            for wire, depth in blocks:
                result = core.compress(wire, depth)
                n = result.n
                for match in result.matches:
                    self.assertGreaterEqual(match.start, match.offset, name)
                    self.assertTrue(1 <= match.offset <= 4095, name)
                    self.assertGreaterEqual(match.length, 5, name)
                    self.assertLessEqual(match.start, n - 12, name)
                    self.assertLessEqual(match.end, n - 5, name)
                if n < 12:
                    self.assertEqual(result.first_lits, n)

    def test_rule_check_rejects(self):
        with self.assertRaises(ModelError):
            hmf_model.check_matches(64, [Match(3, 4, 8, 3)])
        with self.assertRaises(ModelError):
            hmf_model.check_matches(64, [Match(40, 4, 20, 40)])
        with self.assertRaises(ModelError):
            hmf_model.check_matches(64, [Match(53, 4, 5, 53)])


class HandWorked(unittest.TestCase):
    def test_period_three(self):
        data = b"abcabcabcabcWXYZ"
        core = Core()
        result = core.compress(data, 16)
        self.assertEqual([(m.start, m.offset, m.length, m.lits_after) for m in result.matches], [(3, 3, 8, 5)])
        self.assertEqual(result.first_lits, 3)
        token = (5 << 25) | (8 << 12) | 3
        self.assertEqual(bytes(core.lanes[0].copy_b[3:8]), token.to_bytes(5, "little"))
        self.assertEqual(result.output, bytes.fromhex("34616263" "0300" "50635758595a"))

    def test_zero_block(self):
        result = compress_fresh(bytes(4096), 16)
        expected = bytes.fromhex("1f00" "0100") + b"\xff" * 15 + bytes.fromhex("f6") + bytes.fromhex("50") + bytes(5)
        self.assertEqual(result.output, expected)

    def test_short_blocks(self):
        self.assertEqual(compress_fresh(b"LZ4 unit", 16).output, b"\x80LZ4 unit")
        literals = bytes(range(16))
        self.assertEqual(compress_fresh(literals, 16).output, b"\xf0\x01" + literals)

    def test_lanes_alternate(self):
        core = Core()
        lanes = [core.compress(hmf_workload.block(k), 16).lane for k in range(4)]
        self.assertEqual(lanes, [0, 1, 0, 1])
        core.reset()
        self.assertEqual(core.compress(b"LZ4 unit", 16).lane, 0)


class BrokenInput(unittest.TestCase):
    def test_offset_past_start(self):
        output = bytearray(compress_fresh(b"abcabcabcabcWXYZ", 16).output)
        output[4] = 0x09
        with self.assertRaises(LZ4Error):
            lz4_decode(bytes(output))

    def test_zero_offset(self):
        output = bytearray(compress_fresh(b"abcabcabcabcWXYZ", 16).output)
        output[4] = 0x00
        with self.assertRaises(LZ4Error):
            lz4_decode(bytes(output))

    def test_truncated(self):
        output = compress_fresh(hmf_workload.block(0), 16).output
        with self.assertRaises(LZ4Error):
            lz4_decode(output[:-3] + b"\x0f")

    def test_corrupted_token_in_copy_b(self):
        core = Core()
        result = core.compress(b"abcabcabcabcWXYZ", 16)
        core.lanes[0].copy_b[3] = 0x02
        result.output = core.lanes[0].drain(result.n, result.first_lits)
        with self.assertRaises(ModelError):
            hmf_model.check_block(result)


class History(unittest.TestCase):
    def test_blocks_independent_of_lane_history(self):
        for name in ("tagwrap", "resets", "edge"):
            blocks = dict(CASES)[name]
            core = Core()
            for wire, depth in blocks:
                self.assertEqual(core.compress(wire, depth).output, compress_fresh(wire, depth).output, name)

    def test_stale_entries_reached(self):
        core = Core()
        reached = [core.compress(wire, depth).stale_reached for wire, depth in dict(CASES)["tagwrap"]]
        self.assertTrue(all(count == 0 for count in reached[:30]))
        self.assertTrue(all(count > 0 for count in reached[30:]))


class Workload(unittest.TestCase):
    def test_ratio(self):
        total_in = 0
        total_out = 0
        for k in range(32):
            result = compress_fresh(hmf_workload.block(k), 16)
            self.assertTrue(1.9 <= result.ratio <= 2.1, "block %d ratio %.3f" % (k, result.ratio))
            total_in += result.n
            total_out += len(result.output)
        self.assertTrue(1.9 <= total_in / total_out <= 2.1)

    def test_deterministic(self):
        self.assertEqual(hmf_workload.block(5), hmf_workload.block(5))
        self.assertNotEqual(hmf_workload.block(5), hmf_workload.block(6))


if __name__ == "__main__":
    unittest.main()
