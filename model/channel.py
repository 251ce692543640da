"""Multi-beam test channel"""

import cmath
import math
import random

from dewberry_model import BEAMS, ENTRIES

QPSK = (1 + 1j, -1 + 1j, -1 - 1j, 1 - 1j)


class Channel:
    """QPSK symbols through per-beam gains, Doppler rates and noise.

    A unit gain gives ``amplitude`` per component, and Doppler rates are in
    2**-16 turn per entry. A beam of gain 0 is silent, without noise.
    """

    def __init__(self, seed, gains, dopplers, amplitude=32.0, noise=0.0):
        self.rng = random.Random(seed)
        self.gains = list(gains)
        self.dopplers = list(dopplers)
        self.amplitude = amplitude
        self.noise = noise
        self.time = 0

    @classmethod
    def random(cls, seed, weak_beams=4, strength=(0.3, 0.75), doppler=12,
               amplitude=32.0, noise=12.0):
        rng = random.Random(seed)
        weak = set(rng.sample(range(BEAMS), weak_beams))
        gains = []
        dopplers = []
        for beam in range(BEAMS):
            low, high = (0.03, 0.12) if beam in weak else strength
            gains.append(cmath.rect(rng.uniform(low, high), rng.uniform(-math.pi, math.pi)))
            dopplers.append(rng.uniform(-doppler, doppler))
        return cls(rng.getrandbits(32), gains, dopplers, amplitude, noise)

    def block(self, repeat_log2):
        symbols = [QPSK[self.rng.randrange(4)] for _ in range(ENTRIES >> repeat_log2)]
        samples = []
        for entry in range(ENTRIES):
            symbol = symbols[entry >> repeat_log2]
            row = []
            for gain, doppler in zip(self.gains, self.dopplers):
                if gain == 0:
                    row.append((0, 0))
                    continue
                phase = 2 * math.pi * doppler * self.time / 65536
                value = self.amplitude * gain * cmath.exp(1j * phase) * symbol
                row.append((self._sample(value.real), self._sample(value.imag)))
            samples.append(row)
            self.time += 1
        return symbols, samples

    def _sample(self, value):
        if self.noise:
            value += self.rng.gauss(0.0, self.noise)
        return max(-128, min(127, round(value)))
