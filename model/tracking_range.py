"""Tracking range of the estimate loop, on the reference model

Runs BPSK blocks through a static or drifting channel, block after block
from a core reset, and counts the symbols that the egress decides wrong.
Each case below varies one condition: the beam level, a block without the
carrier between good blocks, a change of SEG_LEN_LOG2, or a carrier drift.
The testbench compares this model with the RTL bit for bit on its own
cases; the runs here are the model's alone and do not simulate the RTL.

Usage: python3 tracking_range.py [--trials N] [--seed S] [--out FILE]
"""

import argparse
import cmath
import math
import random
import sys
from dataclasses import replace

from dewberry_model import BEAMS, ENTRIES, Config, Dewberry, REVISIONS


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


class BpskChannel:
    """BPSK on I through beams of given amplitudes and phases, a common
    carrier drift in turns a block, and Gaussian noise on each part."""

    def __init__(self, rng, amplitudes, phases_deg, noise, drift_turns=0.0):
        self.rng = rng
        self.gains = [a * cmath.exp(1j * math.radians(p)) for a, p in zip(amplitudes, phases_deg)]
        self.noise = noise
        self.step = 2 * math.pi * drift_turns / ENTRIES
        self.time = 0

    def _sample(self, value):
        value += complex(self.rng.gauss(0.0, self.noise), self.rng.gauss(0.0, self.noise))
        return (max(-128, min(127, round(value.real))), max(-128, min(127, round(value.imag))))

    def block(self, repeat_log2):
        symbols = [self.rng.choice((1, -1)) for _ in range(ENTRIES >> repeat_log2)]
        samples = []
        for entry in range(ENTRIES):
            carrier = cmath.exp(1j * self.step * self.time)
            symbol = symbols[entry >> repeat_log2]
            samples.append([self._sample(gain * carrier * symbol) for gain in self.gains])
            self.time += 1
        return symbols, samples


def zero_block():
    return [[(0, 0)] * BEAMS for _ in range(ENTRIES)]


def noise_block(rng):
    return [[(rng.randrange(-128, 128), rng.randrange(-128, 128)) for _ in range(BEAMS)]
            for _ in range(ENTRIES)]


def errors(model, symbols):
    """Symbols of the last block whose posterior I has the wrong sign."""
    words = model.take_egress()
    if len(words) != len(symbols) or not words[-1][1]:
        raise RuntimeError(f"egress gave {len(words)} words for {len(symbols)} symbols")
    return sum((signed16(word) >= 0) != (symbol > 0) for (word, _), symbol in zip(words, symbols))


def random_channel(rng, amplitude, spread, drift=0.0, noise=20.0):
    """Beams of one amplitude, or amplitudes drawn from a range, with
    phases within +/- spread degrees."""
    if isinstance(amplitude, tuple):
        amplitudes = [rng.uniform(*amplitude) for _ in range(BEAMS)]
    else:
        amplitudes = [amplitude] * BEAMS
    phases = [rng.uniform(-spread, spread) for _ in range(BEAMS)]
    return BpskChannel(rng, amplitudes, phases, noise, drift)


def run(model, channel, config):
    symbols, samples = channel.block(config.repeat_log2)
    model.run_block(samples, config)
    return errors(model, symbols), len(symbols)


def beam_level(trials, seed):
    rows = []
    cases = [(10, Config()), (20, Config()), (40, Config()), (60, Config()),
             (10, replace(Config(), noise_scale=255)), (10, replace(Config(), repeat_log2=8))]
    for amplitude, config in cases:
        first = later = first_total = later_total = 0
        for trial in range(trials):
            rng = random.Random(seed * 1000 + trial)
            channel = random_channel(rng, amplitude, (20, 40, 60)[trial % 3])
            model = Dewberry(REVISIONS["base"])
            for block in range(10):
                wrong, total = run(model, channel, config)
                if block == 0:
                    first += wrong
                    first_total += total
                else:
                    later += wrong
                    later_total += total
        name = f"amplitude {amplitude}, REPEAT_LOG2 {config.repeat_log2}, NOISE_SCALE {config.noise_scale}"
        rows.append((name, f"{first} of {first_total}", f"{later} of {later_total}"))
    return ("Beam level: noise 20, ten blocks a trial, from a core reset",
            ("case", "block 1 wrong", "blocks 2 to 10 wrong"), rows)


