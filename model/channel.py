# =============================================================================
# channel.py : read channel signal generator for the test cases
# =============================================================================
"""Seeded read channel that makes the four sample records of a case.

    from channel import Channel, make_reads
    reads = make_reads(Channel(offset=1 / 128, noise=3.0), seed=7)

The target and each neighbor carry their own (1,7) NRZ data through the
same partial-response pulse. The continuous signals are sampled at
t = phase + n / (1 + offset) bit periods, so a positive offset gives more
samples than bits and the timing loop skips. Crosstalk adds c times a
neighbor's signal, delayed by a whole number of samples, to the target
before noise and quantization. The result is deterministic for a seed.
"""

import math
import random
from dataclasses import dataclass

RECORD_SAMPLES = 4096

# Windowed sinc, half width in bit periods and table steps per period
SINC_HALF_WIDTH = 12
SINC_STEPS      = 256

# Bits before the first sample and after the last
LEAD_BITS       = 24
SPARE_BITS      = 160


@dataclass
class Channel:
    """Channel of one case. Amplitudes are in sample units."""
    pulse: tuple = (-1.0, 15.5, 31.0, 32.5, 17.0, 1.5)
    offset: float = 0.0
    phase: float = 0.25
    noise: float = 3.0
    crosstalk: tuple = (0.0, 0.0, 0.0)
    lags: tuple = (0, 0, 0)
    samples: int = RECORD_SAMPLES


def _sinc_table():
    table = []
    for index in range(-SINC_HALF_WIDTH * SINC_STEPS, SINC_HALF_WIDTH * SINC_STEPS + 2):
        t = index / SINC_STEPS
        if index == 0:
            value = 1.0
        else:
            value = math.sin(math.pi * t) / (math.pi * t)
        window = 0.5 + 0.5 * math.cos(math.pi * t / SINC_HALF_WIDTH)
        table.append(value * window)
    return table


SINC = _sinc_table()


def rll_bits(rng, count):
    """NRZ bits with runs of 2 to 8 equal bits, the (1,7) code in NRZ form."""
    bits = []
    level = rng.randrange(2)
    while len(bits) < count:
        bits.extend([level] * rng.randint(2, 8))
        level ^= 1
    return bits[:count]


def partial_response(bits, pulse):
    """Noiseless signal at the bit instants."""
    levels = [2 * bit - 1 for bit in bits]
    values = []
    for k in range(len(levels)):
        total = 0.0
        for m, tap in enumerate(pulse):
            if k - m >= 0:
                total += tap * levels[k - m]
        values.append(total)
    return values


def resample(values, times):
    """Band-limited interpolation of values (one per bit period) at times."""
    output = []
    last = len(values) - 1
    for t in times:
        center = math.floor(t)
        total = 0.0
        for k in range(center - SINC_HALF_WIDTH + 1, center + SINC_HALF_WIDTH + 1):
            if 0 <= k <= last:
                position = (t - k + SINC_HALF_WIDTH) * SINC_STEPS
                base = int(position)
                fraction = position - base
                weight = SINC[base] + fraction * (SINC[base + 1] - SINC[base])
                total += values[k] * weight
        output.append(total)
    return output


def quantize(value):
    return max(-128, min(127, math.floor(value + 0.5)))


def make_reads(channel, seed):
    """Four quantized records and the target's bits.

    Returns a dict of the records (target, inner, outer, layer), the
    target's NRZ bits and the sample times, in bit periods from bits[0].
    """
    rng = random.Random(seed)
    period = 1.0 / (1.0 + channel.offset)
    longest_lag = max(channel.lags)
    times = [LEAD_BITS + channel.phase + (n - longest_lag) * period
             for n in range(channel.samples + longest_lag)]
    bit_count = int(times[-1]) + SPARE_BITS

    clean = []
    data = []
    for _ in range(4):
        bits = rll_bits(rng, bit_count)
        data.append(bits)
        clean.append(resample(partial_response(bits, channel.pulse), times))

    records = []
    for record in range(4):
        samples = []
        for n in range(channel.samples):
            value = clean[record][n + longest_lag]
            if record == 0:
                for j in range(3):
                    value += channel.crosstalk[j] * clean[j + 1][n + longest_lag - channel.lags[j]]
            value += rng.gauss(0.0, channel.noise)
            samples.append(quantize(value))
        records.append(samples)

    return {
        "records": records,
        "bits": data[0],
        "times": times[longest_lag:],
    }
