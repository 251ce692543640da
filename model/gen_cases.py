#!/usr/bin/env python3
"""Dewberry-MRC test case generator"""

import argparse
import cmath
import copy
import math
import sys
import tempfile
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from channel import Channel  # noqa: E402
from dewberry_model import (  # noqa: E402
    BEAM_THRESHOLD, BEAMS, BEAMS_PER_LANE, BEATS_PER_BLOCK, BLOCK_COUNT, DROP_COUNT, ENTRIES, FIELDS, OKAY,
    POSTERIOR_MAX, Config, Dewberry, Options, pack_block, power_log2, wrap,
)

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
FILES = ("beats.hex", "blocks.hex", "expect.hex", "counts.hex")
DROPPED = 1 << 11
BASE = Options()
ECO1 = Options(beam_exclusion=True)
ECO2 = Options(beam_exclusion=True, llr_format=True)


class Case:

    def __init__(self, name, channel, options=BASE, model=None):
        self.name = name
        self.channel = channel
        self.options = options
        self.model = model or Dewberry(options)
        self.config = Config()
        self.beats = []
        self.blocks = []
        self.egress = []
        self.snapshots = []

    def configure(self, config):
        for offset, (field, _) in FIELDS.items():
            if self.model.write(offset, getattr(config, field)) != OKAY:
                raise ValueError(f"{self.name}: illegal configuration {config}")
        if self.options.beam_exclusion:
            if self.model.write(BEAM_THRESHOLD, config.beam_threshold) != OKAY:
                raise ValueError(f"{self.name}: illegal threshold {config.beam_threshold}")
        elif config.beam_threshold:
            raise ValueError(f"{self.name}: a threshold needs the beam exclusion")
        self.config = config

    def good_block(self):
        _, samples = self.channel.block(self.config.repeat_log2)
        beats = pack_block(samples)
        self.snapshots.append((copy.deepcopy(self.model), beats, len(self.egress)))
        self._send(beats, last_at=BEATS_PER_BLOCK - 1, expect="block")
        self.blocks.append(self.config.beam_threshold << 32 | self.config.pack() | BEATS_PER_BLOCK)

    def dropped_block(self, count, last_at=None):
        _, samples = self.channel.block(self.config.repeat_log2)
        beats = pack_block(samples)[:count]
        self._send(beats, last_at=last_at, expect="drop")
        previous = self.blocks[-1] & ~0xFFF if self.blocks else Config().pack()
        self.blocks.append(previous | DROPPED | count)

    def _send(self, beats, last_at, expect):
        for index, data in enumerate(beats):
            last = index == last_at
            event = self.model.beat(data, last)
            self.beats.append((data, last))
            wanted = expect if index == len(beats) - 1 else None
            if event != wanted:
                raise RuntimeError(f"{self.name}: beat {index} gave {event}, expected {wanted}")
        self.egress.extend(self.model.take_egress())

    def block_words(self, index):
        """Egress words of the good block with this index"""
        start = self.snapshots[index][2]
        end = self.snapshots[index + 1][2] if index + 1 < len(self.snapshots) else len(self.egress)
        return self.egress[start:end]

    def write(self, folder, header):
        folder = Path(folder) / self.name
        folder.mkdir(parents=True, exist_ok=True)

        # Cross-check the counters against the stream
        drops = self.model.read(DROP_COUNT)[1]
        blocks = self.model.read(BLOCK_COUNT)[1]
        if drops != sum(1 for line in self.blocks if line & DROPPED):
            raise RuntimeError(f"{self.name}: DROP_COUNT {drops} disagrees with blocks.hex")
        if blocks != len(self.blocks) - drops:
            raise RuntimeError(f"{self.name}: BLOCK_COUNT {blocks} disagrees with blocks.hex")

        lines = {
            "beats.hex": [f"{last << 128 | data:033x}" for data, last in self.beats],
            "blocks.hex": [f"{line:0{10 if self.options.beam_exclusion else 8}x}" for line in self.blocks],
            "expect.hex": [f"{last << 32 | word:09x}" for word, last in self.egress],
            "counts.hex": [f"{value:08x}" for value in (
                len(self.beats), len(self.blocks), len(self.egress), drops, blocks)],
        }
        for name in FILES:
            (folder / name).write_text(header + "".join(line + "\n" for line in lines[name]))

    def summary(self):
        parts = [wrap(word >> shift, 16) for word, _ in self.egress for shift in (0, 16)]
        saturated = sum(1 for part in parts if abs(part) >= 127)
        return (f"{len(self.blocks)} blocks, {len(self.beats)} beats, {len(self.egress)} words, "
                f"max |P| {max(map(abs, parts), default=0)}, "
                f"{saturated} of {len(parts)} posterior parts at 127 or more")


