#!/usr/bin/env python3
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import psync_model as model


class Arithmetic(unittest.TestCase):

    def test_product_by_hand(self):
        first = model.unpack_beat(model.pack_beat(((3, 4), (1, -2))))
        second = model.unpack_beat(model.pack_beat(((5, -1), (-2, 3))))
        self.assertEqual(first, ((3, 4), (1, -2)))
        # re: 5*3 + (-1)*4 + (-2)*1 + 3*(-2), im: (-1)*3 - 5*4 + 3*1 - (-2)*(-2)
        self.assertEqual(model.product(first, second), (3, -24))

    def test_product_full_scale(self):
        corner = ((-2048, -2048), (-2048, -2048))
        self.assertEqual(model.product(corner, corner), (1 << 24, 0))
        self.assertEqual(model.narrow_product((1 << 24, -(1 << 24)), 0), (32767, -32768))
        self.assertEqual(model.narrow_product((-(1 << 24), 1 << 24), 8), (-32768, 32767))
        self.assertEqual(model.narrow_product((-300, 77), 4), (-19, 4))

    def test_beat_fields(self):
        word = model.pack_beat(((-2048, 2047), (-1, 1)))
        self.assertEqual(word, 0x001FFF7FF800)
        self.assertEqual(model.unpack_beat(word), ((-2048, 2047), (-1, 1)))

    def test_narrow_edges(self):
        self.assertEqual(model.narrow(32767, 0), 32767)
        self.assertEqual(model.narrow(32768, 0), 32767)
        self.assertEqual(model.narrow(-32768, 0), -32768)
        self.assertEqual(model.narrow(-32769, 0), -32768)
        self.assertEqual(model.narrow(65535, 1), 32767)
        self.assertEqual(model.narrow(65536, 1), 32767)
        self.assertEqual(model.narrow(-65536, 1), -32768)
        self.assertEqual(model.narrow(-65537, 1), -32768)
        self.assertEqual(model.narrow(-1, 4), -1)
        self.assertEqual(model.narrow(-17, 4), -2)
        self.assertEqual(model.narrow(17, 4), 1)
        self.assertEqual(model.narrow((1 << 25) - 1, 15), 1023)
        self.assertEqual(model.usat16(65536), 65535)
        self.assertEqual(model.usat16(-1), 0)

    def test_rotation(self):
        self.assertEqual([model.rotate((5, -7), d) for d in range(4)],
                         [(5, -7), (-7, -5), (-5, 7), (7, 5)])
        self.assertEqual(model.rotate((-32768, 0), 2), (32768, 0))
        self.assertEqual(model.differential_code(3, 0), 1)
        self.assertEqual(model.differential_code(1, 0), 3)
        self.assertEqual(model.element(0b11100100, 2), 2)

    def test_lane_step_bound(self):
        acc = (0, 0)
        for _ in range(143):
            acc = model.lane_step(acc, (-32768, -32768), 2)
        self.assertEqual(acc, (143 * 32768, 143 * 32768))
        with self.assertRaises(ArithmeticError):
            model.lane_step(((1 << 23) - 1, 0), (1, 0), 0)

    def test_metric(self):
        self.assertEqual(model.metric_terms((-32768 << 2, -32768 << 2), 2, 4096),
                         (-32768, -32768, 1 << 31, 65535, 65535))
        self.assertEqual(model.metric_terms((32767, 32767), 0, 4096)[3], 65532)
        self.assertEqual(model.metric_terms((1000, -2000), 0, 300), (1000, -2000, 5000000, 152, 11))

    def test_reciprocal(self):
        self.assertEqual(model.reciprocal(0), 65535)
        self.assertEqual(model.reciprocal(1), 65535)
        self.assertEqual(model.reciprocal((1 << 34) - 1), 64)
        self.assertEqual(model.reciprocal(1 << 24), 65535)
        self.assertEqual(model.reciprocal((1 << 24) + 1), 65535)
        self.assertEqual(model.reciprocal(1 << 25), 32768)


