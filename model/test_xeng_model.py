import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from xeng_model import (BEATS_PER_INTEGRATION, BLOCK_SET_WORDS, Blanker, Config, Xeng,  # noqa: E402
                        block_set_words, integration_beats, is_blanked, join_word, pack_beat,
                        power, run, split_word, step_state, unpack_beat, word_position)


def quiet_block_set(samples):
    """Block-set data with weight 0 everywhere except samples[(sample, channel, input)]."""
    weight = np.zeros((16, 3, 32), dtype=int)
    real = np.zeros_like(weight)
    imag = np.zeros_like(weight)
    for (sample, channel, index), (w, re, im) in samples.items():
        weight[sample, channel, index] = w
        real[sample, channel, index] = re
        imag[sample, channel, index] = im
    return block_set_words(weight, real, imag)


def random_block_sets(count, seed):
    rng = np.random.default_rng(seed)
    sets = []
    for _ in range(count):
        weight = rng.integers(0, 16, (16, 3, 32))
        real = rng.integers(-8, 8, (16, 3, 32))
        imag = rng.integers(-8, 8, (16, 3, 32))
        sets.append(block_set_words(weight, real, imag))
    return sets


def flagged(data_words):
    return [(position == 0, data) for position, data in enumerate(data_words)]


def first_difference(expected, got):
    """None when two beat lists match, else the first mismatch.

    The list diff of assertEqual takes minutes on 1,728 long integers, so mismatches are reported here.
    """
    if len(expected) != len(got):
        return f"{len(got)} beats, expected {len(expected)}"
    for index, (want, have) in enumerate(zip(expected, got)):
        if want != have:
            return f"beat {index} is {have:032x}, expected {want:032x}"
    return None


def totals_of(integration, channel, i, j):
    return tuple(int(integration.totals[name][channel, i, j])
                 for name in ("real", "imag", "weight_sum", "count"))


class PowerTest(unittest.TestCase):

    def test_clamp(self):
        self.assertEqual(power(-8, -8), 255)
        self.assertEqual(power(-8, 7), 226)
        self.assertEqual(power(7, 7), 196)
        self.assertEqual(power(0, -1), 2)

    def test_word_fields(self):
        data = join_word([(15, -8, -8), (0, 7, -1), (9, 0, 3), (1, -5, 2)])
        self.assertEqual(data, 0x12B_930_0F7_F88)
        self.assertEqual(split_word(data), [(15, -8, -8), (0, 7, -1), (9, 0, 3), (1, -5, 2)])
        self.assertEqual(word_position(0), (0, 0, 0))
        self.assertEqual(word_position(17), (0, 2, 1))
        self.assertEqual(word_position(383), (15, 2, 7))


class StepTest(unittest.TestCase):

    def test_largest_steps(self):
        self.assertEqual(step_state(0, 255, 255, 255, 255), (255, 255))
        self.assertEqual(step_state(255, 0, 0, 255, 255), (0, 255))
        self.assertEqual(step_state(254, 1, 255, 255, 255), (255, 1))
        self.assertEqual(step_state(100, 255, 40, 255, 255), (40, 60))

    def test_no_wrap_at_ends(self):
        self.assertEqual(step_state(254, 1, 255, 2, 2), (255, 1))
        self.assertEqual(step_state(10, 1, 10, 2, 2), (10, 0))
        self.assertEqual(step_state(0, 0, 0, 255, 255), (0, 0))

    def test_partial_steps(self):
        self.assertEqual(step_state(0, 255, 18, 11, 113), (11, 142))
        self.assertEqual(step_state(11, 142, 18, 11, 113), (18, 29))


