"""Dewberry-MRC reference model tests"""

import cmath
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
    OKAY, RESET_ESTIMATE, SINE, SLVERR, STATUS,
    Config, Dewberry, Estimate, combine, llr, pack_block, power_log2, rotate,
    sat, unpack_block, update_estimate, weight, wrap,
)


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


if __name__ == "__main__":
    unittest.main(verbosity=2)