class Decisions(unittest.TestCase):

    def test_insert_rule(self):
        entries = [(9, 1, 0), (7, 2, 0), (7, 3, 1), (5, 4, 0)]
        self.assertEqual(model.insert(entries, (7, 5, 0)),
                         [(9, 1, 0), (7, 2, 0), (7, 3, 1), (7, 5, 0), (5, 4, 0)])
        self.assertEqual(model.insert(entries, (10, 6, 0))[0], (10, 6, 0))
        self.assertEqual(model.insert([], (0, 7, 1)), [(0, 7, 1)])

        full = [(90 - index, index, 0) for index in range(8)]
        self.assertEqual(model.insert(full, (83, 20, 0)), full)
        self.assertEqual(model.insert(full, (84, 21, 0)), full[:7] + [(84, 21, 0)])
        self.assertEqual(model.insert(full, (90, 22, 1)), full[:1] + [(90, 22, 1)] + full[1:7])

    def test_pa_decision(self):
        metrics = [[0] * 8 for _ in model.OFFSETS]
        metrics[1][6] = 50
        metrics[3][2] = 50
        metrics[3][4] = 50
        metrics[0][1] = 20
        metrics[4][0] = 20
        self.assertEqual(model.pa_decision(metrics), (6, -1, 1, 50))
        metrics[3][2] = 10
        metrics[3][4] = 10
        self.assertEqual(model.pa_decision(metrics), (6, -1, -2, 50))
        self.assertEqual(model.pa_decision([[0] * 8 for _ in model.OFFSETS]), (0, -2, -1, 0))

    def test_beats(self):
        self.assertEqual(model.pa_beat(5, -2, 1, 0x1234), 0x05611234)
        self.assertEqual(model.survivor_beat(8, (0xABCD, 767, 1), ), 0x86FFABCD)

    def test_maps(self):
        self.assertEqual([model.sa_subcarrier(0, m) for m in (0, 71, 72, 143)], [40, 253, 257, 470])
        self.assertEqual(model.sa_subcarrier(2, 143) + 2, 474)
        self.assertEqual([model.pa_subcarrier(m) for m in (0, 61, 62, 123)], [132, 254, 257, 379])
        self.assertEqual(model.cell_id(17, 5), 256 * 2 + 32 * 1 + 5)


class LaneGroups(unittest.TestCase):

    # every survivor of the plan gets a saturated full metric
    def saturated_order(self, survivors, lanes):
        final = []
        for group, offset_index, word_lanes in model.full_pass_plan(survivors, lanes):
            for lane in word_lanes:
                final = model.insert(final, (65535, model.cell_id(group, lane), offset_index))
        return [entry[1:] for entry in final]

    def test_pass_groups(self):
        self.assertEqual([model.pass_group_of(identity, 16) for identity in (5, 20, 767)], [0, 1, 47])
        self.assertEqual([model.pass_group_of(identity, 32) for identity in (5, 20, 767)], [0, 0, 23])

    def test_tie_across_halves(self):
        survivors = [(40000, 20, 0), (30000, 5, 0)]
        self.assertEqual(model.full_pass_plan(survivors, 16), [(0, 0, [20]), (0, 0, [5])])
        self.assertEqual(model.full_pass_plan(survivors, 32), [(0, 0, [5, 20])])
        self.assertEqual(self.saturated_order(survivors, 16), [(20, 0), (5, 0)])
        self.assertEqual(self.saturated_order(survivors, 32), [(5, 0), (20, 0)])

    def test_offset_and_word_split_passes(self):
        # IDs 32 apart sit in different words, and each offset index has its own passes
        survivors = [(900, 40, 0), (800, 8, 0), (700, 21, 1), (600, 3, 1), (500, 7, 0)]
        self.assertEqual(self.saturated_order(survivors, 16), [(40, 0), (7, 0), (8, 0), (21, 1), (3, 1)])
        self.assertEqual(self.saturated_order(survivors, 32), [(40, 0), (7, 0), (8, 0), (3, 1), (21, 1)])

    def test_lane_count_checked(self):
        with self.assertRaises(ValueError):
            model.search([0] * model.TABLE_WORDS, [0] * model.SUBCARRIERS, [0] * model.SUBCARRIERS, 1, lanes=24)
        self.assertEqual([model.results_name(lanes) for lanes in (16, 32)], ["results.hex", "results_32.hex"])


REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")


class CasesAt32Lanes(unittest.TestCase):

    def check_folders(self, cases):
        names = sorted(name for name in os.listdir(cases) if os.path.isfile(os.path.join(cases, name, "ctrl.hex")))
        for name in names:
            with self.subTest(case=name):
                folder = os.path.join(cases, name)
                result = model.search(*model.load_case(folder), lanes=32)
                self.assertEqual(model.check_case(folder, result), 0)
        return names

    def test_cases(self):
        self.assertIn("tie_halves", self.check_folders(CASES))

    def test_tie_halves_depends_on_lanes(self):
        folder = os.path.join(CASES, "tie_halves")
        inputs = model.load_case(folder)
        expected_16 = model.read_hex(os.path.join(folder, "results.hex"))
        expected_32 = model.read_hex(os.path.join(folder, "results_32.hex"))
        self.assertNotEqual(expected_16, expected_32)
        self.assertEqual(model.search(*inputs, lanes=16).beats, expected_16)
        self.assertNotEqual(model.search(*inputs, lanes=32).beats, expected_16)


if __name__ == "__main__":
    unittest.main()
