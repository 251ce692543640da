"""Dewberry-MRC reference model"""

import math
from collections import namedtuple
from dataclasses import dataclass, replace

BEAMS = 16
LANES = 4
BEAMS_PER_LANE = BEAMS // LANES
ENTRIES = 256
SEGMENTS_MAX = 16
BEATS_PER_BLOCK = 2 * ENTRIES
SOFT_MAX = 127
POSTERIOR_MAX = 127


# Number helpers

def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def signed8(byte):
    return byte - 256 if byte & 0x80 else byte


# Rotator tables

SINE = tuple(round(127 * math.sin(2 * math.pi * i / 256)) for i in range(256))
COSINE = tuple(round(127 * math.cos(2 * math.pi * i / 256)) for i in range(256))


def rotate(xi, xq, theta):
    index = (theta & 0xFFFF) >> 8
    s = SINE[index]
    c = COSINE[index]
    return (xi * c + xq * s) >> 7, (xq * c - xi * s) >> 7


def weight(yi, yq, gi, gq):
    return (yi * gi + yq * gq) >> 12, (yq * gi - yi * gq) >> 12


def combine(weighted):
    lane_sums = []
    for lane in range(LANES):
        beams = weighted[lane * BEAMS_PER_LANE:(lane + 1) * BEAMS_PER_LANE]
        lane_sums.append((sum(w[0] for w in beams), sum(w[1] for w in beams)))
    return sum(u[0] for u in lane_sums), sum(u[1] for u in lane_sums)


def llr(z, noise_scale):
    value = (z * noise_scale) >> 8
    assert sat(value, 16) == value, "LLR beyond 16 bits"
    return value


def llr_rounded(z, noise_scale):
    product = z * noise_scale
    dropped = product & 0xFF

    # Round half away from zero
    carry = 1 if dropped > 128 or (dropped == 128 and product >= 0) else 0
    value = (product >> 8) + carry
    assert sat(value, 16) == value, "LLR beyond 16 bits"
    return value


def accumulate(total, value):
    """Posterior after one repetition; total is None at the symbol's first."""
    return value if total is None else wrap(total + value, 16)


def accumulate_saturated(total, value):
    if total is not None:
        value += total
    return max(-POSTERIOR_MAX, min(POSTERIOR_MAX, value))


def hard_decision(z):
    return SOFT_MAX if z >= 0 else -SOFT_MAX


def clamp_soft(posterior):
    return max(-SOFT_MAX, min(SOFT_MAX, posterior))


# Estimate words

Estimate = namedtuple("Estimate", "gain_i gain_q rate power")
RESET_ESTIMATE = Estimate(gain_i=4096, gain_q=0, rate=0, power=65535)


def power_log2(power):
    return power.bit_length() - 1 if power else 0


def update_estimate(held, a1, a2, energy, seg_len_log2):
    m = seg_len_log2
    gain_i = (a1[0] + a2[0]) >> (m + 1)
    gain_q = (a1[1] + a2[1]) >> (m + 1)
    assert sat(gain_i, 16) == gain_i and sat(gain_q, 16) == gain_q, "gain beyond 16 bits"
    power = energy >> m
    assert power < 1 << 16, "power beyond 16 bits"

    # Measure the phase turned between the halves
    a1i, a1q = (sat(v >> (m + 2), 12) for v in a1)
    a2i, a2q = (sat(v >> (m + 2), 12) for v in a2)
    cross = a2q * a1i - a2i * a1q
    step = (cross * 16) >> (power_log2(held.power) + m)
    rate = sat(held.rate + step, 16)

    return Estimate(gain_i, gain_q, rate, power)


def is_excluded(power, threshold):
    return power_log2(power) < threshold


def hold_gain_and_rate(held, new):
    return held._replace(power=new.power)


# Configuration and registers

