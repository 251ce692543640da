"""Dewberry-MRC reference model tests"""

import cmath
import copy
import itertools
import math
import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from channel import Channel  # noqa: E402
from dewberry_model import (  # noqa: E402
    BEAM_THRESHOLD, BEATS_PER_BLOCK, BLOCK_COUNT, COSINE, DROP_COUNT, ENTRIES,
    OKAY, RESET_ESTIMATE, REVISIONS, SINE, SLVERR, STATUS,
    Config, Dewberry, Estimate, Options, accumulate, accumulate_saturated,
    combine, is_excluded, llr, llr_rounded, pack_block, power_log2, rotate,
    sat, unpack_block, update_estimate, weight, wrap,
)

BEAM_EXCLUSION = Options(beam_exclusion=True)
LLR_FORMAT = Options(llr_format=True)


def feed(model, beats, last_at=None):
    events = [model.beat(data, index == last_at) for index, data in enumerate(beats)]
    return [event for event in events if event]


def block_beats(seed, count=BEATS_PER_BLOCK):
    rng = random.Random(seed)
    return [rng.getrandbits(128) for _ in range(count)]


def single_beam(gain, doppler):
    return Channel(7, [gain] + [0] * 15, [doppler] + [0] * 15)


class NumberTest(unittest.TestCase):

    def test_sat(self):
        self.assertEqual(sat(32767, 16), 32767)
        self.assertEqual(sat(32768, 16), 32767)
        self.assertEqual(sat(-32768, 16), -32768)
        self.assertEqual(sat(-40000, 16), -32768)
        self.assertEqual(sat(2048, 12), 2047)
        self.assertEqual(sat(-2049, 12), -2048)
        self.assertEqual(sat(-5, 12), -5)

    def test_wrap(self):
        self.assertEqual(wrap(32767, 16), 32767)
        self.assertEqual(wrap(32768, 16), -32768)
        self.assertEqual(wrap(65535, 16), -1)
        self.assertEqual(wrap(-32769, 16), 32767)
        self.assertEqual(wrap(0x12345, 16), 0x2345)

    def test_llr_floors(self):
        self.assertEqual(llr(-1, 16), -1)
        self.assertEqual(llr(15, 16), 0)
        self.assertEqual(llr(16, 16), 1)
        self.assertEqual(llr(-17, 16), -2)
        self.assertEqual(llr(11520, 255), 11475)
        self.assertEqual(llr(-11520, 255), -11475)
        self.assertEqual(llr(-1000, 0), 0)

    def test_llr_beyond_bound_is_refused(self):
        with self.assertRaises(AssertionError):
            llr(131071, 255)

    def test_power_log2(self):
        self.assertEqual([power_log2(p) for p in (0, 1, 2, 2047, 2048, 65535)],
                         [0, 0, 1, 10, 11, 15])


class TableTest(unittest.TestCase):

    def test_sine_symmetries(self):
        self.assertEqual(len(SINE), 256)
        self.assertEqual((SINE[0], SINE[64], SINE[128], SINE[192]), (0, 127, 0, -127))
        for i in range(256):
            self.assertEqual(SINE[(i + 128) % 256], -SINE[i], i)
            self.assertEqual(SINE[(128 - i) % 256], SINE[i], i)
            self.assertEqual(COSINE[i], SINE[(i + 64) % 256], i)
            self.assertLessEqual(abs(SINE[i]), 127)

    def test_no_entry_on_a_half(self):
        for i in range(256):
            scaled = 127 * math.sin(2 * math.pi * i / 256)
            self.assertGreater(abs(abs(scaled - math.floor(scaled)) - 0.5), 1e-3, i)

    def test_rotate_turns_back(self):
        x = complex(100, -50)
        for theta in range(0, 65536, 97):
            yi, yq = rotate(int(x.real), int(x.imag), theta)
            angle = 2 * math.pi * (theta >> 8) / 256
            expected = x * cmath.exp(-1j * angle) * 127 / 128
            self.assertLessEqual(abs(complex(yi, yq) - expected), 2.5, theta)

    def test_stated_widths_hold_at_full_scale(self):
        corners = (-128, 127)
        gains = (-32768, 32767)
        largest_w = 0
        for index in range(256):
            for xi in corners:
                for xq in corners:
                    yi, yq = rotate(xi, xq, index << 8)
                    self.assertLessEqual(max(abs(yi), abs(yq)), 254)
                    for gi in gains:
                        for gq in gains:
                            wi, wq = weight(yi, yq, gi, gq)
                            largest_w = max(largest_w, abs(wi), abs(wq))
        self.assertLess(largest_w, 1 << 13)
        zi, zq = combine([(largest_w, -largest_w)] * 16)
        self.assertLess(abs(zi), 1 << 17)
        self.assertLess(abs(zq), 1 << 17)


