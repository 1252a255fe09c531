"""Checks of the reference model against the rules and examples of the plan."""

import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cfr_model as model
import cfr_timeline as timeline
from cfr_stimulus import PLACED_SPIKES, Source, block_params, xorshift32


def settings(changes=None):
    registers = model.shadow_defaults()
    registers.update(changes or {})
    return model.Settings(registers)


class DataPath(unittest.TestCase):

    def test_unit_gain_passes_samples(self):
        samples = np.arange(-2048, 2048, dtype=np.int64)
        self.assertTrue(np.array_equal(model.gain_multiply(samples, 0x4000), samples))

    def test_gain_rounds_and_saturates(self):
        samples = np.array([3, -3, 2047, -2048], dtype=np.int64)
        self.assertEqual(list(model.gain_multiply(samples, 0x2000)), [2, -1, 1024, -1024])
        self.assertEqual(list(model.gain_multiply(samples, 0xFFFF)), [12, -12, 8188, -8192])

    def test_unit_pulse_cuts_peak_to_threshold(self):
        kernel = np.zeros(model.TAPS, dtype=np.int64)
        kernel[16] = 1024
        values = np.zeros(model.BLOCK_SAMPLES, dtype=np.int64)
        values[40] = 3000
        values[64] = -2500
        values[2047] = 1200
        result = model.cancel(values, 1000, kernel)
        self.assertEqual(result[40], 1000)
        self.assertEqual(result[64], -1000)
        self.assertEqual(result[2047], 1000)
        self.assertEqual(int(np.count_nonzero(result != values)), 3)

    def test_first_maximum_wins(self):
        kernel = np.zeros(model.TAPS, dtype=np.int64)
        kernel[16] = 1024
        values = np.zeros(model.BLOCK_SAMPLES, dtype=np.int64)
        values[3] = 900
        values[7] = -900
        result = model.cancel(values, 100, kernel)
        self.assertEqual((result[3], result[7]), (100, -900))

    def test_products_outside_block_dropped(self):
        kernel = np.ones(model.TAPS, dtype=np.int64) * 1024
        values = np.zeros(model.BLOCK_SAMPLES, dtype=np.int64)
        values[0] = 200
        result = model.cancel(values, 100, kernel)
        self.assertTrue(np.all(result[:16] == np.array([100] + [-100] * 15)))
        self.assertEqual(result[16], 0)

    def test_landing_order_and_saturation(self):
        kernel = np.zeros(model.TAPS, dtype=np.int64)
        kernel[0] = 1024
        kernel[31] = -2048
        values = np.zeros(model.BLOCK_SAMPLES, dtype=np.int64)
        values[31] = 8191
        values[62] = 5000
        result = model.cancel(values, 0, kernel)
        # window 0 lands +16382 first and saturates at 8191, then window 1 takes 5000 off
        self.assertEqual(result[46], 3191)

    def test_requantizer_clips(self):
        values = np.zeros(model.BLOCK_SAMPLES, dtype=np.int64)
        values[32] = 2032
        values[33] = 2040
        values[34] = -2056
        values[35] = -2057
        codes, clips = model.requantize(values)
        self.assertEqual([int(code) for code in codes[:4]], [127, 127, 0x80, 0x80])
        self.assertEqual(clips, 2)


class GainLoop(unittest.TestCase):

    def test_window_not_full_uses_initial_gain(self):
        hub = model.JointGain()
        for _ in range(model.HISTORY - 1):
            self.assertEqual(hub.update([2047] * 4, settings({model.GAIN_INIT: 0x3000})), 0x3000)

    def test_floor_holds_gain_on_quiet_blocks(self):
        hub = model.JointGain()
        for _ in range(300):
            gain = hub.update([0] * 4, settings())
        self.assertEqual(gain, 0x4000)

    def test_attack_and_clamps(self):
        hub = model.JointGain()
        for _ in range(model.HISTORY):
            gain = hub.update([2047, 0, 0, 0], settings())
        self.assertLess(gain, 0x4000)
        crossed = settings({model.GAIN_MIN: 0x6000, model.GAIN_MAX: 0x2000})
        self.assertEqual(hub.update([2047] * 4, crossed), 0x6000)
        zero = settings({model.GAIN_MIN: 0, model.TARGET_PEAK: 0, model.ATTACK_SHIFT: 0})
        self.assertEqual(hub.update([2047] * 4, zero), 0)