def empty_block(trials, seed):
    rows = []
    for revision, kind in [("base", "none"), ("base", "zero samples"), ("base", "NOISE_SCALE 0"),
                           ("base", "full-scale noise"), ("eco1", "zero samples")]:
        after = after_total = last = last_total = 0
        for trial in range(trials):
            rng = random.Random(seed * 1000 + trial)
            channel = random_channel(rng, (20, 60), (20, 40, 60)[trial % 3])
            model = Dewberry(REVISIONS[revision])
            config = Config()
            if revision == "eco1":
                config = replace(config, beam_threshold=8)
            for _ in range(3):
                run(model, channel, config)
            if kind == "zero samples":
                model.run_block(zero_block(), config)
                model.take_egress()
            elif kind == "full-scale noise":
                model.run_block(noise_block(rng), config)
                model.take_egress()
            elif kind == "NOISE_SCALE 0":
                run(model, channel, replace(config, noise_scale=0))
            for block in range(8):
                wrong, total = run(model, channel, config)
                after += wrong
                after_total += total
                if block == 7:
                    last += wrong
                    last_total += total
        name = f"{revision}: block 4 {kind}" + (", BEAM_THRESHOLD 8" if revision == "eco1" else "")
        rows.append((name, f"{after} of {after_total}", f"{last} of {last_total}"))
    return ("A block without the carrier: three good blocks (amplitudes 20 to 60, noise 20), "
            "the fourth block as named, then eight good blocks of the same channel",
            ("case", "blocks 5 to 12 wrong", "block 12 wrong"), rows)


def segment_change(trials, seed):
    rows = []
    for start, end in [(4, 4), (4, 5), (4, 6), (4, 7), (4, 8), (6, 8), (8, 4)]:
        lost = later = later_total = 0
        for trial in range(trials):
            rng = random.Random(seed * 1000 + trial)
            channel = random_channel(rng, (20, 60), (20, 40, 60)[trial % 3])
            model = Dewberry(REVISIONS["base"])
            for _ in range(4):
                run(model, channel, replace(Config(), seg_len_log2=start))
            wrong_trial = total_trial = 0
            for _ in range(6):
                wrong, total = run(model, channel, replace(Config(), seg_len_log2=end))
                wrong_trial += wrong
                total_trial += total
            later += wrong_trial
            later_total += total_trial
            lost += wrong_trial * 4 >= total_trial
        rows.append((f"SEG_LEN_LOG2 {start} to {end}", f"{lost} of {trials}", f"{later} of {later_total}"))
    return ("Segment length: four good blocks (amplitudes 20 to 60, noise 20, no drift), "
            "then six blocks at the new SEG_LEN_LOG2",
            ("change", "trials with a quarter or more wrong", "blocks 5 to 10 wrong"), rows)


def drift(trials, seed):
    rows = []
    for turns in (0.02, 0.05, 0.1, 0.15, 0.2):
        wrong_all = total_all = lost = 0
        rates = []
        for trial in range(trials):
            rng = random.Random(seed * 1000 + trial)
            channel = random_channel(rng, (20, 60), (20, 40, 60)[trial % 3], drift=turns)
            model = Dewberry(REVISIONS["base"])
            wrong_trial = total_trial = 0
            for block in range(10):
                wrong, total = run(model, channel, Config())
                if block:
                    wrong_trial += wrong
                    total_trial += total
            wrong_all += wrong_trial
            total_all += total_trial
            lost += wrong_trial * 4 >= total_trial
            store = sorted(model.store[beam][segment].rate for beam in range(BEAMS) for segment in range(16))
            rates.append(store[len(store) // 2])
        true_rate = turns * 65536 / ENTRIES
        rows.append((f"{turns} turn a block (rate {true_rate:.1f})", f"{lost} of {trials}",
                     f"{wrong_all} of {total_all}", f"{min(rates)} to {max(rates)}"))
    return ("Carrier drift: amplitudes 20 to 60, noise 20, ten blocks a trial",
            ("drift", "trials with a quarter or more wrong", "blocks 2 to 10 wrong",
             "median rate estimate after block 10, by trial"), rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--trials", type=int, default=10)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default="-")
    args = parser.parse_args()
    out = sys.stdout if args.out == "-" else open(args.out, "w")
    print(f"# Generated by model/tracking_range.py --trials {args.trials} --seed {args.seed}", file=out)
    print(f"# BPSK on I, Gaussian noise on each part, beam phases within +/-20, 40 or 60 degrees "
          f"(by trial), reset configuration unless named", file=out)
    for case in (beam_level, empty_block, segment_change, drift):
        title, header, rows = case(args.trials, args.seed)
        print(f"\n{title}", file=out)
        widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
        for row in [header] + rows:
            print("  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip(), file=out)
        out.flush()


if __name__ == "__main__":
    main()