@dataclass(frozen=True)
class Config:
    pass_count: int = 3
    seg_len_log2: int = 4
    repeat_log2: int = 4
    noise_scale: int = 16
    beam_threshold: int = 0

    def pack(self):
        return (self.noise_scale << 24 | self.repeat_log2 << 20
                | self.seg_len_log2 << 16 | self.pass_count << 12)


FIELDS = {
    0x00: ("pass_count", range(1, 5)),
    0x04: ("seg_len_log2", range(4, 9)),
    0x08: ("repeat_log2", range(0, 9)),
    0x0C: ("noise_scale", range(0, 256)),
}
BEAM_THRESHOLD = 0x10
THRESHOLD_FIELD = ("beam_threshold", range(0, 256))
BLOCK_COUNT = 0x14
DROP_COUNT = 0x18
STATUS = 0x1C

OKAY = "OKAY"
SLVERR = "SLVERR"


@dataclass(frozen=True)
class Options:
    beam_exclusion: bool = False
    llr_format: bool = False


REVISIONS = {
    "base": Options(),
    "eco1": Options(beam_exclusion=True),
    "eco2": Options(beam_exclusion=True, llr_format=True),
}


# Beat layout

def unpack_block(beats):
    samples = []
    for entry in range(ENTRIES):
        row = []
        for beam in range(BEAMS):
            word = beats[2 * entry + (beam >> 3)] >> (16 * (beam & 7))
            row.append((signed8(word & 0xFF), signed8((word >> 8) & 0xFF)))
        samples.append(row)
    return samples


def pack_block(samples):
    beats = []
    for row in samples:
        for half in range(2):
            word = 0
            for slot in range(8):
                xi, xq = row[8 * half + slot]
                word |= ((xq & 0xFF) << 8 | (xi & 0xFF)) << (16 * slot)
            beats.append(word)
    return beats


def egress_word(posterior):
    return (posterior[1] & 0xFFFF) << 16 | (posterior[0] & 0xFFFF)


# Block model

