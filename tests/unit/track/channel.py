import numpy as np

PREAMBLE_BITS = 512
SPAN = 48


def bit_stream(rng, count):
    bits = rng.integers(0, 2, count)
    bits[:PREAMBLE_BITS] = np.array([1, 1, 0, 0] * (PREAMBLE_BITS // 4))
    return bits


def readback(levels, times, isi):
    # sinc-interpolated pulse, Hann-windowed to SPAN bits on each side
    out = np.zeros(len(times))
    offsets = np.arange(-SPAN, SPAN + 1)
    for start in range(0, len(times), 20000):
        t = times[start:start + 20000]
        base = np.floor(t).astype(int)
        total = np.zeros(len(t))
        for delay, weight in isi.items():
            k = base[:, None] - delay + offsets[None, :]
            valid = (k >= 0) & (k < len(levels))
            a = np.where(valid, levels[np.clip(k, 0, len(levels) - 1)], 0.0)
            argument = t[:, None] - delay - k
            window = 0.5 + 0.5 * np.cos(np.pi * np.clip(argument, -SPAN - 1, SPAN + 1) / (SPAN + 1))
            total += weight * np.sum(a * np.sinc(argument) * window, axis=1)
        out[start:start + 20000] = total
    return out


def group_parameters(rng, noise, crosstalk):
    return dict(
        rate=0.98 * (1 + rng.uniform(-0.005, 0.005)),
        amplitude=rng.uniform(4.6, 5.4),
        crosstalk=rng.uniform(0.0, crosstalk, size=(5, 2)),
        isi={0: 1.0, 1: 2.0, 2: 1.0, -1: rng.uniform(-0.06, 0.06), 3: rng.uniform(-0.1, 0.1)},
        noise=noise,
    )


def samples(parameters, bits, start_bit, phase, count, rng):
    # five adjacent tracks; rows 1 to 3 are the neighbor below, the own track and the neighbor above
    times = start_bit + phase + np.arange(count) * parameters['rate']
    clean = np.array([readback(2.0 * b - 1.0, times, parameters['isi']) for b in bits])
    mixed = clean.copy()
    for i in range(len(bits)):
        if i > 0:
            mixed[i] += parameters['crosstalk'][i, 0] * clean[i - 1]
        if i < len(bits) - 1:
            mixed[i] += parameters['crosstalk'][i, 1] * clean[i + 1]
    mixed = parameters['amplitude'] * mixed + rng.normal(0, parameters['noise'], mixed.shape)
    return np.clip(np.round(mixed), -32, 31).astype(int)
