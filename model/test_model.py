#!/usr/bin/env python3
# Calw-ME reference model checks

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from calw_model import (  # noqa: E402
    Beat, CalwModel, Config, DEFAULT_REGISTERS, Picture, align_fields, clamp_vector, cross_sad,
    estimate_block, estimate_field, interpolate, lfsr_next, load_case, match_sad, raw_candidates,
)

CASES_FOLDER = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
CASE_NAMES = ("workload", "small", "edges", "tall", "config_change", "short_long", "parity", "slip_n2", "slip_vin",
              "slip_two", "slip_long_n2", "slip_long_n1", "slip_long_vin", "reset_burst_short",
              "reset_burst_long", "reset_burst_restart", "reset_burst_overlap", "reset_burst_chain",
              "restart_no_reset", "rest_while_learnt")
STREAM_NAMES = ("n", "n1", "n2", "n3", "vin")


def flat_picture(lines, words, value):
    return Picture([[value] * (8 * words) for _ in range(lines)])


def random_picture(rng, lines, words):
    return Picture([[rng.randrange(256) for _ in range(8 * words)] for _ in range(lines)])


def constant_field_beats(lines, words, parity, value, number=0):
    beats = []
    for y in range(lines):
        for w in range(words):
            word = ((value + y) & 0xFF) * 0x0101010101010101
            beats.append(Beat(int(not beats), parity, word, number if not beats else 7 - number))
    return beats


