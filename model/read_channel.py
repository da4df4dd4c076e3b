import numpy as np

ROLL_OFF = 0.5
PULSE_SPAN = 12
TARGET = (1.0, 2.0, 1.0, 0.1)
CROSSTALK = 0.08
ADC_GAIN = 5.0
NOISE_SIGMA = 0.5
ADC_MIN = -32
ADC_MAX = 31
TRACKS = 8


def raised_cosine(t):
    t = np.asarray(t, dtype=float)
    denominator = 1.0 - (2.0 * ROLL_OFF * t) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    value = np.sinc(t) * np.cos(np.pi * ROLL_OFF * t) / safe
    limit = np.pi / 4.0 * np.sinc(1.0 / (2.0 * ROLL_OFF))
    value = np.where(singular, limit, value)
    return np.where(np.abs(t) <= PULSE_SPAN, value, 0.0)


def dibit_response(t):
    return sum(weight * raised_cosine(t - delay) for delay, weight in enumerate(TARGET))


def readback(bits, positions, lead_value):
    """Noise-free readback of one track at the given positions in bit periods.

    Bit k of the track is centred at position k. Before bit 0 the track reads lead_value,
    the continued preamble, so that the first pulses are complete.
    """
    symbols = 2.0 * bits.astype(float) - 1.0
    first = int(np.floor(positions.min())) - PULSE_SPAN - len(TARGET)
    last = int(np.ceil(positions.max())) + PULSE_SPAN + 1
    pad_before = max(0, -first)
    pad_after = max(0, last - len(symbols) + 1)
    lead = np.array([lead_value(i) for i in range(-pad_before, 0)], dtype=float)
    padded = np.concatenate([lead, symbols, np.full(pad_after, -1.0)])
    span = np.arange(-PULSE_SPAN, PULSE_SPAN + len(TARGET))
    base = np.floor(positions).astype(int)
    k = base[:, None] - span[None, :]
    response = dibit_response(positions[:, None] - k)
    return np.sum(padded[k + pad_before] * response, axis=1)


def sample_group(streams, group, count, ratio, phase, taus, lead_values, rng):
    instants = np.arange(count) * ratio + phase
    columns = [2 * group - 1, 2 * group, 2 * group + 1, 2 * group + 2]
    needed = range(max(0, 2 * group - 2), min(TRACKS, 2 * group + 4))
    signal = {t: readback(streams[t], instants - taus[t], lead_values[t]) for t in needed}
    word = np.zeros(count, dtype=np.int64)
    for field, track in enumerate(columns):
        if track < 0 or track >= TRACKS:
            continue
        head = signal[track].copy()
        for neighbor in (track - 1, track + 1):
            if 0 <= neighbor < TRACKS:
                head += CROSSTALK * signal[neighbor]
        noise = rng.normal(0.0, NOISE_SIGMA, count)
        code = np.clip(np.floor(ADC_GAIN * head + noise + 0.5), ADC_MIN, ADC_MAX).astype(np.int64)
        word |= (code & 0x3F) << (6 * field)
    return word
