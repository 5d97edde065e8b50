"""Channel and input quantizer."""

import cmath
import math
import random
from dataclasses import dataclass

INPUT_ONE = 256
INPUT_BITS = 10


@dataclass(frozen=True)
class Channel:
    taps: tuple = (1.0,)
    main_tap: int = 0
    gain: float = 1.0
    frequency: float = 0.0
    phase_deg: float = 0.0
    phase_noise_deg: float = 0.0
    snr_db: float | None = None
    seed: int = 1

    def signal_power(self):
        return self.gain ** 2 * sum(abs(tap) ** 2 for tap in self.taps)


def apply(channel, symbols):
    """Pass unit-energy symbols through the channel; returns complex samples.

    `frequency` is in cycles per symbol, `phase_noise_deg` the rms step of a
    random-walk phase per symbol, and `snr_db` the Es/N0 against the signal
    power after the taps and gain.
    """
    noise = random.Random(channel.seed)
    taps = [complex(tap) for tap in channel.taps]
    count = len(symbols)

    # Filter with the echo taps, aligned on the main tap
    filtered = []
    for n in range(count):
        total = 0j
        for k, tap in enumerate(taps):
            index = n - k + channel.main_tap
            if 0 <= index < count:
                total += tap * symbols[index]
        filtered.append(total * channel.gain)

    # Rotate by carrier offset, start phase and phase noise
    phase = math.radians(channel.phase_deg)
    step = 2.0 * math.pi * channel.frequency
    walk_step = math.radians(channel.phase_noise_deg)
    walk = 0.0
    rotated = []
    for n, sample in enumerate(filtered):
        rotated.append(sample * cmath.exp(1j * (phase + step * n + walk)))
        if walk_step:
            walk += noise.gauss(0.0, walk_step)

    # Add white Gaussian noise
    if channel.snr_db is None:
        return rotated
    sigma = math.sqrt(channel.signal_power() / (2.0 * 10.0 ** (channel.snr_db / 10.0)))
    return [sample + complex(noise.gauss(0.0, sigma), noise.gauss(0.0, sigma)) for sample in rotated]


def quantize_value(value):
    top = (1 << (INPUT_BITS - 1)) - 1
    scaled = math.floor(value * INPUT_ONE + 0.5)
    return max(-top - 1, min(top, scaled))


def quantize(samples):
    """Round to the 10-bit input (1.0 = 256) and saturate; returns (i, q) pairs."""
    return [(quantize_value(sample.real), quantize_value(sample.imag)) for sample in samples]


def input_word(i, q):
    """20-bit input word {i[9:0], q[9:0]}."""
    mask = (1 << INPUT_BITS) - 1
    return ((i & mask) << INPUT_BITS) | (q & mask)