def zero_vin_beats(rows, words, number=0):
    return [Beat(int(i == 0), 0, 0, number) for i in range(rows * ((words + 1) // 2))]


class RegisterDecode(unittest.TestCase):
    def test_defaults(self):
        config = Config.from_registers(*DEFAULT_REGISTERS)
        self.assertEqual((config.words, config.rows, config.lines), (120, 135, 540))
        self.assertEqual(config.penalties, (0, 8, 4, 12, 6, 6, 16))
        self.assertEqual((config.match_threshold, config.cross_threshold, config.seed), (256, 640, 0xACE1))
        self.assertEqual(config.registers(), DEFAULT_REGISTERS)

    def test_geometry_limits(self):
        self.assertEqual(Config.from_registers(0x0000, 0, 0, 0, 0).words, 120)
        self.assertEqual(Config.from_registers(0x007F, 0, 0, 0, 0).words, 120)
        self.assertEqual(Config.from_registers(0x0000, 0, 0, 0, 0).rows, 135)
        self.assertEqual(Config.from_registers(0xC801, 0, 0, 0, 0).rows, 135)
        self.assertEqual(Config.from_registers(0x0301, 0, 0, 0, 0).rows, 3)


class Candidates(unittest.TestCase):
    def test_lfsr_first_values(self):
        state = 0xACE1
        values = []
        for _ in range(7):
            values.append(state)
            state = lfsr_next(state)
        self.assertEqual(values, [0xACE1, 0xE270, 0x7138, 0x389C, 0x1C4E, 0x0E27, 0xB313])
        self.assertEqual(lfsr_next(0x0001), 0xB400)

    def test_seed_forced_odd(self):
        config = Config.from_registers(0x0101, 0, 0, 0, 0x1234)
        pictures = [flat_picture(4, 1, 0)] * 4
        blocks = estimate_field(config, pictures, (0, 1, 0, 1), [[((0, 0), False)]])
        self.assertEqual(blocks[0].state, 0x1235)

    def test_update_indices(self):
        # 0xACE1 selects update 1 for the left candidate and update 4 for the above-right one
        raw = raw_candidates((5, 2), (-3, 1), (7, -1), (-7, 1), 0xACE1)
        self.assertEqual(raw, [(5, 2), (4, 2), (-3, 1), (-3, 2), (7, -1), (-7, 1), (0, 0)])

    def test_clamp_each_edge(self):
        self.assertEqual(clamp_vector((100, 0), 0, 1, 5, 12), (0, 0))
        self.assertEqual(clamp_vector((-100, 0), 0, 1, 5, 12), (-32, 0))
        self.assertEqual(clamp_vector((-100, 0), 4, 1, 5, 12), (0, 0))
        self.assertEqual(clamp_vector((100, 0), 4, 1, 5, 12), (32, 0))
        self.assertEqual(clamp_vector((-30, 0), 1, 1, 5, 12), (-24, 0))
        self.assertEqual(clamp_vector((30, 0), 1, 1, 5, 12), (8, 0))
        self.assertEqual(clamp_vector((0, 9), 2, 0, 5, 12), (0, 0))
        self.assertEqual(clamp_vector((0, -9), 2, 0, 5, 12), (0, -4))
        self.assertEqual(clamp_vector((0, -9), 2, 2, 5, 12), (0, 0))
        self.assertEqual(clamp_vector((0, 9), 2, 2, 5, 12), (0, 4))
        self.assertEqual(clamp_vector((40, -7), 60, 60, 120, 540), (32, -4))
        self.assertEqual(clamp_vector((-40, 7), 60, 60, 120, 540), (-32, 4))
        self.assertEqual(clamp_vector((-128, 127), 0, 0, 1, 4), (0, 0))


class Match(unittest.TestCase):
    def test_true_shift_gives_zero_sad(self):
        rng = random.Random(7)
        older2 = random_picture(rng, 12, 3)
        vector = (5, -2)

        # copy the shifted reference block into an otherwise random field n
        current = random_picture(rng, 12, 3)
        for y in range(4, 8):
            for x in range(8, 16):
                current.rows[y][x] = older2.rows[y - vector[1]][x - vector[0]]
        self.assertEqual(match_sad(current, older2, 1, 1, vector), (0, False))
        self.assertGreater(match_sad(current, older2, 1, 1, (4, -2))[0], 0)
        self.assertGreater(match_sad(current, older2, 1, 1, (5, -1))[0], 0)

        # offer the vector as temporal candidate and decide with one cross-check vector
        config = Config.from_registers(0x0303, *DEFAULT_REGISTERS[1:])
        temporal = [[(vector, False)] * 3 for _ in range(3)]
        pictures = [current, random_picture(rng, 12, 3), older2, random_picture(rng, 12, 3)]
        blocks = estimate_field(config, pictures, (0, 1, 0, 1), temporal, cross_vectors=1)
        middle = blocks[4]
        self.assertEqual((middle.bx, middle.by, middle.vector, middle.sad), (1, 1, vector, 0))

    def test_ties_by_candidate_index(self):
        flat = flat_picture(12, 3, 100)
        zero = ((0, 0), False)
        pictures = [flat] * 4

        # equal costs keep the lowest indices, and equal totals take the first kept entry
        config = Config.from_registers(0x0303, 0, 0, 0x02800100, 1)
        block = estimate_block(config, pictures, (0, 1, 0, 1), 1, 1, 1, zero, zero, zero, zero, 2)
        self.assertEqual((block.kept, block.candidate), ([0, 1], 0))

        # a lower penalty moves the zero candidate to the front
        config = Config.from_registers(0x0303, 0x05050505, 0x00000505, 0x02800100, 1)
        block = estimate_block(config, pictures, (0, 1, 0, 1), 1, 1, 1, zero, zero, zero, zero, 3)
        self.assertEqual((block.kept, block.candidate, block.confidence), ([6, 0, 1], 6, 3))


class CrossCheck(unittest.TestCase):
    def test_four_tap_patterns(self):
        picture = Picture([[10, 13, 200, 7, 1, 2, 3, 90], [11, 40, 0, 255, 4, 5, 6, 91]])
        self.assertEqual(interpolate(picture, 0, 2), (13, False))
        self.assertEqual(interpolate(picture, 0, 3), (107, False))
        self.assertEqual(interpolate(picture, 1, 2), (27, False))
        self.assertEqual(interpolate(picture, 1, 3), (63, False))

    def test_edge_repeat(self):
        picture = Picture([[10, 13, 200, 7, 1, 2, 3, 90], [11, 40, 0, 255, 4, 5, 6, 91]])
        self.assertEqual(interpolate(picture, -1, -1), (10, False))
        self.assertEqual(interpolate(picture, 3, 15), (91, False))
        self.assertEqual(interpolate(picture, -3, 15), (90, False))

    def test_parity_offsets(self):
        older = Picture([[20 * y] * 8 for y in range(4)])
        top_reference = Picture([[value] * 8 for value in (0, 10, 30, 50)])
        bottom_reference = Picture([[value] * 8 for value in (10, 30, 50, 60)])
        self.assertEqual(cross_sad(top_reference, older, 0, 1, 0, 0, (0, 0)), (0, False))
        self.assertEqual(cross_sad(bottom_reference, older, 1, 0, 0, 0, (0, 0)), (0, False))
        self.assertEqual(cross_sad(top_reference, older, 1, 0, 0, 0, (0, 0)), (480, False))

        # one field line up lands on whole lines of the older field
        taller = Picture([[20 * y] * 8 for y in range(8)])
        whole_lines = Picture([[20 * y] * 8 for y in range(4)])
        self.assertEqual(cross_sad(whole_lines, taller, 0, 1, 0, 0, (0, -1)), (0, False))

    def test_half_sample(self):
        older = Picture([[10 * x for x in range(8)] for _ in range(4)])
        reference = Picture([[0, 5, 15, 25, 35, 45, 55, 65] for _ in range(4)])
        self.assertEqual(cross_sad(reference, older, 0, 1, 0, 0, (1, 0)), (0, False))


class Output(unittest.TestCase):
    def test_word_layout(self):
        flat = flat_picture(4, 1, 0)
        config = Config.from_registers(0x0101, *DEFAULT_REGISTERS[1:])
        block = estimate_field(config, [flat] * 4, (1, 0, 1, 0), [[((0, 0), False)]])[0]
        block.vector = (-3, 2)
        block.sad = 300
        block.confidence = 2
        self.assertEqual(block.word(1), 0xC12C02FD)


class Streams(unittest.TestCase):
    def run_case(self, words, rows, periods, edit, predict_stale=False, first_number=0, started=None):
        config = Config.from_registers(words | (rows << 8), *DEFAULT_REGISTERS[1:])
        streams = {name: [] for name in STREAM_NAMES}
        for k in range(periods):
            number = (first_number + k) % 8
            for lag, name in enumerate(("n", "n1", "n2", "n3")):
                parity = (k + lag) % 2
                streams[name].append(constant_field_beats(4 * rows, words, parity, 16 * k + lag, number))
            streams["vin"].append(zero_vin_beats(rows, words, number))
        edit(streams)
        flat = {name: [beat for field in fields for beat in field] for name, fields in streams.items()}
        return CalwModel(predict_stale=predict_stale).run(flat, [config] * (started or periods))

    def test_unknown_ring_content(self):
        def edit(streams):
            streams["n2"][1] = streams["n2"][1][:2]
            streams["n"].insert(0, [Beat(0, 1, 0x55)] * 3)
            streams["n1"][0] += [Beat(0, 0, 0x66)] * 2

        for predict_stale in (False, True):
            result = self.run_case(1, 1, 3, edit, predict_stale)
            self.assertEqual([entry.check for entry in result.vout], [1, 0, 1])
            self.assertEqual([entry.sof for entry in result.vout], [1, 1, 1])
            self.assertEqual(result.status, (0x00010000, 0x00000203, 0x03000000, 0, 0))
            self.assertEqual([period.bases["n2"] for period in result.periods], [0, 4, 8])

    def test_stale_ring_content(self):
        def edit(streams):
            streams["n2"][1] = streams["n2"][1][:14 * 2 + 1]

        # read word 0 of line 14 from this field and the rest from the field before
        masked = self.run_case(2, 4, 3, edit)
        writer = masked.writers["n2"]
        stale = writer.picture(1, predict_stale=True)
        self.assertEqual(stale.rows[14], [18 + 14] * 8 + [2 + 14] * 8)
        self.assertEqual(stale.rows[15], [2 + 15] * 16)
        self.assertEqual(writer.picture(1).taint[14], [False] * 8 + [True] * 8)
        self.assertEqual(writer.picture(1).taint[15], [True] * 16)

        # mask those vectors unless stale lines are predicted
        predicted = self.run_case(2, 4, 3, edit, predict_stale=True)
        self.assertEqual([entry.check for entry in masked.vout[:8]], [1] * 8)
        self.assertIn(0, [entry.check for entry in masked.vout[8:16]])
        self.assertEqual([entry.check for entry in predicted.vout], [1] * 24)
        self.assertEqual([entry.data for entry in predicted.vout], [entry.data for entry in masked.vout])
        self.assertEqual(masked.status[0], 0x00010000)

    def test_parity_error(self):
        def edit(streams):
            first = streams["n1"][1][0]
            streams["n1"][1][0] = first._replace(bottom=first.bottom ^ 1)

        result = self.run_case(1, 1, 2, edit)
        self.assertEqual([period.parity_error for period in result.periods], [False, True])
        self.assertEqual(result.status[2], 0x02010000)


    def test_slip_discards_one_field(self):
        normal = self.run_case(2, 2, 4, lambda streams: None, first_number=7)
        after_first = len(normal.vout) // 4

        # n-2 sends only the tail of period 0, as after a core reset that came once it had taken that start
        def n2_ahead(streams):
            streams["n2"][0] = streams["n2"][0][5:]

        slipped = self.run_case(2, 2, 4, n2_ahead, first_number=7, started=3)
        self.assertEqual(slipped.vout, normal.vout[after_first:])
        self.assertEqual([period.number for period in slipped.periods], [0, 1, 2])
        self.assertEqual(slipped.status, (0, 0x000B0000, 0x03000000, 0x01000101, 0x00000001))
        self.assertEqual([period.bases["n"] for period in slipped.periods], [0, 8, 16])

        # vin alone ahead: every line stream discards
        def vin_ahead(streams):
            streams["vin"][0] = streams["vin"][0][1:]

        slipped = self.run_case(2, 2, 4, vin_ahead, first_number=7, started=3)
        self.assertEqual(slipped.vout, normal.vout[after_first:])
        self.assertEqual(slipped.status, (0, 0, 0x03000100, 0x01010101, 0))

    def test_extra_beats_after_a_waiting_field(self):
        # n-2 ahead, n-1 discards a field with 4 extra beats, and n-2's first field has 3
        def edit(streams):
            streams["n2"][0] = streams["n2"][0][5:]
            streams["n2"][1] += [Beat(0, 0, 0x77)] * 3
            streams["n1"][0] += [Beat(0, 0, 0x66)] * 4

        slipped = self.run_case(2, 2, 4, edit, first_number=7, started=3)
        self.assertEqual([field.discarded for field in slipped.writers["n1"].fields], [True, False, False, False])
        self.assertEqual(slipped.status, (0, 0x000E0000, 0x03000000, 0x01000101, 0x00000001))

    def test_slip_of_two_periods(self):
        normal = self.run_case(2, 2, 5, lambda streams: None, first_number=6)
        after_second = 2 * len(normal.vout) // 5

        # n lost a start of field and one beat in its skid buffer, and so sends the tail of period 1
        def n_two_ahead(streams):
            streams["n"][1] = streams["n"][1][2:]
            del streams["n"][0]

        slipped = self.run_case(2, 2, 5, n_two_ahead, first_number=6, started=3)
        self.assertEqual(slipped.vout, normal.vout[after_second:])
        self.assertEqual([period.number for period in slipped.periods], [0, 1, 2])
        self.assertEqual(slipped.status, (0, 0x0000000E, 0x03000000, 0x02020200, 0x00000002))
        self.assertEqual([period.bases["n1"] for period in slipped.periods], [0, 8, 16])

    def test_rollback_after_early_start(self):
        # n-1 ends field 0 after two lines and then repeats number 0, so the field that starts early is discarded
        def n1_repeats(streams):
            repeated = [beat._replace(period=0) if beat.sof else beat for beat in streams["n1"][1]]
            streams["n1"][0] = streams["n1"][0][:2 * 2]
            streams["n1"].insert(1, repeated)

        result = self.run_case(2, 2, 3, n1_repeats)
        writer = result.writers["n1"]
        self.assertEqual([field.discarded for field in writer.fields], [False, True, False, False])
        self.assertEqual([field.base for field in writer.fields], [0, 8, 8, 16])
        self.assertEqual((result.status[0], result.status[3]), (0x00000100, 0x00000100))
        self.assertEqual([period.bases["n1"] for period in result.periods], [0, 8, 16])

    def test_discarded_field_leaves_slots_unknown(self):
        # n-1 starts one period late and its next field ends after two lines, so lines 2 and 3 are read
        # from slots that the discarded field may have written
        def n1_behind(streams):
            late = [beat._replace(period=(beat.period - 1) % 8) if beat.sof else beat for beat in streams["n1"][0]]
            streams["n1"][1] = streams["n1"][1][:2 * 2]
            streams["n1"].insert(0, late)

        result = self.run_case(2, 1, 3, n1_behind)
        self.assertEqual(result.status[3], 0x00000100)
        self.assertEqual(result.status[0], 0x00000100)
        writer = result.writers["n1"]
        self.assertTrue(writer.fields[0].discarded)
        self.assertEqual([field.base for field in writer.fields], [0, 0, 4, 8])
        picture = writer.picture(2, predict_stale=True)
        self.assertEqual(picture.taint[1], None)
        self.assertEqual(picture.taint[2], [True] * 16)


class Alignment(unittest.TestCase):
    @staticmethod
    def plan(numbers):
        starts, owners = align_fields({name: [(number + k) % 8 for k in range(6)]
                                       for name, number in zip(STREAM_NAMES, numbers)})
        return starts[0], [sum(discarded for _, discarded in owners[name]) for name in STREAM_NAMES]

    def test_level_numbers_start_at_once(self):
        self.assertEqual(self.plan((2, 2, 2, 2, 2)), ({name: 0 for name in STREAM_NAMES}, [0] * 5))

    def test_most_advanced_wins_across_the_wrap(self):
        start, discards = self.plan((7, 7, 0, 7, 7))
        self.assertEqual(discards, [1, 1, 0, 1, 1])
        self.assertEqual(start, {"n": 1, "n1": 1, "n2": 0, "n3": 1, "vin": 1})
        self.assertEqual(self.plan((0, 0, 0, 0, 7))[1], [0, 0, 0, 0, 1])

    def test_two_periods_apart(self):
        # vin two ahead of n, or two behind, is told apart
        self.assertEqual(self.plan((1, 1, 1, 1, 3))[1], [2, 2, 2, 2, 0])
        self.assertEqual(self.plan((1, 1, 1, 1, 7))[1], [0, 0, 0, 0, 2])
        self.assertEqual(self.plan((1, 2, 3, 2, 1))[1], [2, 1, 0, 1, 2])

        # n two ahead across the wrap, after a reset cleared a start of field held in its skid buffer
        self.assertEqual(self.plan((0, 6, 6, 6, 6))[1], [0, 2, 2, 2, 2])

    def test_difference_of_four_counts_as_ahead(self):
        self.assertEqual(self.plan((0, 0, 0, 0, 4))[1], [4, 4, 4, 4, 0])
        self.assertEqual(self.plan((4, 0, 0, 0, 0))[1], [4, 0, 0, 0, 0])


class CaseFiles(unittest.TestCase):
    def test_cases_reproduce(self):
        for name in CASE_NAMES:
            with self.subTest(case=name):
                folder = os.path.join(CASES_FOLDER, name)
                files = load_case(folder)
                result = CalwModel().run(files.streams, files.configs)
                self.assertEqual(len(result.periods), files.periods)
                self.assertEqual(result.vout, files.vout)
                self.assertEqual(result.status, files.status)
                print(f"\n  {name}: {len(result.vout)} vectors and status match", end="", flush=True)
        print("\n  ", end="")


if __name__ == "__main__":
    unittest.main(verbosity=2)
