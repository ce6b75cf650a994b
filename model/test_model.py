# ===========================================================================
# test_model.py : unit tests of the reference model and vectors
# ===========================================================================

import copy
import dataclasses
import functools
import os
import unittest

import aes
import finial_model as fm
import gen_cases

import numpy as np


@functools.lru_cache(maxsize=None)
def built_cases():
    return tuple(gen_cases.build_cases())


class CraftedKeystream(fm.Keystream):
    """Keystream with chosen bytes: byte[(period, segment)], else default."""

    def __init__(self, default, byte=None):
        super().__init__((0, 0, 0, 0), 0)
        self.default = default
        self.byte = byte or {}
        self.requested = set()

    def block(self, prn, period, index):
        self.requested.add((period, index))
        return bytes(self.byte.get((period, 16 * index + i), self.default) for i in range(16))


def replica_words(record, is_marker, marker_value, code_bits, phi=0):
    """Snapshot whose samples are I = Q = the replica sign of each sample."""
    k, half = fm.code_phase(record, phi)
    chip = np.minimum(k, fm.WINDOW_CHIPS - 1)
    value = np.where(is_marker[chip], marker_value[chip], code_bits[chip])
    negative = (value ^ half).reshape(fm.SNAPSHOT_WORDS, fm.SAMPLES_PER_WORD)
    nibble = negative * 0b1010
    shifts = 4 * np.arange(fm.SAMPLES_PER_WORD)
    return [int(word) for word in (nibble << shifts).sum(axis=1)]