class Stimulus(unittest.TestCase):

    def test_xorshift_sequence(self):
        self.assertEqual(xorshift32(1), 270369)
        self.assertEqual(xorshift32(270369), 67634689)

    def test_placed_spikes_cover_every_position(self):
        first, second = block_params(PLACED_SPIKES, noise_shift=12, rate=255, magnitude=1500, step=1)
        source = Source(5, first, second)
        positions = set()
        for word in range(model.WORDS):
            for position, value in enumerate(source.word(word)[0]):
                if value:
                    positions.add((word * 8 + position) % 32)
        self.assertEqual(positions, set(range(32)))


    def test_pair_shares_one_word(self):
        for offset, low in ((1, -700), (5, 699)):
            first, second = block_params(PLACED_SPIKES, noise_shift=12, rate=255, magnitude=700, offset=offset,
                                         pair=True)
            source = Source(9, first, second)
            for word in range(0, model.WORDS, 4):
                samples = source.word(word)[0]
                self.assertEqual(sorted(samples), [-700] + [0] * 6 + [699])
                self.assertEqual(samples[1], low)
                for _ in range(3):
                    source.word(word)


class Ports(unittest.TestCase):

    def test_output_timing_and_bank_rule(self):
        scenario = timeline.Scenario("check")
        scenario.reset("core", 0, 40000)
        scenario.reset("ring", 0, 40000)
        params = block_params(PLACED_SPIKES, noise_shift=4, rate=255, magnitude=1000, step=3)
        scenario.block(100, 1, params)
        scenario.block(364, 2, params)
        scenario.block(626, 3, params)
        scenario.block(890, 4, params)
        expect = timeline.simulate(scenario)
        firsts = [first for first, block, count, full in expect.outputs]
        first = 280 + 12 * model.ITERATIONS + model.FIRST_KEPT
        self.assertEqual(firsts, [100 + first, 364 + first, 890 + first])

    def test_start_inside_discarded_block_ignored(self):
        scenario = timeline.Scenario("check")
        scenario.reset("core", 0, 40000)
        scenario.reset("ring", 0, 40000)
        params = block_params(PLACED_SPIKES, noise_shift=4, rate=255, magnitude=1000, step=3)
        scenario.block(100, 1, params)
        scenario.block(356, 2, params)
        scenario.block(612, 3, params, starts=[100])
        scenario.block(912, 4, params)
        expect = timeline.simulate(scenario)
        firsts = [first for first, block, count, full in expect.outputs]
        first = 280 + 12 * model.ITERATIONS + model.FIRST_KEPT
        self.assertEqual(firsts, [100 + first, 356 + first, 912 + first])
        # the block after the discarded one is its own record's 256 words
        self.assertEqual(expect.blocks[2].words, [(3, word) for word in range(model.WORDS)])


    def test_dense_reads_may_fill_queue(self):
        scenario = timeline.Scenario("check")
        scenario.reset("core", 0, 40000)
        scenario.reset("ring", 0, 40000)
        scenario.ring_cursor = 20
        for _ in range(20):
            scenario.read(model.BUILD)
        scenario.write(model.KERNEL + 3, 0x123)
        scenario.ring_wait(300)
        scenario.check(model.KERNEL + 3)
        expect = timeline.simulate(scenario)
        fates = [item.fate for item in expect.commands]
        self.assertEqual(fates[:8], ["ok"] * 8)
        self.assertTrue(expect.commands[20].full)
        # the tap reads back unchanged only together with S.DROPPED
        outcomes = {(data, bool(status & mask & 8)) for status, mask, errors, data, data_mask
                    in expect.fetches[-1].alternatives}
        self.assertEqual(outcomes, {(0x123, False), (0, True)})


if __name__ == "__main__":
    unittest.main()