# Cases

def workload(options=BASE):
    case = Case("workload", Channel.random(301), options)
    for _ in range(8):
        case.good_block()
    return case


def configs(options=BASE):
    case = Case("configs", Channel.random(302), options)
    case.configure(Config(pass_count=4, seg_len_log2=4, repeat_log2=1, noise_scale=255))
    case.good_block()

    # Silence beam 5, so that the next block starts from a power of 0
    gain = case.channel.gains[5]
    case.channel.gains[5] = 0
    case.configure(Config(pass_count=1, seg_len_log2=8, repeat_log2=8, noise_scale=0))
    case.good_block()
    case.channel.gains[5] = gain

    for config in (
        Config(pass_count=2, seg_len_log2=5, repeat_log2=3, noise_scale=100),
        Config(pass_count=3, seg_len_log2=7, repeat_log2=0, noise_scale=255),
        Config(pass_count=4, seg_len_log2=6, repeat_log2=4, noise_scale=40),
    ):
        case.configure(config)
        case.good_block()

    # Drive the samples to full scale, so that posteriors wrap and a1, a2 saturate
    case.channel.amplitude = 96.0
    case.configure(Config(pass_count=2, seg_len_log2=4, repeat_log2=8, noise_scale=255))
    case.good_block()
    return case


def seg256(options=BASE):
    case = Case("seg256", Channel.random(303), options)
    case.configure(Config(pass_count=3, seg_len_log2=8))
    for _ in range(3):
        case.good_block()
    return case


def framing(options=BASE):
    case = Case("framing", Channel.random(304), options)
    case.good_block()

    # End a block early on beat 299
    case.dropped_block(300, last_at=299)
    case.good_block()

    # Move tlast 20 beats late, which drops both parts
    case.dropped_block(BEATS_PER_BLOCK)
    case.dropped_block(20, last_at=19)
    case.good_block()

    # Leave out tlast and follow at once with a good block
    case.dropped_block(BEATS_PER_BLOCK)
    case.good_block()
    return case