def reference_lane(words, code_bits, is_marker, marker_value, record, phi, inject=False):
    """Scalar transcription of the lane arithmetic, one sample at a time."""
    cosine = (2, 1, -1, -2, -2, -1, 1, 2)
    sine = (1, 2, 2, 1, -1, -2, -2, -1)
    start = record.fraction + (phi * record.rate) // 4
    theta0 = (record.theta + (phi * record.carrier) // 4) % 2 ** 32
    total = [0, 0, 0, 0]
    carried = [0, 0, 0, 0]
    for w in range(fm.SNAPSHOT_WORDS):
        word_residue = [0, 0, 0, 0]
        for j in range(8):
            n = 8 * w + j
            nibble = (words[w] >> (4 * j)) & 0xF
            i_value = (3 if nibble & 4 else 1) * (-1 if nibble & 8 else 1)
            q_value = (3 if nibble & 1 else 1) * (-1 if nibble & 2 else 1)
            phase = start + n * record.rate
            k = phase // 2 ** 16
            half = (phase >> 15) & 1
            p = ((theta0 + n * record.carrier) % 2 ** 32) >> 29
            wiped_i = i_value * cosine[p] + q_value * sine[p]
            wiped_q = q_value * cosine[p] - i_value * sine[p]
            addend = [0, 0, 0, 0]
            if k < 1024:
                chip = int(marker_value[k]) if is_marker[k] else int(code_bits[k])
                sign = (-1 if chip else 1) * (-1 if half else 1)
                base = 0 if is_marker[k] else 2
                addend[base] = sign * wiped_i
                addend[base + 1] = sign * wiped_q
            for a in range(4):
                total[a] += addend[a]
                word_residue[a] += addend[a] % 3
        if inject and w == 0:
            total[0] += 1
        carried = [(c + r) % 3 for c, r in zip(carried, word_residue)]
    fault = any(t % 3 != c for t, c in zip(total, carried))
    return total, carried, fault


# ---------------------------------------------------------------------------
# AES
# ---------------------------------------------------------------------------

class AesTest(unittest.TestCase):
    def test_known_answer(self):
        # FIPS 197, appendix C.1 (AES-128)
        key = bytes.fromhex("000102030405060708090a0b0c0d0e0f")
        plain = bytes.fromhex("00112233445566778899aabbccddeeff")
        self.assertEqual(aes.encrypt(key, plain).hex(), "69c4e0d86a7b0430d8cdb78070b4c55a")

    def test_key_word_order(self):
        keystream = fm.Keystream((0x00010203, 0x04050607, 0x08090A0B, 0x0C0D0E0F), 0xA1B2C3D4)
        block = keystream.counter_block(0x17, 0x01020304, 0x0506)
        self.assertEqual(block.hex(), "17010203040506a1b2c3d40000000000")
        self.assertEqual(keystream.block(0x17, 0x01020304, 0x0506),
                         aes.encrypt(bytes(range(16)), block))


# ---------------------------------------------------------------------------
# Front end
# ---------------------------------------------------------------------------

class FrontEndTest(unittest.TestCase):
    def test_fir(self):
        x = [1, 2, 3, 4, 5, 6, 7, -8]
        self.assertEqual(fm.decimate(x, 0, 3).tolist(), [146, 1, 0])
        self.assertEqual(fm.decimate([7] * 8, 0, 1).tolist(), [252])
        self.assertEqual(fm.decimate([-8] * 8, 0, 1).tolist(), [-288])

    def test_requantize(self):
        sign, magnitude = fm.requantize([40, 39, 0, -1, -39, -40, 252, -288])
        self.assertEqual(list(zip(sign.tolist(), magnitude.tolist())),
                         [(0, 1), (0, 0), (0, 0), (1, 0), (1, 0), (1, 1), (0, 1), (1, 1)])

    def test_packing(self):
        y_i = np.array([40, 0, -1, -40, 0, 0, 0, 0])
        y_q = np.array([0, 0, 0, 0, 40, -1, -40, 39])
        self.assertEqual(fm.pack(y_i, y_q), [0x0321C804])
        i_value, q_value = fm.unpack([0x0321C804])
        self.assertEqual(i_value.tolist(), [3, 1, -1, -3, 1, 1, 1, 1])
        self.assertEqual(q_value.tolist(), [1, 1, 1, 1, 3, -1, -3, 1])

    def test_epoch_tag(self):
        self.assertEqual([fm.epoch_tag(n) for n in (100, 101, 102, 103)],
                         [(25, 0), (26, 3), (26, 2), (26, 1)])
        self.assertEqual(fm.tag_word(26, 3), 0x6B)
        self.assertEqual(fm.tag_word(2 ** 30 + 5, 1), 0x15)

    def test_snapshot_alignment(self):
        # x_i[8] alone: y[1] = 8 * 7 (+3), y[2] = 1 * 7 (+1)
        x_i = np.zeros(70000, dtype=np.int64)
        x_i[8] = 7
        snapshot = fm.capture(x_i, np.zeros_like(x_i), 5)
        self.assertEqual((snapshot.m_e, snapshot.phi), (2, 3))
        self.assertEqual(snapshot.words[0] & 0xF, 0b0000)
        snapshot = fm.capture(x_i, np.zeros_like(x_i), 4)
        self.assertEqual(snapshot.words[0] & 0xF, 0b0100)

    def test_stimulus_bytes(self):
        i_value, q_value = fm.split_stimulus([0x7F, 0x81, 0x08])
        self.assertEqual((i_value.tolist(), q_value.tolist()), ([7, -8, 0], [-1, 1, -8]))


# ---------------------------------------------------------------------------
# Markers and replay lane
# ---------------------------------------------------------------------------

class MarkerTest(unittest.TestCase):
    def test_adjacent_markers_in_one_word(self):
        # Segment 3 marker at position 15 (chip 63), segment 4 at 0 (chip 64)
        keystream = CraftedKeystream(0x08, {(5, 3): 0xEF, (5, 4): 0x10})
        record = fm.Record(c0=0, prn=1, period=5, rate=4096, fraction=16384, theta=0, carrier=0)
        is_marker, value = fm.channel_markers(keystream, record)
        self.assertTrue(is_marker[63] and is_marker[64] and not is_marker[56])
        self.assertEqual((int(value[63]), int(value[64])), (0, 1))
        self.assertEqual(int(is_marker.sum()), 64)

        # Word 127 holds samples 1016 to 1023: chip 63 to 1019, chip 64 from 1020
        k, _ = fm.code_phase(record, 0)
        self.assertEqual(k[1016:1024].tolist(), [63] * 4 + [64] * 4)

        # With I = Q = replica sign and p = 0, every addend is 3 (I') or 1 (Q').
        code = np.zeros(fm.WINDOW_CHIPS, dtype=np.int64)
        words = replica_words(record, is_marker, value, code)
        lane = fm.replay_lane(words, code, is_marker, value, record, 0)
        self.assertEqual((lane.mi, lane.mq), (3 * 1024, 1024))
        self.assertEqual((lane.ni, lane.nq), (3 * (16368 - 1024), 16368 - 1024))
        self.assertFalse(lane.fault)

    def test_period_wrap(self):
        # Period 7: segment 639 marker at position 5 (chip 10229). Period 8: chip 0.
        keystream = CraftedKeystream(0x0A, {(7, 639): 0x05, (8, 0): 0x10})
        record = fm.Record(c0=10220, prn=9, period=7, rate=4096, fraction=0, theta=0, carrier=0)
        is_marker, value = fm.channel_markers(keystream, record)
        self.assertEqual(np.flatnonzero(is_marker[:16]).tolist(), [9, 10])
        self.assertEqual((int(value[9]), int(value[10])), (0, 1))
        self.assertIn((8, 0), keystream.requested)
        self.assertEqual(fm.absolute_chip(10220, 7, 10), (8, 0))
        self.assertEqual(fm.absolute_chip(10229, 0xFFFFFFFF, 1), (0, 0))

        # Segment 639 has no marker when its position is 6 or more.
        keystream = CraftedKeystream(0x0A, {(7, 639): 0x06, (8, 0): 0x10})
        is_marker, _ = fm.channel_markers(keystream, record)
        self.assertEqual(np.flatnonzero(is_marker[:16]).tolist(), [10])

    def test_window_end(self):
        keystream = CraftedKeystream(0x08)
        record = fm.Record(c0=100, prn=2, period=3, rate=4200, fraction=0, theta=0, carrier=0)
        is_marker, value = fm.channel_markers(keystream, record)
        code = np.zeros(fm.WINDOW_CHIPS, dtype=np.int64)
        words = replica_words(record, is_marker, value, code)
        lane = fm.replay_lane(words, code, is_marker, value, record, 0)

        # k(n) = floor(4200 n / 65536) reaches 1024 at n = 15979.
        self.assertEqual(lane.accumulated, 15979)
        self.assertEqual(lane.mi + lane.ni, 3 * 15979)

    def test_phase_correction(self):
        record = fm.Record(c0=0, prn=1, period=0, rate=4100, fraction=65000,
                           theta=0x20000000 + 894785, carrier=-0x123457)
        k, half = fm.code_phase(record, 3)
        self.assertEqual((int(k[0]), int(half[0])), (1, 0))

        # 3 C / 4 = -894785.25 floors to -894786, so theta0 is 0x1FFFFFFF (p = 0).
        self.assertEqual(int(fm.carrier_step(record, 3)[0]), 0)
        self.assertEqual(int(fm.carrier_step(record, 0)[0]), 1)

    def test_residue_self_test(self):
        keystream = CraftedKeystream(0x13)
        record = fm.Record(c0=500, prn=4, period=11, rate=4097, fraction=1234,
                           theta=0x89ABCDEF, carrier=700000)
        is_marker, value = fm.channel_markers(keystream, record)
        rng = np.random.default_rng(7)
        words = [int(w) for w in rng.integers(0, 2 ** 32, fm.SNAPSHOT_WORDS)]
        code = rng.integers(0, 2, fm.WINDOW_CHIPS)
        clean = fm.replay_lane(words, code, is_marker, value, record, 2)
        tested = fm.replay_lane(words, code, is_marker, value, record, 2, inject=True)
        self.assertFalse(clean.fault)
        self.assertTrue(tested.fault)
        self.assertEqual(tested.mi, clean.mi + 1)
        self.assertEqual(tested.carried, clean.carried)
        self.assertEqual(reference_lane(words, code, is_marker, value, record, 2, True),
                         ([tested.mi, tested.mq, tested.ni, tested.nq],
                          list(tested.carried), True))


# ---------------------------------------------------------------------------
# Statistic, results and passes
# ---------------------------------------------------------------------------

class ResultTest(unittest.TestCase):
    def test_pass_groups(self):
        self.assertEqual(fm.pass_groups(0xFFF), [list(range(4)), list(range(4, 8)), list(range(8, 12))])
        self.assertEqual(fm.pass_groups(0x6BF), [list(range(4)), [4, 5, 7, 9], [10]])
        self.assertEqual(fm.pass_groups(0xA5A), [[1, 3, 4, 6], [9, 11]])

    def test_result_words(self):
        record = fm.Record(c0=0, prn=0, period=0, rate=0, fraction=0, theta=0, carrier=0,
                           prompt_i=-32768, prompt_q=32767)
        lane = fm.LaneResult(mi=40000, mq=-40000, ni=-3, nq=147312, carried=(0, 0, 0, 0),
                             fault=True)
        statistic = fm.projection(lane, record)
        self.assertEqual(statistic, 32767 * -32768 + -32768 * 32767)
        words = fm.result_words(lane, statistic, statistic < 0)
        self.assertEqual(words, [0xC0000007, 0x80007FFF, 0xFFFFFFFD, 147312])


# ---------------------------------------------------------------------------
# Generated cases
# ---------------------------------------------------------------------------

class CaseTest(unittest.TestCase):
    def test_lane_matches_scalar_transcription(self):
        case = built_cases()[1]
        table = case.table()
        for channel, candidate in ((0, 0), (2, 1), (7, 2), (9, 3), (10, 6)):
            snapshot = fm.capture(case.x_i, case.x_q, case.epochs[0] + candidate)
            record = fm.read_record(table, channel)
            code = fm.read_window(table, channel)
            is_marker, value = fm.channel_markers(case.keystream, record)
            lane = fm.replay_lane(snapshot.words, code, is_marker, value, record, snapshot.phi)
            self.assertEqual(
                reference_lane(snapshot.words, code, is_marker, value, record, snapshot.phi),
                ([lane.mi, lane.mq, lane.ni, lane.nq], list(lane.carried), False))

    def test_lockstep_runs_by_lane_count(self):
        # Candidate 3 is the one the bench sees; the generator checked candidate 0.
        case = built_cases()[3]
        self.assertEqual(case.name, "lockstep")
        gen_cases.check_lockstep(case)
        candidate = 3
        snapshot = fm.capture(case.source.x_i, case.source.x_q, case.epoch + candidate)
        for index in (0, gen_cases.LOCKSTEP_KEYS - 1, len(case.runs) - 1):
            run = case.runs[index]
            setup = fm.Setup(run.key, run.epoch_data, gen_cases.REPLAY_THRESHOLD, case.mask)
            block = 64 * (index * gen_cases.REPLAY_CANDIDATES + candidate)
            expected = case.expected[block:block + 64]
            self.assertEqual(expected[51], snapshot.tag)
            self.assertEqual(expected[50], 3)
            for lanes in range(4, 8):
                run_result = fm.verify(run.table(), setup, snapshot, lanes=lanes)
                words = fm.expected_words(run_result, snapshot)
                self.assertEqual(run_result.passes, -(-fm.CHANNELS // lanes))
                self.assertEqual(expected[52 + lanes - 4], run_result.passes)
                self.assertEqual(words[:50] + words[51:52], expected[:50] + expected[51:52])
                self.assertEqual(run_result.fault, 0)

    def test_pass_start_runs(self):
        case = built_cases()[4]
        self.assertEqual(case.name, "pass_start_push")
        gen_cases.check_pass_start(case)
        candidate = 3
        snapshot = case.snapshots[candidate]
        for index, run in enumerate(case.runs):
            setup = fm.Setup(run.key, run.epoch_data, gen_cases.REPLAY_THRESHOLD, case.mask)
            block = 64 * (index * gen_cases.REPLAY_CANDIDATES + candidate)
            words = fm.expected_words(fm.verify(run.table(), setup, snapshot), snapshot)
            self.assertEqual(words[:52], case.expected[block:block + 52])

    def test_pass_start_check_fails(self):
        # Another queue entry than the one pushed in the pass_start cycle
        case = copy.copy(built_cases()[4])
        run = copy.copy(case.runs[0])
        lane, entry, chip = run.pushed
        run.pushed = (lane, entry - 1, chip)
        case.runs = [run] + case.runs[1:]
        with self.assertRaises(AssertionError):
            gen_cases.check_pass_start(case)

        # A constant input, which the BOC(1,1) replica cancels over every chip
        run = copy.copy(built_cases()[4].runs[0])
        record = dataclasses.replace(run.records[lane], rate=4096, fraction=0, theta=0, carrier=0)
        run.records = run.records[:lane] + [record] + run.records[lane + 1:]
        flat = fm.Snapshot(0, 0, 0, [0] * fm.SNAPSHOT_WORDS)
        self.assertFalse(gen_cases.pushed_marker_shows(run, [flat]))

    def test_committed_files_are_current(self):
        files = gen_cases.generate(built_cases())
        for name, text in sorted(files.items()):
            path = os.path.join(gen_cases.CASES_DIR, name)
            with open(path) as handle:
                self.assertTrue(handle.read() == text, f"{name} differs from model/gen_cases.py")


if __name__ == "__main__":
    unittest.main()