class BlankingTest(unittest.TestCase):

    def test_threshold_is_strict(self):
        self.assertFalse(is_blanked(16, 0, 4, 0x40))
        self.assertTrue(is_blanked(18, 0, 4, 0x40))
        self.assertFalse(is_blanked(0, 46, 8, 0x5C))
        self.assertTrue(is_blanked(0, 47, 8, 0x5C))
        self.assertFalse(is_blanked(255, 255, 0, 0))
        self.assertTrue(is_blanked(2, 0, 255, 0))

    def test_decision_before_step(self):
        config = Config(threshold=16, median_step=255, mad_step=255)
        blanker = Blanker()
        quiet = (0, 0, 0)

        # sample time 0 keeps input 0 and steps it, input 1 has weight 0 and holds
        out = blanker.word(0, join_word([(1, 1, 0), (0, -8, -8), quiet, quiet]), config)
        self.assertEqual(split_word(out)[0], (1, 1, 0))
        self.assertEqual((blanker.median[0][0], blanker.mad[0][0]), (2, 2))
        self.assertEqual((blanker.median[0][1], blanker.mad[0][1]), (0, 255))

        # sample time 1 sees the stepped state, blanks and does not step
        out = blanker.word(24, join_word([(1, 2, 0), quiet, quiet, quiet]), config)
        self.assertEqual(split_word(out)[0], (0, 2, 0))
        self.assertEqual((blanker.median[0][0], blanker.mad[0][0]), (2, 2))

        # next block-set blanks on the stored state and still steps
        out = blanker.word(0, join_word([(5, 2, 0), quiet, quiet, quiet]), config)
        self.assertEqual(split_word(out)[0], (0, 2, 0))
        self.assertEqual((blanker.median[0][0], blanker.mad[0][0]), (8, 6))
        self.assertEqual(blanker.blanked, 2)

    def test_state_per_channel(self):
        config = Config(threshold=16, median_step=255, mad_step=255)
        blanker = Blanker()
        blanker.word(13, join_word([(0, 0, 0), (3, -8, 7), (0, 0, 0), (0, 0, 0)]), config)
        self.assertEqual((blanker.median[1][21], blanker.mad[1][21]), (226, 226))
        self.assertEqual(blanker.median[0][21], 0)
        self.assertEqual(blanker.median[2][21], 0)


class CorrelationTest(unittest.TestCase):

    def test_diagonal_tile(self):
        words = quiet_block_set({(s, 0, index): sample for s in range(16)
                                 for index, sample in ((0, (3, 1, 2)), (1, (2, 3, -1)), (4, (1, 0, 1)))})
        [integration] = run(flagged(words), Config(length=1, threshold=255))
        self.assertEqual(totals_of(integration, 0, 0, 1), (96, 672, 96, 16))
        self.assertEqual(totals_of(integration, 0, 1, 0), (96, -672, 96, 16))
        self.assertEqual(totals_of(integration, 0, 0, 0), (720, 0, 144, 16))
        self.assertEqual(totals_of(integration, 0, 0, 4), (96, -48, 48, 16))

        beats = integration_beats(integration)
        pairs = {(field["channel"], field["i"], field["j"]) for field in map(unpack_beat, beats)}
        self.assertEqual(len(beats), BEATS_PER_INTEGRATION)
        self.assertEqual(len(pairs), BEATS_PER_INTEGRATION)
        self.assertIn((0, 1, 0), pairs)
        self.assertIn((2, 0, 4), pairs)
        self.assertNotIn((0, 4, 0), pairs)
        self.assertIsNone(first_difference(sorted(beats), beats))

    def test_full_scale_widths(self):
        weight = np.full((16, 3, 32), 15)
        real = np.full((16, 3, 32), -8)
        imag = np.where(np.arange(32) % 2 == 0, -8, 7) * np.ones((16, 3, 1), dtype=int)
        words = flagged(block_set_words(weight, real, imag)) * 255
        [integration] = run(words, Config(length=255, threshold=255, median_step=255, mad_step=255))
        self.assertEqual(totals_of(integration, 2, 0, 0), (117_504_000, 0, 918_000, 4080))
        self.assertEqual(totals_of(integration, 2, 1, 1), (103_734_000, 0, 918_000, 4080))
        self.assertEqual(totals_of(integration, 2, 0, 1), (7_344_000, 110_160_000, 918_000, 4080))
        self.assertEqual(totals_of(integration, 2, 1, 0), (7_344_000, -110_160_000, 918_000, 4080))

        beats = integration_beats(integration)
        fields = [unpack_beat(beat) for beat in beats]
        self.assertEqual(min(field["imag"] for field in fields), -110_160_000)
        self.assertEqual(max(field["real"] for field in fields), 117_504_000)
        self.assertEqual({field["weight_sum"] for field in fields}, {918_000})
        self.assertEqual({field["count"] for field in fields}, {4080})