class UpdateTest(unittest.TestCase):

    def test_worked_example(self):
        held = Estimate(gain_i=0, gain_q=0, rate=100, power=2048)
        new = update_estimate(held, [64000, 0], [0, 64000], energy=32000, seg_len_log2=4)
        self.assertEqual(new.gain_i, 2000)
        self.assertEqual(new.gain_q, 2000)
        self.assertEqual(new.power, 2000)
        self.assertEqual(new.rate, 100 + 488)

    def test_gain_floor_and_power_bound(self):
        held = Estimate(gain_i=0, gain_q=0, rate=0, power=0)
        new = update_estimate(held, [-1, 260_000], [0, 260_000], energy=16 * 33_100,
                              seg_len_log2=4)
        self.assertEqual(new.gain_i, -1)
        self.assertEqual(new.gain_q, 16250)
        self.assertEqual(new.power, 33_100)
        self.assertEqual(new.rate, -2047)

    def test_power_beyond_bound_is_refused(self):
        held = Estimate(gain_i=0, gain_q=0, rate=0, power=0)
        with self.assertRaises(AssertionError):
            update_estimate(held, [0, 0], [0, 0], energy=(1 << 26) - 1, seg_len_log2=4)

    def test_gain_beyond_bound_is_refused(self):
        held = Estimate(gain_i=0, gain_q=0, rate=0, power=0)
        with self.assertRaises(AssertionError):
            update_estimate(held, [0, 10_000_000], [0, 10_000_000], energy=0, seg_len_log2=4)

    def test_rate_saturation(self):
        held = Estimate(gain_i=0, gain_q=0, rate=32000, power=0)
        new = update_estimate(held, [131_008, 0], [0, 131_008], energy=0, seg_len_log2=4)
        self.assertEqual(new.rate, 32767)
        held = Estimate(gain_i=0, gain_q=0, rate=-32000, power=0)
        new = update_estimate(held, [0, 131_008], [131_008, 0], energy=0, seg_len_log2=4)
        self.assertEqual(new.rate, -32768)

    def test_negative_phase_step(self):
        held = Estimate(gain_i=0, gain_q=0, rate=0, power=65535)
        new = update_estimate(held, [0, 64000], [64000, 0], energy=0, seg_len_log2=4)
        self.assertEqual(new.rate, -31)