class Dewberry:

    def __init__(self, options=Options()):
        self.options = options
        self.fields = dict(FIELDS)
        if options.beam_exclusion:
            self.fields[BEAM_THRESHOLD] = THRESHOLD_FIELD
        self.posterior = [[(0, 0)] * ENTRIES for _ in range(2)]
        self.egress = []
        self.axil_reset()
        self.core_reset()

    # Resets

    def core_reset(self):
        self.packer = []
        self.store = [[RESET_ESTIMATE] * SEGMENTS_MAX for _ in range(BEAMS)]
        self.write_buffer = 1
        self.block_count = 0
        self.drop_count = 0
        self.pass_log = []
        self.exclusion_log = []

    def axil_reset(self):
        self.config = Config()

    # Register file

    def write(self, address, data, strobe=0xF):
        offset = self._offset(address)
        if strobe != 0xF:
            return SLVERR
        if offset == BEAM_THRESHOLD and offset not in self.fields:
            return OKAY
        if offset not in self.fields:
            return SLVERR
        name, legal = self.fields[offset]
        if data not in legal:
            return SLVERR
        self.config = replace(self.config, **{name: data})
        return OKAY

    def read(self, address):
        offset = self._offset(address)
        if offset in self.fields:
            return OKAY, getattr(self.config, self.fields[offset][0])
        values = {
            BEAM_THRESHOLD: 0,
            BLOCK_COUNT: self.block_count & 0xFFFF,
            DROP_COUNT: self.drop_count & 0xFFFF,
            STATUS: 0,
        }
        if offset in values:
            return OKAY, values[offset]
        return SLVERR, 0

    @staticmethod
    def _offset(address):
        if not 0 <= address <= 0xFF:
            raise ValueError(f"address {address:#x} does not fit 8 bits")
        return address & 0xFC

    # Ingress

    def beat(self, data, last):
        self.packer.append(data)
        if not last and len(self.packer) < BEATS_PER_BLOCK:
            return None

        beats = self.packer
        self.packer = []
        if last and len(beats) == BEATS_PER_BLOCK:
            self.run_block(unpack_block(beats), self.config)
            return "block"
        self.drop_count += 1
        return "drop"

    def take_egress(self):
        words = self.egress
        self.egress = []
        return words

    # Datapath hooks

    def _excluded(self, held, config):
        if not self.options.beam_exclusion:
            return [False] * BEAMS
        return [is_excluded(estimate.power, config.beam_threshold) for estimate in held]

    def _combine(self, weighted):
        return combine(weighted)

    def _llr(self, z, noise_scale):
        if self.options.llr_format:
            return llr_rounded(z, noise_scale)
        return llr(z, noise_scale)

    def _accumulate(self, total, value):
        if self.options.llr_format:
            return accumulate_saturated(total, value)
        return accumulate(total, value)

    # Passes

    def run_block(self, samples, config):
        for pass_number in range(1, config.pass_count + 1):
            self.write_buffer ^= 1
            self.pass_log.append((self.block_count, pass_number, self.write_buffer))
            self._run_pass(samples, config, pass_number)

        self.block_count += 1
        drained = self.posterior[self.write_buffer]
        symbols = ENTRIES >> config.repeat_log2
        for address in range(symbols):
            self.egress.append((egress_word(drained[address]), address == symbols - 1))

    def _run_pass(self, samples, config, pass_number):
        first_pass = pass_number == 1
        m = config.seg_len_log2
        length = 1 << m
        half = length >> 1
        repeat_mask = (1 << config.repeat_log2) - 1
        written = self.posterior[self.write_buffer]
        previous = self.posterior[self.write_buffer ^ 1]

        for segment in range(ENTRIES >> m):
            held = [self.store[beam][segment] for beam in range(BEAMS)]

            # Leave out beams below the threshold
            excluded = self._excluded(held, config)
            mask = sum(1 << beam for beam in range(BEAMS) if excluded[beam])
            if mask:
                self.exclusion_log.append((self.block_count, pass_number, segment, mask))
            a1 = [[0, 0] for _ in range(BEAMS)]
            a2 = [[0, 0] for _ in range(BEAMS)]
            energy = [0] * BEAMS

            for n in range(length):
                entry = segment * length + n
                row = samples[entry]

                # Rotate and weight every beam
                rotated = []
                weighted = []
                for beam in range(BEAMS):
                    estimate = held[beam]
                    yi, yq = rotate(*row[beam], n * estimate.rate)
                    rotated.append((yi, yq))
                    if excluded[beam]:
                        weighted.append((0, 0))
                    else:
                        weighted.append(weight(yi, yq, estimate.gain_i, estimate.gain_q))
                zi, zq = self._combine(weighted)

                # Accumulate the posterior
                li = self._llr(zi, config.noise_scale)
                lq = self._llr(zq, config.noise_scale)
                address = entry >> config.repeat_log2
                if entry & repeat_mask == 0:
                    pi = pq = None
                else:
                    pi, pq = written[address]
                written[address] = (self._accumulate(pi, li), self._accumulate(pq, lq))

                # Pick the soft symbol
                if first_pass:
                    si, sq = hard_decision(zi), hard_decision(zq)
                else:
                    pi, pq = previous[address]
                    si, sq = clamp_soft(pi), clamp_soft(pq)

                # Correlate every beam
                target = a1 if n < half else a2
                for beam in range(BEAMS):
                    yi, yq = rotated[beam]
                    acc = target[beam]
                    acc[0] += yi * si + yq * sq
                    acc[1] += yq * si - yi * sq
                    energy[beam] += yi * yi + yq * yq

            # Write back the segment's estimates
            for beam in range(BEAMS):
                new = update_estimate(held[beam], a1[beam], a2[beam], energy[beam], m)
                if excluded[beam]:
                    new = hold_gain_and_rate(held[beam], new)
                self.store[beam][segment] = new