class BeatTest(unittest.TestCase):

    def test_layout(self):
        beat = pack_beat(0x1234, 2, 31, 17, -1, 5, 0xABCDE, 0xFED)
        self.assertEqual(f"{beat:032x}", "12340bf1abcdefed00000005ffffffff")

    def test_width_guard(self):
        with self.assertRaises(ValueError):
            pack_beat(0, 0, 0, 0, 1 << 31, 0, 0, 0)
        with self.assertRaises(ValueError):
            pack_beat(0, 0, 0, 0, 0, 0, 0, 1 << 12)

    def test_number_wraps(self):
        xeng = Xeng(Config(length=1))
        xeng.integration_number = 0xFFFF
        numbers = []
        for words in random_block_sets(2, seed=3):
            for first, data in flagged(words):
                result = xeng.push(first, data)
            numbers.append(result.number)
        self.assertEqual(numbers, [0xFFFF, 0])
        self.assertEqual(unpack_beat(integration_beats(result)[0])["number"], 0)


class StreamTest(unittest.TestCase):

    def test_alignment(self):
        config = Config(length=2, threshold=0x10, mad_step=0x40)
        sets = random_block_sets(4, seed=1)
        clean = run(sum((flagged(words) for words in sets), []), config)

        # junk, a partial block-set quiet at sample time 0, a missing flag, a trailing part
        junk = [(False, 0xFFF_FFF_FFF_FFF), (False, 0x123_456_789_ABC), (False, 0)]
        partial = flagged(quiet_block_set({}))[:24] + flagged(sets[3])[24:150]
        missing = [(False, data) for data in sets[3]]
        stream = junk + flagged(sets[0]) + flagged(sets[1]) + partial + flagged(sets[2]) + missing
        stream += flagged(sets[0])[:200]
        runs = [run(stream, config, rewind_discarded=rewind) for rewind in (False, True)]

        self.assertEqual(len(clean), 2)
        for integrations in runs:
            self.assertEqual([i.number for i in integrations], [0, 1])
            for expected, got in zip(clean, integrations):
                self.assertIsNone(first_difference(integration_beats(expected), integration_beats(got)))

    def test_discarded_block_set_steps(self):
        config = Config(length=2, threshold=0x10, mad_step=0x40)
        sets = random_block_sets(2, seed=2)
        stream = flagged(sets[0])[:30] + flagged(sets[0]) + flagged(sets[1])
        stepped, rewound = (run(stream, config, rewind_discarded=rewind) for rewind in (False, True))
        clean = run(flagged(sets[0]) + flagged(sets[1]), config)
        self.assertIsNone(first_difference(integration_beats(clean[0]), integration_beats(rewound[0])))
        self.assertIsNotNone(first_difference(integration_beats(clean[0]), integration_beats(stepped[0])))

    def test_incomplete_dropped(self):
        sets = random_block_sets(3, seed=4)
        stream = sum((flagged(words) for words in sets), [])
        self.assertEqual(len(run(stream, Config(length=2))), 1)
        self.assertEqual(len(run(stream[:-1], Config(length=3))), 0)

    def test_length_latched(self):
        sets = random_block_sets(4, seed=5)
        stream = sum((flagged(words) for words in sets), [])
        changes = [(100, {"length": 3}), (BLOCK_SET_WORDS, {"length": 1})]
        integrations = run(stream, Config(length=2), changes=changes)
        self.assertEqual([i.length for i in integrations], [2, 1, 1])
        self.assertEqual([i.number for i in integrations], [0, 1, 2])


if __name__ == "__main__":
    unittest.main()