class ChannelTest(unittest.TestCase):
    """One clean beam and one pass."""

    def run_single_pass(self, gain, doppler, repeat_log2=4, held_rate=None):
        model = Dewberry()
        self.assertEqual(model.write(0x00, 1), OKAY)
        self.assertEqual(model.write(0x08, repeat_log2), OKAY)

        # Hold the channel's own gain at each segment's middle, after the rotator
        if held_rate is not None:
            for segment in range(16):
                turn = (doppler * 16 * segment + (doppler - held_rate) * 7.5) / 65536
                start = 4096 * gain * cmath.exp(2j * math.pi * turn)
                model.store[0][segment] = Estimate(
                    round(start.real), round(start.imag), held_rate, 65535)

        _, samples = single_beam(gain, doppler).block(repeat_log2)
        feed(model, pack_block(samples), BEATS_PER_BLOCK - 1)
        return model

    def test_gain_recovered_after_a_pass(self):
        # Expect 32 * 127 * 127 / 128 per unit gain, from the table and soft symbol scale
        for gain in (cmath.rect(0.75, 0.3), cmath.rect(1.0, -0.7)):
            model = self.run_single_pass(gain, 0, repeat_log2=0)
            for segment in range(16):
                estimate = model.store[0][segment]
                error = abs(complex(estimate.gain_i, estimate.gain_q) - 4032.25 * gain)
                self.assertLessEqual(error, 0.02 * 4096, (gain, segment))

    def test_rate_moves_toward_doppler(self):
        gain = cmath.rect(0.75, 0.3)
        length = 16
        for doppler in (200, -200):
            model = self.run_single_pass(gain, doppler, held_rate=0)

            # Predict the step from the small-angle loop gain at reset power
            amplitude = 32 * math.sqrt(2) * abs(gain) * 127 / 128
            half = (length // 2) * amplitude * 127 * math.sqrt(2) / (4 * length)
            turned = 2 * math.pi * doppler * (length // 2) / 65536
            step = half * half * math.sin(turned) * 16 / (1 << 15) / length

            for segment in range(16):
                rate = model.store[0][segment].rate
                self.assertGreater(rate * doppler, 0, segment)
                self.assertLess(abs(rate), abs(doppler), segment)
                self.assertLessEqual(abs(rate - step), 0.3 * abs(step) + 1, segment)

    def test_held_rate_removes_doppler(self):
        gain = cmath.rect(0.75, 0.3)
        for doppler in (200, -200):
            model = self.run_single_pass(gain, doppler, held_rate=doppler)
            for segment in range(16):
                self.assertLessEqual(abs(model.store[0][segment].rate - doppler), 2, segment)


class FramingTest(unittest.TestCase):

    def test_good_block(self):
        model = Dewberry()
        self.assertEqual(feed(model, block_beats(1), BEATS_PER_BLOCK - 1), ["block"])
        words = model.take_egress()
        self.assertEqual(len(words), 16)
        self.assertEqual([last for _, last in words], [False] * 15 + [True])
        self.assertEqual(model.read(BLOCK_COUNT), (OKAY, 1))
        self.assertEqual(model.read(DROP_COUNT), (OKAY, 0))

    def test_early_tlast(self):
        model = Dewberry()
        self.assertEqual(feed(model, block_beats(1, 300), 299), ["drop"])
        self.assertEqual(feed(model, block_beats(2), BEATS_PER_BLOCK - 1), ["block"])
        self.assertEqual(model.read(DROP_COUNT), (OKAY, 1))
        self.assertEqual(model.read(BLOCK_COUNT), (OKAY, 1))

    def test_late_tlast_drops_both_parts(self):
        model = Dewberry()
        self.assertEqual(feed(model, block_beats(1) + block_beats(2, 20), 531), ["drop", "drop"])
        self.assertEqual(feed(model, block_beats(3), BEATS_PER_BLOCK - 1), ["block"])
        self.assertEqual(model.read(DROP_COUNT), (OKAY, 2))
        self.assertEqual(model.read(BLOCK_COUNT), (OKAY, 1))

    def test_missing_tlast(self):
        model = Dewberry()
        self.assertEqual(feed(model, block_beats(1)), ["drop"])
        self.assertEqual(model.take_egress(), [])
        self.assertEqual(feed(model, block_beats(2), BEATS_PER_BLOCK - 1), ["block"])
        self.assertEqual(model.read(DROP_COUNT), (OKAY, 1))

    def test_reset_cuts_a_block(self):
        model = Dewberry()
        beats = block_beats(1)
        self.assertEqual(feed(model, beats[:100]), [])
        model.core_reset()
        self.assertEqual(feed(model, beats[100:], BEATS_PER_BLOCK - 101), ["drop"])
        self.assertEqual(feed(model, block_beats(2), BEATS_PER_BLOCK - 1), ["block"])
        self.assertEqual(model.read(DROP_COUNT), (OKAY, 1))

    def test_drop_count_wraps(self):
        model = Dewberry()
        model.drop_count = 0xFFFF
        feed(model, [0], 0)
        self.assertEqual(model.read(DROP_COUNT), (OKAY, 0))


class BufferTest(unittest.TestCase):

    def run_blocks(self, passes, blocks, model=None):
        model = model or Dewberry()
        self.assertEqual(model.write(0x00, passes), OKAY)
        for seed in range(blocks):
            feed(model, block_beats(seed), BEATS_PER_BLOCK - 1)
        return model

    def test_toggle_one_pass_blocks(self):
        model = self.run_blocks(1, 4)
        self.assertEqual([buffer for _, _, buffer in model.pass_log], [0, 1, 0, 1])

    def test_toggle_three_pass_blocks(self):
        model = self.run_blocks(3, 3)
        self.assertEqual([buffer for _, _, buffer in model.pass_log], [0, 1, 0, 1, 0, 1, 0, 1, 0])
        self.assertEqual([(block, number) for block, number, _ in model.pass_log[:4]],
                         [(0, 1), (0, 2), (0, 3), (1, 1)])

    def test_drain_reads_last_written_buffer(self):
        model = self.run_blocks(3, 2)
        last = model.pass_log[-1][2]
        self.assertEqual(last, 1)
        words = [word for word, _ in model.take_egress()[-16:]]
        drained = [(p[1] & 0xFFFF) << 16 | (p[0] & 0xFFFF) for p in model.posterior[last][:16]]
        self.assertEqual(words, drained)

    def test_core_reset_returns_to_buffer_zero(self):
        model = self.run_blocks(1, 1)
        model.core_reset()
        self.run_blocks(1, 1, model)
        self.assertEqual([buffer for _, _, buffer in model.pass_log], [0])

    def test_stale_buffers_are_never_read(self):
        fresh = self.run_blocks(3, 1)
        stale = Dewberry()
        stale.posterior = [[(12345, -23456)] * ENTRIES for _ in range(2)]
        self.run_blocks(3, 1, stale)
        self.assertEqual(fresh.take_egress(), stale.take_egress())

    def expected_update(self, held, samples, segment, beam, soft):
        a1, a2, energy = [0, 0], [0, 0], 0
        for n in range(16):
            entry = 16 * segment + n
            yi, yq = rotate(*samples[entry][beam], n * held.rate)
            si, sq = soft(entry)
            target = a1 if n < 8 else a2
            target[0] += yi * si + yq * sq
            target[1] += yq * si - yi * sq
            energy += yi * yi + yq * yq
        return update_estimate(held, a1, a2, energy, 4)

    def test_first_pass_uses_hard_decisions(self):
        samples = unpack_block(block_beats(0))
        one = self.run_blocks(1, 1)

        def soft(entry):
            weighted = [weight(*rotate(*samples[entry][beam], 0), 4096, 0) for beam in range(16)]
            return tuple(127 if z >= 0 else -127 for z in combine(weighted))

        for segment, beam in itertools.product(range(16), range(16)):
            self.assertEqual(one.store[beam][segment],
                             self.expected_update(RESET_ESTIMATE, samples, segment, beam, soft))

    def test_later_pass_uses_previous_posteriors(self):
        samples = unpack_block(block_beats(0))
        one = self.run_blocks(1, 1)
        two = self.run_blocks(2, 1)

        def soft(entry):
            return tuple(max(-127, min(127, p)) for p in one.posterior[0][entry >> 4])

        for segment, beam in itertools.product(range(16), range(16)):
            held = one.store[beam][segment]
            self.assertEqual(two.store[beam][segment],
                             self.expected_update(held, samples, segment, beam, soft))


class PosteriorTest(unittest.TestCase):
    """Full-scale constant input: y = (126, -127) per beam, z = (2016, -2032)."""

    def run_constant(self, repeat_log2):
        model = Dewberry()
        for offset, value in ((0x00, 1), (0x08, repeat_log2), (0x0C, 255)):
            self.assertEqual(model.write(offset, value), OKAY)
        samples = [[(127, -128)] * 16 for _ in range(ENTRIES)]
        feed(model, pack_block(samples), BEATS_PER_BLOCK - 1)
        return model.take_egress()

    def test_single_repetition_is_the_llr(self):
        words = self.run_constant(0)
        self.assertEqual(len(words), 256)
        self.assertEqual({word for word, _ in words}, {(-2025 & 0xFFFF) << 16 | 2008})

    def test_accumulation_wraps(self):
        self.assertEqual(self.run_constant(8), [(0x1700D800, True)])


class RegisterTest(unittest.TestCase):

    def test_reset_values(self):
        model = Dewberry()
        values = [model.read(offset) for offset in range(0, 0x20, 4)]
        self.assertEqual(values, [(OKAY, v) for v in (3, 4, 4, 16, 0, 0, 0, 0)])

    def test_legal_writes(self):
        model = Dewberry()
        for offset, value in ((0x00, 1), (0x00, 4), (0x04, 8), (0x08, 0), (0x08, 8), (0x0C, 255)):
            self.assertEqual(model.write(offset, value), OKAY)
            self.assertEqual(model.read(offset), (OKAY, value))
        self.assertEqual(model.write(0x03, 2), OKAY)
        self.assertEqual(model.read(0x00), (OKAY, 2))

    def test_illegal_writes(self):
        illegal = (
            (0x00, 0), (0x00, 5), (0x00, 8 | 3), (0x00, 1 << 31 | 3),
            (0x04, 3), (0x04, 9), (0x04, 0x14),
            (0x08, 9), (0x08, 15), (0x08, 0x10),
            (0x0C, 256), (0x0C, 0x110),
        )
        for offset, value in illegal:
            model = Dewberry()
            before = model.read(offset)
            self.assertEqual(model.write(offset, value), SLVERR, (offset, value))
            self.assertEqual(model.read(offset), before, (offset, value))

    def test_strobe_and_read_only(self):
        model = Dewberry()
        self.assertEqual(model.write(0x00, 2, strobe=0x7), SLVERR)
        self.assertEqual(model.write(0x0C, 20, strobe=0x1), SLVERR)
        self.assertEqual(model.read(0x00), (OKAY, 3))
        self.assertEqual(model.read(0x0C), (OKAY, 16))
        for offset in (BLOCK_COUNT, DROP_COUNT, STATUS, 0x20, 0xFC):
            self.assertEqual(model.write(offset, 0), SLVERR, offset)
        self.assertEqual(model.write(BEAM_THRESHOLD, 0xFF), OKAY)
        self.assertEqual(model.read(BEAM_THRESHOLD), (OKAY, 0))
        self.assertEqual(model.read(0x20), (SLVERR, 0))
        self.assertEqual(model.read(0xFF), (SLVERR, 0))

    def test_resets(self):
        model = Dewberry()
        model.write(0x08, 2)
        feed(model, block_beats(1), BEATS_PER_BLOCK - 1)
        model.core_reset()
        self.assertEqual(model.read(0x08), (OKAY, 2))
        self.assertEqual(model.read(BLOCK_COUNT), (OKAY, 0))
        self.assertEqual(model.store[5][3], RESET_ESTIMATE)

        feed(model, block_beats(2), BEATS_PER_BLOCK - 1)
        model.axil_reset()
        self.assertEqual(model.read(0x08), (OKAY, 4))
        self.assertEqual(model.read(BLOCK_COUNT), (OKAY, 1))

    def test_block_uses_its_own_configuration(self):
        model = Dewberry()
        model.write(0x08, 3)
        feed(model, block_beats(1), BEATS_PER_BLOCK - 1)
        model.write(0x08, 6)
        feed(model, block_beats(2), BEATS_PER_BLOCK - 1)
        lasts = [index for index, (_, last) in enumerate(model.take_egress()) if last]
        self.assertEqual(lasts, [31, 35])


class LayoutTest(unittest.TestCase):

    def test_beat_layout(self):
        samples = [[(0, 0)] * 16 for _ in range(ENTRIES)]
        samples[3][9] = (-2, 5)
        beats = pack_block(samples)
        self.assertEqual(beats[7], 0x05FE << 16)
        self.assertEqual(unpack_block(beats), samples)

    def test_config_word(self):
        self.assertEqual(Config(pass_count=2, seg_len_log2=5, repeat_log2=8,
                                noise_scale=0xAB).pack(), 0xAB852000)


# Beam exclusion

def fill_store(model, beam, estimate, segments=range(16)):
    for segment in segments:
        model.store[beam][segment] = estimate


def configure(model, **fields):
    offsets = {"pass_count": 0x00, "seg_len_log2": 0x04, "repeat_log2": 0x08,
               "noise_scale": 0x0C, "beam_threshold": BEAM_THRESHOLD}
    for name, value in fields.items():
        if model.write(offsets[name], value) != OKAY:
            raise ValueError(f"{name} = {value} refused")


def run_channel_block(model, channel):
    _, samples = channel.block(model.config.repeat_log2)
    feed(model, pack_block(samples), BEATS_PER_BLOCK - 1)
    return model.take_egress()


class ThresholdRegisterTest(unittest.TestCase):

    def test_base_ignores_the_register(self):
        model = Dewberry()
        for value in (0, 1, 0xFF, 0x100, 0xFFFFFFFF):
            self.assertEqual(model.write(BEAM_THRESHOLD, value), OKAY, value)
            self.assertEqual(model.read(BEAM_THRESHOLD), (OKAY, 0), value)
        self.assertEqual(model.write(BEAM_THRESHOLD, 5, strobe=0x1), SLVERR)
        self.assertEqual(model.config.beam_threshold, 0)

    def test_field_reads_back(self):
        model = Dewberry(BEAM_EXCLUSION)
        self.assertEqual(model.read(BEAM_THRESHOLD), (OKAY, 0))
        for value in (1, 15, 16, 128, 255, 0):
            self.assertEqual(model.write(BEAM_THRESHOLD, value), OKAY, value)
            self.assertEqual(model.read(BEAM_THRESHOLD), (OKAY, value), value)
        self.assertEqual(model.write(BEAM_THRESHOLD | 3, 7), OKAY)
        self.assertEqual(model.read(BEAM_THRESHOLD | 2), (OKAY, 7))

    def test_refused_writes_change_nothing(self):
        model = Dewberry(BEAM_EXCLUSION)
        self.assertEqual(model.write(BEAM_THRESHOLD, 9), OKAY)
        for value, strobe in ((0x100, 0xF), (0x1FF, 0xF), (1 << 31 | 3, 0xF),
                              (5, 0x1), (5, 0x7), (5, 0x0), (5, 0xE)):
            self.assertEqual(model.write(BEAM_THRESHOLD, value, strobe), SLVERR, (value, strobe))
            self.assertEqual(model.read(BEAM_THRESHOLD), (OKAY, 9), (value, strobe))

    def test_resets(self):
        model = Dewberry(BEAM_EXCLUSION)
        model.write(BEAM_THRESHOLD, 200)
        model.core_reset()
        self.assertEqual(model.read(BEAM_THRESHOLD), (OKAY, 200))
        model.axil_reset()
        self.assertEqual(model.read(BEAM_THRESHOLD), (OKAY, 0))
        values = [model.read(offset) for offset in range(0, 0x20, 4)]
        self.assertEqual(values, [(OKAY, v) for v in (3, 4, 4, 16, 0, 0, 0, 0)])

    def test_block_takes_its_own_threshold(self):
        model = Dewberry(BEAM_EXCLUSION)
        configure(model, pass_count=1, beam_threshold=16)
        feed(model, block_beats(1), BEATS_PER_BLOCK - 1)
        configure(model, beam_threshold=0)
        feed(model, block_beats(2), BEATS_PER_BLOCK - 1)
        configure(model, beam_threshold=16)
        words = [word for word, _ in model.take_egress()]
        self.assertEqual(words[:16], [0] * 16)
        self.assertNotIn(0, words[16:])
        self.assertEqual({block for block, _, _, _ in model.exclusion_log}, {0})


class ExclusionRuleTest(unittest.TestCase):

    def test_strictly_below_two_to_the_threshold(self):
        for threshold in range(1, 16):
            self.assertFalse(is_excluded(2 ** threshold, threshold), threshold)
            self.assertTrue(is_excluded(2 ** threshold - 1, threshold), threshold)
            self.assertFalse(is_excluded(2 ** (threshold + 1) - 1, threshold), threshold)

    def test_every_power_against_the_octave_rule(self):
        for threshold in (1, 2, 7, 8, 15, 16):
            for power in range(1 << 16):
                self.assertEqual(is_excluded(power, threshold), power < 2 ** threshold,
                                 (power, threshold))

    def test_zero_and_large_thresholds(self):
        for power in (0, 1, 2, 255, 65535):
            self.assertFalse(is_excluded(power, 0), power)
            for threshold in (16, 17, 128, 255):
                self.assertTrue(is_excluded(power, threshold), (power, threshold))
        self.assertTrue(is_excluded(0, 1))
        self.assertTrue(is_excluded(1, 1))
        self.assertFalse(is_excluded(2, 1))
        self.assertFalse(is_excluded(65535, 15))


class BeamExclusionTest(unittest.TestCase):
    """Threshold 8: beam 3 holds power 255 (octave 7), beam 4 power 256 (octave 8)."""

    LOW = Estimate(gain_i=3000, gain_q=500, rate=40, power=255)
    EDGE = Estimate(gain_i=-2000, gain_q=1500, rate=-30, power=256)

    def prepared(self, options, low_gain=None):
        model = Dewberry(options)
        configure(model, pass_count=1, repeat_log2=2, noise_scale=64)
        if options.beam_exclusion:
            configure(model, beam_threshold=8)
        low = self.LOW if low_gain is None else self.LOW._replace(gain_i=low_gain[0],
                                                                   gain_q=low_gain[1])
        fill_store(model, 3, low)
        fill_store(model, 4, self.EDGE)
        return model

    def test_excluded_beam_adds_nothing(self):
        excluding = self.prepared(BEAM_EXCLUSION)
        zero_gain = self.prepared(Options(), low_gain=(0, 0))
        full = self.prepared(Options())
        for model in (excluding, zero_gain, full):
            feed(model, block_beats(11), BEATS_PER_BLOCK - 1)

        words = excluding.take_egress()
        self.assertEqual(words, zero_gain.take_egress())
        self.assertNotEqual(words, full.take_egress())

    def test_write_back_holds_gain_and_rate(self):
        excluding = self.prepared(BEAM_EXCLUSION)
        base = self.prepared(Options(), low_gain=(0, 0))
        for model in (excluding, base):
            feed(model, block_beats(12), BEATS_PER_BLOCK - 1)

        for segment in range(16):
            word = excluding.store[3][segment]
            measured = base.store[3][segment].power
            self.assertNotEqual(measured, self.LOW.power, segment)
            self.assertEqual(word, self.LOW._replace(power=measured), segment)

            # Check that the beam at exactly 2**T updates like every other
            for beam in range(16):
                if beam != 3:
                    self.assertEqual(excluding.store[beam][segment], base.store[beam][segment],
                                     (beam, segment))
            self.assertNotEqual(excluding.store[4][segment][:3], self.EDGE[:3], segment)

        self.assertEqual(excluding.exclusion_log,
                         [(0, 1, segment, 1 << 3) for segment in range(16)])

    def test_threshold_zero_is_the_base(self):
        results = []
        for options in (Options(), BEAM_EXCLUSION):
            model = Dewberry(options)
            channel = Channel.random(41)
            words = run_channel_block(model, channel)

            # Silence beam 5 so that the next block holds a power of 0
            gain = channel.gains[5]
            channel.gains[5] = 0
            configure(model, pass_count=2, seg_len_log2=5, repeat_log2=3, noise_scale=100)
            words += run_channel_block(model, channel)
            channel.gains[5] = gain
            self.assertEqual({model.store[5][s].power for s in range(8)}, {0})

            configure(model, pass_count=3, seg_len_log2=4, repeat_log2=0, noise_scale=255)
            words += run_channel_block(model, channel)
            results.append((words, model.store, model.pass_log,
                            [model.read(offset) for offset in range(0, 0x20, 4)]))
            self.assertEqual(model.exclusion_log, [])
        self.assertEqual(results[0], results[1])

    def test_base_ignores_a_threshold_in_the_config(self):
        samples = unpack_block(block_beats(13))
        words = []
        for config in (Config(pass_count=2), Config(pass_count=2, beam_threshold=16)):
            model = Dewberry()
            model.run_block(samples, config)
            words.append(model.take_egress())
            self.assertEqual(model.exclusion_log, [])
        self.assertEqual(words[0], words[1])

    def test_every_beam_excluded(self):
        for threshold in (16, 255):
            for options in (BEAM_EXCLUSION, REVISIONS["eco2"]):
                model = Dewberry(options)
                configure(model, pass_count=2, repeat_log2=4, beam_threshold=threshold)
                reference = Dewberry()
                configure(reference, pass_count=1)
                for target in (model, reference):
                    feed(target, block_beats(21), BEATS_PER_BLOCK - 1)

                self.assertEqual(model.take_egress(),
                                 [(0, address == 15) for address in range(16)])
                for beam, segment in itertools.product(range(16), range(16)):
                    measured = reference.store[beam][segment].power
                    self.assertNotEqual(measured, RESET_ESTIMATE.power)
                    self.assertEqual(model.store[beam][segment],
                                     RESET_ESTIMATE._replace(power=measured), (beam, segment))
                self.assertEqual(len(model.exclusion_log), 32)
                self.assertEqual({mask for *_, mask in model.exclusion_log}, {0xFFFF})

    def test_segment_with_every_beam_excluded(self):
        # A symbol of 32 entries spans segments 2 and 3, and only segment 2 is excluded
        low = RESET_ESTIMATE._replace(power=100)
        model = Dewberry(BEAM_EXCLUSION)
        configure(model, pass_count=1, repeat_log2=5, beam_threshold=7)
        reference = Dewberry()
        configure(reference, pass_count=1, repeat_log2=5)
        for beam in range(16):
            model.store[beam][2] = low
            reference.store[beam][2] = low._replace(gain_i=0)
        for target in (model, reference):
            feed(target, block_beats(22), BEATS_PER_BLOCK - 1)

        words = model.take_egress()
        self.assertEqual(words, reference.take_egress())
        self.assertNotEqual(words[1][0], 0)

        samples = unpack_block(block_beats(22))
        only = Dewberry(BEAM_EXCLUSION)
        configure(only, pass_count=1, repeat_log2=4, beam_threshold=7)
        for beam in range(16):
            only.store[beam][2] = low
        only.run_block(samples, only.config)
        words = [word for word, _ in only.take_egress()]
        self.assertEqual(words[2], 0)
        self.assertNotIn(0, words[:2] + words[3:])

    def test_faded_beam_is_taken_back(self):
        # Beam 5 fades to an octave below T in block 2 and returns in block 3
        model = Dewberry(BEAM_EXCLUSION)
        configure(model, pass_count=1, repeat_log2=2, noise_scale=64, beam_threshold=6)
        channel = Channel(51, [cmath.rect(0.5, 0.3 * beam) for beam in range(16)],
                          [0.0] * 16, amplitude=32.0, noise=0.0)
        strong = channel.gains[5]

        run_channel_block(model, channel)
        before = list(model.store[5])
        channel.gains[5] = 0.08 * strong / abs(strong)
        run_channel_block(model, channel)
        faded = list(model.store[5])
        self.assertTrue(all(word.power < 64 for word in faded))
        self.assertTrue(all(abs(word.gain_i) + abs(word.gain_q) > 100 for word in faded))
        self.assertFalse(any(mask & 1 << 5 for *_, mask in model.exclusion_log))

        # Compare block 3 with a copy that weights beam 5 by zero
        channel.gains[5] = strong
        zero_weight = copy.deepcopy(model)
        fill_store(zero_weight, 5, faded[0]._replace(gain_i=0, gain_q=0, power=65535))
        retry = copy.deepcopy(channel)
        words = run_channel_block(model, channel)
        self.assertEqual(words, run_channel_block(zero_weight, retry))
        for segment in range(16):
            word = model.store[5][segment]
            self.assertEqual(word[:3], faded[segment][:3], segment)
            self.assertGreaterEqual(word.power, 64, segment)
        self.assertEqual([entry for entry in model.exclusion_log if entry[0] == 2],
                         [(2, 1, segment, 1 << 5) for segment in range(16)])

        # Expect beam 5 weighted and updated again in block 4
        zero_weight = copy.deepcopy(model)
        fill_store(zero_weight, 5, faded[0]._replace(gain_i=0, gain_q=0, power=65535))
        retry = copy.deepcopy(channel)
        words = run_channel_block(model, channel)
        self.assertNotEqual(words, run_channel_block(zero_weight, retry))
        for segment in range(16):
            word = model.store[5][segment]
            gain = complex(word.gain_i, word.gain_q)
            self.assertLessEqual(abs(gain - complex(*before[segment][:2])), 0.05 * 4096, segment)
            self.assertGreater(abs(gain - complex(*faded[segment][:2])), 0.3 * 4096, segment)
        self.assertFalse(any(entry[0] == 3 for entry in model.exclusion_log))

    def test_taken_back_in_the_next_pass(self):
        model = Dewberry(BEAM_EXCLUSION)
        configure(model, pass_count=3, repeat_log2=2, beam_threshold=6)
        fill_store(model, 9, RESET_ESTIMATE._replace(power=63))
        fill_store(model, 10, RESET_ESTIMATE._replace(power=64))
        feed(model, block_beats(31), BEATS_PER_BLOCK - 1)
        self.assertEqual(model.exclusion_log, [(0, 1, segment, 1 << 9) for segment in range(16)])
        for segment in range(16):
            self.assertGreaterEqual(model.store[9][segment].power, 64, segment)


# LLR format

def rounded_reference(product):
    magnitude = (abs(product) + 128) // 256
    return magnitude if product >= 0 else -magnitude


class LlrRoundingTest(unittest.TestCase):

    def test_worked_values(self):
        worked = {128: 1, -128: -1, 127: 0, -127: 0, 384: 2, -384: -2, -129: -1, 129: 1,
                  0: 0, 255: 1, -255: -1, 256: 1, -256: -1, 383: 1, -383: -1, 385: 2,
                  -385: -2, 640: 3, -640: -3}
        for product, expected in worked.items():
            self.assertEqual(llr_rounded(product, 1), expected, product)

    def test_halves_through_the_scale(self):
        self.assertEqual(llr_rounded(8, 16), 1)
        self.assertEqual(llr_rounded(-8, 16), -1)
        self.assertEqual(llr_rounded(-24, 16), -2)
        self.assertEqual(llr_rounded(1, 128), 1)
        self.assertEqual(llr_rounded(-1, 128), -1)
        self.assertEqual(llr_rounded(-3, 128), -2)
        self.assertEqual(llr_rounded(-1000, 0), 0)

    def test_against_half_away_from_zero(self):
        for product in range(-3000, 3001):
            self.assertEqual(llr_rounded(product, 1), rounded_reference(product), product)
        rng = random.Random(5)
        for _ in range(20000):
            z = rng.randint(-11630, 11630)
            scale = rng.randint(0, 255)
            self.assertEqual(llr_rounded(z, scale), rounded_reference(z * scale), (z, scale))
            self.assertLessEqual(abs(llr_rounded(z, scale) - llr(z, scale)), 1, (z, scale))

    def test_bound(self):
        self.assertEqual(llr_rounded(11630, 255), 11585)
        self.assertEqual(llr_rounded(-11630, 255), -11585)
        with self.assertRaises(AssertionError):
            llr_rounded(131071, 255)


class PosteriorSaturationTest(unittest.TestCase):

    def test_first_repetition(self):
        for value, expected in ((0, 0), (5, 5), (-5, -5), (126, 126), (127, 127), (128, 127),
                                (130, 127), (11585, 127), (-126, -126), (-127, -127),
                                (-128, -127), (-130, -127), (-11585, -127)):
            self.assertEqual(accumulate_saturated(None, value), expected, value)
        self.assertEqual(accumulate(None, 130), 130)

    def test_rails(self):
        steps = (
            (126, 1, 127), (127, 1, 127), (127, 0, 127), (127, -1, 126), (100, 100, 127),
            (127, 11585, 127), (127, -254, -127), (-126, -1, -127), (-127, -1, -127),
            (-127, 0, -127), (-127, 1, -126), (-100, -100, -127), (-127, -11585, -127),
            (-127, 254, 127), (0, -128, -127), (-1, -127, -127),
        )
        for total, value, expected in steps:
            self.assertEqual(accumulate_saturated(total, value), expected, (total, value))

    def test_walk_never_leaves_the_range(self):
        rng = random.Random(9)
        for _ in range(200):
            total = None
            reference = 0
            for repetition in range(256):
                value = rng.randint(-300, 300)
                reference = value if repetition == 0 else reference + value
                reference = max(-127, min(127, reference))
                total = accumulate_saturated(total, value)
                self.assertEqual(total, reference)
                self.assertGreaterEqual(total, -127)


class LlrFormatBlockTest(unittest.TestCase):
    """Beam 0 alone at unit gain and rate 0, so z is its rotated sample."""

    # NOISE_SCALE 128 puts every odd z on a half
    WALK = (127, 127, 3, 127, -2, 127, -128, -128, -128, -128, -128, -128, 2, -2, 2, 2)

    def run_walk(self, options):
        model = Dewberry(options)
        configure(model, pass_count=1, repeat_log2=4, noise_scale=128)
        samples = []
        for entry in range(ENTRIES):
            position = entry & 15
            row = [(0, 0)] * 16
            row[0] = (self.WALK[position], self.WALK[(position + entry // 16) % 16])
            samples.append(row)
        feed(model, pack_block(samples), BEATS_PER_BLOCK - 1)
        return samples, model.take_egress()

    def expected(self, samples):
        words = []
        for symbol in range(16):
            parts = []
            for part in range(2):
                total = 0
                for position in range(16):
                    y = rotate(*samples[16 * symbol + position][0], 0)[part]
                    value = rounded_reference(y * 128)
                    total = value if position == 0 else total + value
                    total = max(-127, min(127, total))
                parts.append(total & 0xFFFF)
            words.append((parts[1] << 16 | parts[0], symbol == 15))
        return words

    def test_walk_through_both_rails(self):
        samples, words = self.run_walk(LLR_FORMAT)
        self.assertEqual(words, self.expected(samples))

        # Check that the walk meets every case at least once
        totals = []
        halves = set()
        total = 0
        for position, x in enumerate(self.WALK):
            y = rotate(x, 0, 0)[0]
            if y % 2:
                halves.add(y > 0)
            unclamped = rounded_reference(y * 128) + (total if position else 0)
            totals.append((total, unclamped))
            total = max(-127, min(127, unclamped))
        self.assertEqual(halves, {True, False})
        self.assertIn((126, 127), totals)
        self.assertTrue(any(before == 127 and after > 127 for before, after in totals))
        self.assertTrue(any(before == 127 and after < 127 for before, after in totals))
        self.assertTrue(any(before > -127 and after < -127 for before, after in totals))
        self.assertTrue(any(before == -127 and after < -127 for before, after in totals))
        self.assertTrue(any(before == -127 and after > -127 for before, after in totals))

        _, base = self.run_walk(Options())
        self.assertNotEqual(words, base)

    def test_full_scale_saturates_at_first_repetition(self):
        for repeat_log2 in (0, 8):
            model = Dewberry(LLR_FORMAT)
            configure(model, pass_count=1, repeat_log2=repeat_log2, noise_scale=255)
            samples = [[(127, -128)] * 16 for _ in range(ENTRIES)]
            feed(model, pack_block(samples), BEATS_PER_BLOCK - 1)
            words = model.take_egress()
            self.assertEqual({word for word, _ in words}, {0xFF81007F}, repeat_log2)
            self.assertEqual(len(words), 256 >> repeat_log2)

    def test_egress_range_over_passes(self):
        model = Dewberry(LLR_FORMAT)
        configure(model, pass_count=3, repeat_log2=3, noise_scale=255)
        channel = Channel.random(61, amplitude=60.0)
        parts = []
        for _ in range(3):
            words = run_channel_block(model, channel)
            parts += [wrap(word >> shift, 16) for word, _ in words for shift in (0, 16)]
        self.assertLessEqual(max(parts), 127)
        self.assertGreaterEqual(min(parts), -127)
        self.assertIn(127, parts)
        self.assertIn(-127, parts)

    def test_options_are_independent(self):
        results = {}
        for name, options in (("base", Options()), ("exclusion", BEAM_EXCLUSION),
                              ("format", LLR_FORMAT), ("both", REVISIONS["eco2"])):
            model = Dewberry(options)
            configure(model, pass_count=2, repeat_log2=2, noise_scale=200)
            results[name] = run_channel_block(model, Channel.random(71))
        self.assertEqual(results["base"], results["exclusion"])
        self.assertEqual(results["format"], results["both"])
        self.assertNotEqual(results["base"], results["format"])
        self.assertEqual(REVISIONS["eco1"], BEAM_EXCLUSION)
        self.assertEqual(REVISIONS["eco2"], Options(beam_exclusion=True, llr_format=True))


if __name__ == "__main__":
    unittest.main(verbosity=2)