def powers(options=BASE):
    # Give each beam of a lane its own octave of segment power, and turn the
    # octaves by four beams each block, so that every lane holds powers of
    # every octave from 0 to 14 in a pass that later passes can show. The
    # reset word gives octave 15, so each lane starts with strong beams.
    gains = [0] * 16
    dopplers = [40.0 if beam % 2 else -40.0 for beam in range(16)]
    case = Case("powers", Channel(307, gains, dopplers, amplitude=32.0, noise=0.4), options)
    case.configure(Config(pass_count=3, seg_len_log2=4, repeat_log2=2, noise_scale=8))
    for block in range(4):
        for beam in range(16):
            octave = (beam % 4 + 12 - 4 * block + 4 * (beam // 4)) % 16
            level = 0.0 if octave == 0 else math.sqrt(2 ** (octave - 1)) / 32.0
            case.channel.gains[beam] = cmath.rect(level, 0.7 * beam)
        case.good_block()
    return case


def short(options=BASE):
    case = Case("short", Channel.random(305), options)
    case.configure(Config(pass_count=1, repeat_log2=8))
    for _ in range(2):
        case.good_block()
    return case


def reset_after(options=BASE):
    case = Case("reset_after", Channel.random(306), options)
    for _ in range(2):
        case.good_block()
    return case


GENERATORS = (workload, configs, seg256, framing, powers, short, reset_after)


# Cases of the beam exclusion

class Crafted:
    """Blocks whose samples are set entry by entry"""

    def __init__(self):
        self.rows = [[(0, 0)] * BEAMS for _ in range(ENTRIES)]

    def block(self, repeat_log2):
        return None, [list(row) for row in self.rows]


def sample(y):
    """Ingress value that a zero rotator phase turns into y (-127 to 126)"""
    return y + 1 if y > 0 else y


def half_pattern(power):
    """Eight rotated samples whose mean |y|**2 has the floor `power`

    A segment of 16 entries repeats the pattern in both halves, so that A1
    equals A2, the measured phase step is 0 and every rate stays 0.
    """
    squares = {}
    for a in range(127):
        for b in range(a + 1):
            squares.setdefault(a * a + b * b, (a, b))
    for base in sorted((q for q in squares if q <= power), reverse=True):
        for total in range(8 * power, 8 * power + 8):
            rest = total - 7 * base
            if rest in squares:
                return [squares[base]] * 7 + [squares[rest]]
    raise ValueError(f"no pattern for power {power}")


class Recorder(Dewberry):
    """Model that notes every LLR product and posterior step"""

    def __init__(self, options):
        super().__init__(options)
        self.products = []
        self.steps = []

    def _llr(self, z, noise_scale):
        self.products.append((z * noise_scale, noise_scale))
        return super()._llr(z, noise_scale)

    def _accumulate(self, total, value):
        result = super()._accumulate(total, value)
        self.steps.append((total, value, result))
        return result


class Variant(Dewberry):
    """Model whose exclusion decisions a rule can change"""

    rule = None

    def _excluded(self, held, config):
        excluded = super()._excluded(held, config)
        if self.rule:
            excluded = self.rule(self, held, config, excluded)
        return excluded


def rerun(case, block, rule, count=1):
    """Egress of `count` blocks from `block` on, with another decision rule"""
    model = copy.deepcopy(case.snapshots[block][0])
    if not isinstance(model, Variant):
        raise TypeError(f"{case.name}: its model takes no decision rule")
    model.rule = rule
    for index in range(block, block + count):
        beats = case.snapshots[index][1]
        for position, data in enumerate(beats):
            model.beat(data, position == len(beats) - 1)
    return model.take_egress()


def flip_lane(lane, kept):
    """Rule that takes one lane's decision at k <= T, or at k < T - 1"""
    def rule(model, held, config, excluded):
        excluded = list(excluded)
        for beam in range(lane * BEAMS_PER_LANE, (lane + 1) * BEAMS_PER_LANE):
            k = power_log2(held[beam].power)
            if kept and k == config.beam_threshold:
                excluded[beam] = True
            if not kept and k == config.beam_threshold - 1:
                excluded[beam] = False
        return excluded
    return rule


def excluded_masks(case):
    """Exclusion masks by block, pass and segment"""
    return {(block, number, segment): mask for block, number, segment, mask in case.model.exclusion_log}


def require(condition, case, message):
    if not condition:
        raise RuntimeError(f"{case.name}: {message}")


def threshold(options=ECO1):
    # Each block shows in half of its segments the decisions at its own
    # threshold, from powers that the other half of the previous block left
    # at exactly 2**T and 2**T - 1 for one beam of each lane. The first
    # block runs at 15 against the reset power of 65535.
    case = Case("threshold", Crafted(), options, Variant(options))
    thresholds = list(range(15, 0, -1))
    strong = (126, 126)
    for block, value in enumerate(thresholds):
        following = thresholds[block + 1] if block + 1 < len(thresholds) else None
        case.configure(Config(pass_count=2, seg_len_log2=4, repeat_log2=0, noise_scale=4, beam_threshold=value))
        rows = case.channel.rows
        for entry in range(ENTRIES):
            rows[entry] = [tuple(map(sample, strong))] * BEAMS
        for segment in range(16):
            if (segment + block) % 2 or following is None:
                continue
            kept = half_pattern(2 ** following)
            below = half_pattern(2 ** following - 1)
            for lane in range(4):
                for j, pattern in (((lane + block + 1) % 4, kept), ((lane + block + 2) % 4, below)):
                    for n in range(16):
                        y = pattern[n % 8]
                        rows[16 * segment + n][4 * lane + j] = (sample(y[0]), sample(y[1]))
        case.good_block()

    # Check the boundary powers and the zero rates
    masks = excluded_masks(case)
    for block, value in enumerate(thresholds[1:], start=1):
        for lane in range(4):
            kept_beam = 4 * lane + (lane + block) % 4
            below_beam = 4 * lane + (lane + block + 1) % 4
            for segment in range(16):
                if (segment + block) % 2 == 0:
                    continue
                mask = masks.get((block, 1, segment), 0)
                require(not mask >> kept_beam & 1 and mask >> below_beam & 1, case,
                        f"block {block + 1} segment {segment} mask {mask:04x} misses the boundary of lane {lane}")
    for segment in range(16):
        require(masks.get((0, 1, segment), 0) == 0 and masks.get((0, 2, segment)) == 0xFFFF, case,
                f"block 1 segment {segment} does not keep k = 15 in pass 1 and leave out k = 14 in pass 2")
    require(all(word.rate == 0 for beam in case.model.store for word in beam), case, "a rate moved")

    # Check that each lane's decision on both sides of the boundary shows in
    # its own block or the next, which takes the gains that it measured
    for block in range(len(thresholds)):
        count = min(2, len(thresholds) - block)
        words = sum((case.block_words(index) for index in range(block, block + count)), [])
        for lane in range(4):
            for kept in (True, False):
                if block == 0 and not kept:
                    continue
                other = rerun(case, block, flip_lane(lane, kept), count)
                require(other != words, case,
                        f"block {block + 1} lane {lane}: decision at {'k = T' if kept else 'k = T - 1'} unseen")
    return case


def fade(options=ECO1):
    # Beam 9 fades below the threshold in block 2 and recovers in block 3.
    # Its power is still measured while it is excluded, so it is taken back
    # in the pass after it recovers.
    gains = [cmath.rect(0.35 + 0.025 * beam, 0.9 * beam) for beam in range(BEAMS)]
    dopplers = [(-1) ** beam * (2.0 + 0.5 * beam) for beam in range(BEAMS)]
    case = Case("fade", Channel(308, gains, dopplers, amplitude=32.0, noise=1.5), options, Variant(options))
    case.configure(Config(pass_count=3, seg_len_log2=4, repeat_log2=3, noise_scale=24, beam_threshold=7))
    for block in range(4):
        case.channel.gains[9] = cmath.rect(0.005, 1.0) if block == 1 else gains[9]
        case.good_block()

    # Check when beam 9 is left out
    wanted = {(1, 2), (1, 3), (2, 1)}
    for (block, pass_number, segment), mask in excluded_masks(case).items():
        require(mask == 1 << 9 and (block, pass_number) in wanted, case,
                f"block {block + 1} pass {pass_number} segment {segment} excludes {mask:04x}")
    for block, pass_number in wanted:
        for segment in range(16):
            require((block, pass_number, segment) in excluded_masks(case), case,
                    f"beam 9 kept in block {block + 1} pass {pass_number} segment {segment}")

    # Check that a beam left out for good would show in block 3
    def stuck(model, held, config, excluded):
        return [value or beam == 9 for beam, value in enumerate(excluded)]
    require(rerun(case, 2, stuck) != case.block_words(2), case, "recovery unseen in block 3")
    return case


def exclusion(options=ECO1):
    # Lane 2 fades below the threshold in block 2, so all its beams are left
    # out. Thresholds of 16 and more leave out every beam, and the blocks
    # after them run from the gains and rates held through them. The last
    # two blocks leave out and take back lane 2 in passes of one 256-entry
    # segment, the last of which ends in IDLE.
    gains = [cmath.rect(0.4 + 0.02 * beam, 0.7 * beam + 0.3) for beam in range(BEAMS)]
    dopplers = [(-1) ** beam * (1.0 + 0.7 * beam) for beam in range(BEAMS)]
    case = Case("exclusion", Channel(309, gains, dopplers, amplitude=32.0, noise=2.0), options, Variant(options))
    lane = 0x0F00
    plan = (
        (Config(pass_count=3, seg_len_log2=4, repeat_log2=2, noise_scale=32), False, (0, 0, 0)),
        (Config(pass_count=3, seg_len_log2=5, repeat_log2=2, noise_scale=32, beam_threshold=6), True, (0, lane, lane)),
        (Config(pass_count=2, seg_len_log2=4, repeat_log2=2, noise_scale=32, beam_threshold=16), False, (0xFFFF,) * 2),
        (Config(pass_count=3, seg_len_log2=4, repeat_log2=2, noise_scale=32), False, (0, 0, 0)),
        (Config(pass_count=1, seg_len_log2=4, repeat_log2=4, noise_scale=32, beam_threshold=0x80), False, (0xFFFF,)),
        (Config(pass_count=1, seg_len_log2=4, repeat_log2=4, noise_scale=32, beam_threshold=0x20), False, (0xFFFF,)),
        (Config(pass_count=1, seg_len_log2=4, repeat_log2=4, noise_scale=32, beam_threshold=0x40), False, (0xFFFF,)),
        (Config(pass_count=1, seg_len_log2=4, repeat_log2=4, noise_scale=32, beam_threshold=0xFF), False, (0xFFFF,)),
        (Config(pass_count=2, seg_len_log2=4, repeat_log2=2, noise_scale=32, beam_threshold=5), False, (0, 0)),
        (Config(pass_count=3, seg_len_log2=8, repeat_log2=3, noise_scale=32, beam_threshold=6), True, (0, lane, lane)),
        (Config(pass_count=3, seg_len_log2=8, repeat_log2=3, noise_scale=32, beam_threshold=6), False, (lane, 0, 0)),
    )
    for config, lane_faded, _ in plan:
        for beam in range(8, 12):
            case.channel.gains[beam] = cmath.rect(0.01, beam) if lane_faded else gains[beam]
        case.configure(config)
        case.good_block()

    # Check the exclusions and the words of the blocks without beams
    masks = excluded_masks(case)
    for block, (config, _, wanted) in enumerate(plan):
        for pass_number in range(1, config.pass_count + 1):
            for segment in range(256 >> config.seg_len_log2):
                mask = masks.get((block, pass_number, segment), 0)
                require(mask == wanted[pass_number - 1], case, f"block {block + 1} pass {pass_number} segment "
                        f"{segment} excludes {mask:04x}, planned {wanted[pass_number - 1]:04x}")
        if config.beam_threshold >= 16:
            require(all(word == 0 for word, _ in case.block_words(block)), case, f"block {block + 1} not all 0")
    require(any(word for word, _ in case.block_words(1)), case, "block 2 is all 0")

    # Check that a threshold taken during the block before would show
    for block in range(1, len(plan)):
        before, after = plan[block - 1][0].beam_threshold, plan[block][0].beam_threshold
        if (before >= 16) == (after >= 16):
            continue
        def early(model, held, config, excluded, after=after):
            return [power_log2(word.power) < after for word in held]
        require(rerun(case, block - 1, early) != case.block_words(block - 1), case,
                f"threshold {after} taken early by block {block} would not show")
    return case


ECO1_GENERATORS = (threshold, fade, exclusion)


# Cases of the LLR format

def spread(rows, entry, zi, zq):
    """Spread a combined value over the beams at the reset gains"""
    for part, total in enumerate((zi, zq)):
        for beam in range(BEAMS):
            share = max(-127, min(126, total))
            total -= share
            xi, xq = rows[entry][beam]
            rows[entry][beam] = (sample(share), xq) if part == 0 else (xi, sample(share))
        if total:
            raise ValueError(f"combined value {zi}, {zq} too large")


def rounding(options=ECO2):
    # The first block after a reset weights every beam by the reset gain of
    # 4096, so z is the sum of the rotated samples. NOISE_SCALE 1 puts z on
    # every remainder around the half, and on every dropped byte from 113 to
    # 143 of both signs.
    case = Case("rounding", Crafted(), options, Recorder(options))
    values = {0}
    for centre in (128, 384, 640, 1152, 1920):
        values |= {sign * (centre + offset) for sign in (1, -1) for offset in range(-2, 3)}
    values |= {sign * value for sign in (1, -1) for value in range(113, 144)}
    values = sorted(values)
    rows = case.channel.rows
    for entry in range(ENTRIES):
        rows[entry] = [(0, 0)] * BEAMS
        zi = values[entry % len(values)]
        zq = -values[(entry * 7 + 3) % len(values)]
        spread(rows, entry, zi, zq)
    case.configure(Config(pass_count=1, seg_len_log2=4, repeat_log2=0, noise_scale=1))
    case.good_block()

    # Run the later blocks from the gains that the first one measured. Odd
    # scales and scales with one to four trailing zeros vary which dropped
    # bits the product can have.
    case.channel = Channel.random(310)
    for scale in (128, 129, 127, 255, 2, 12, 24, 48):
        case.configure(Config(pass_count=2, seg_len_log2=4, repeat_log2=0, noise_scale=scale))
        case.good_block()

    # Check the halves and the dropped bytes above them for each count of trailing zeros
    for zeros in range(5):
        products = [v for v, scale in case.model.products if min(4, (scale & -scale).bit_length() - 1) == zeros]
        for sign in (1, -1):
            halves = sum(1 for v in products if v % 256 == 128 and v * sign > 0)
            require(halves >= 2, case, f"{halves} products of sign {sign} on a half at {zeros} trailing zeros")
        above = sum(1 for v in products if 128 < v % 256 < 144 and v < 0)
        require(above >= 2 or zeros == 4, case, f"{above} negative products leave 129 to 143 at {zeros} trailing zeros")
    for remainder in (127, 129):
        for sign in (1, -1):
            hits = sum(1 for v, _ in case.model.products if v % 256 == remainder and v * sign > 0)
            require(hits >= 4, case, f"{hits} products of sign {sign} leave {remainder}")
    return case


def saturation(options=ECO2):
    # Posteriors of 16 repetitions climb to +127 and -127, run past them,
    # come back and go again. NOISE_SCALE 128 gives l = z / 2, and an odd z
    # rounds half away from zero on the way.
    case = Case("saturation", Crafted(), options, Recorder(options))
    walks = (
        (200, 52, 1, 2, 10, -2, 1, 0, -254, -254, -1, -6, 2, -1, 254, 0),
        (-200, -52, -1, -2, -10, 2, -1, 0, 254, 254, 1, 6, -2, 1, -254, 0),
        (260, -1, 3, -255, -260, 255, 254, -3, 129, -129, 2, -2, 4, -4, 0, 0),
        (254, 254, 254, 254, -254, -254, -254, -254, -254, -254, -254, -254, 254, 254, 254, 254),
    )
    rows = case.channel.rows
    for entry in range(ENTRIES):
        rows[entry] = [(0, 0)] * BEAMS
        symbol, n = divmod(entry, 16)
        zi = walks[symbol % 4][n]
        zq = walks[(symbol + 1) % 4][(n + symbol) % 16]
        spread(rows, entry, zi, zq)
    case.configure(Config(pass_count=1, seg_len_log2=4, repeat_log2=4, noise_scale=128))
    case.good_block()

    # Full-scale blocks with long symbols saturate in every pass
    case.channel = Channel.random(311, amplitude=96.0)
    case.configure(Config(pass_count=3, seg_len_log2=4, repeat_log2=6, noise_scale=200))
    case.good_block()
    case.configure(Config(pass_count=2, seg_len_log2=5, repeat_log2=3, noise_scale=90))
    case.good_block()

    # Check that both limits are reached, passed and left
    for limit in (POSTERIOR_MAX, -POSTERIOR_MAX):
        steps = [(total, value, result) for total, value, result in case.model.steps if total is not None]
        reach = sum(1 for total, _, result in steps if result == limit and total != limit)
        past = sum(1 for total, value, _ in steps if abs(total + value) > POSTERIOR_MAX and (total + value) * limit > 0)
        leave = sum(1 for total, _, result in steps if total == limit and result != limit)
        require(min(reach, past, leave) >= 4, case, f"limit {limit}: {reach} reached, {past} passed, {leave} left")
    return case


ECO2_GENERATORS = (rounding, saturation)

REVISIONS = {
    "base": (BASE, CASES, GENERATORS),
    "eco1": (ECO1, ROOT / "eco" / "eco1" / "cases", ECO1_GENERATORS),
    "eco2": (ECO2, ROOT / "eco" / "eco2" / "cases", GENERATORS + ECO1_GENERATORS + ECO2_GENERATORS),
}


def header(revision):
    if revision == "base":
        return "// generated by model/gen_cases.py; do not edit\n"
    return f"// generated by model/gen_cases.py --revision {revision}; do not edit\n"


def generate(folder, revision="base"):
    options, _, generators = REVISIONS[revision]
    for generator in generators:
        start = time.monotonic()
        case = generator(options)
        case.write(folder, header(revision))
        print(f"{case.name}: {case.summary()} ({time.monotonic() - start:.1f} s)", flush=True)


def compare(fresh, committed, revision="base"):
    differences = 0
    names = {generator.__name__ for generator in REVISIONS[revision][2]}
    present = set()
    if committed.is_dir():
        present = {path.name for path in committed.iterdir() if path.is_dir()}
    for name in sorted(present - names):
        print(f"extra case folder {name}")
        differences += 1
    for name in sorted(names):
        for file in FILES:
            new = fresh / name / file
            old = committed / name / file
            if not old.is_file():
                print(f"missing {name}/{file}")
                differences += 1
            elif old.read_bytes() != new.read_bytes():
                print(f"differs {name}/{file}")
                differences += 1
    return differences


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of tests/cases.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with tests/cases")
    parser.add_argument("--out", type=Path, help="output folder")
    parser.add_argument("--revision", choices=REVISIONS, default="base",
                        help="case set: the base's, or an ECO revision's into eco/NAME/cases")
    args = parser.parse_args()
    out = args.out or REVISIONS[args.revision][1]
    count = len(REVISIONS[args.revision][2])

    if not args.check:
        generate(out, args.revision)
        print(f"wrote {count} cases to {out}")
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        generate(Path(scratch), args.revision)
        differences = compare(Path(scratch), out, args.revision)
    if differences:
        print(f"FAIL: {differences} difference(s) against {out}")
        return 1
    print(f"PASS: {out} matches the generator")
    return 0


if __name__ == "__main__":
    sys.exit(main())
