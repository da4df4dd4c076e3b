import argparse
import math
import sys

import numpy as np

GAIN = 8
D_E = 5
D_F = 24
COLUMNS = D_F - 8
PM_BITS = 8
PM_MASK = (1 << PM_BITS) - 1
TARGET = np.array([8, 15, 7, 1, 1])

DENSITY = 2.0
CROSSTALK = 0.10
CROSSTALK_WIDTH = 1.3
SIGNAL_PEAK = 1.2
ADC_PEAK = 24.0
ADC_NOISE = 0.9
OWN_TAPS = 5


# channel with erf transitions, crosstalk, a 6-bit ADC and a least-squares 2D equalizer to PR2

def readback(a, width, span=12):
    k = np.arange(-span, span + 1)
    scale = 2.0 * 0.9062 / width
    step = np.vectorize(lambda t: math.erf(scale * t))
    pulse = (step(k + 0.5) - step(k - 0.5)) / 2.0
    return np.convolve(a, pulse)[span:span + len(a)]


def adc(signal, sigma, rng):
    scaled = signal * (ADC_PEAK / SIGNAL_PEAK) + rng.normal(0.0, sigma, size=len(signal))
    return np.clip(np.round(scaled), -32, 31)


def ideal(a):
    a1 = np.concatenate(([a[0]], a[:-1]))
    a2 = np.concatenate(([a[0], a[0]], a[:-2]))
    return GAIN * (a + 2 * a1 + a2)


def equalized(rng, bits, sigma, taps=None):
    """Equalized 8-bit samples for bits in {-1, +1}, with the taps used."""
    n = len(bits)
    below_bits, above_bits, outer_below_bits, outer_above_bits = [rng.choice([-1, 1], size=n) for _ in range(4)]
    wide = DENSITY * CROSSTALK_WIDTH
    own = readback(bits, DENSITY) + CROSSTALK * (readback(below_bits, wide) + readback(above_bits, wide))
    low = readback(below_bits, DENSITY) + CROSSTALK * (readback(bits, wide) + readback(outer_below_bits, wide))
    high = readback(above_bits, DENSITY) + CROSSTALK * (readback(bits, wide) + readback(outer_above_bits, wide))
    streams = [adc(s, sigma, rng) for s in (own, low, high)]
    columns = [np.roll(streams[0], i - 1) for i in range(OWN_TAPS)]
    columns += [np.roll(streams[1], OWN_TAPS // 2 - 1), np.roll(streams[2], OWN_TAPS // 2 - 1)]
    regressors = np.stack(columns, axis=1)
    if taps is None:
        taps, *_ = np.linalg.lstsq(regressors[64:-64], ideal(bits)[64:-64], rcond=None)
    y = np.clip(np.round(regressors @ taps), -128, 127).astype(np.int64)
    return y, taps


def track(seed, n, sigma=ADC_NOISE, noise_scale=1.0):
    """Preamble and random data, its samples, and the residual ISI and noise."""
    rng = np.random.default_rng(seed)
    bits = rng.choice([-1, 1], size=n)
    bits[:512] = np.tile([1, 1, -1, -1], 128)
    state = rng.bit_generator.state
    y, taps = equalized(rng, bits, sigma)
    rng.bit_generator.state = state
    clean, _ = equalized(rng, bits, 1e-9, taps)
    y = np.clip(np.round(clean + noise_scale * (y - clean)), -128, 127).astype(np.int64)
    return bits, y, (clean - ideal(bits))[64:-64], (y - clean)[64:-64]


# bit-true rch_npml and rch_error, one y_valid strobe per step and one stream per row

def expected_values():
    pattern = np.arange(32)
    signs = np.stack([(pattern >> (4 - i)) & 1 for i in range(5)], axis=1) * 2 - 1
    return signs @ TARGET


def below(a, b, bits=PM_BITS):
    return ((a - b) >> (bits - 1)) & 1


class Detector:
    def __init__(self, batch):
        self.sample = np.zeros((batch, 3), np.int64)
        self.metric = np.zeros((batch, 32), np.int64)
        self.path_metric = np.zeros((batch, 16), np.int64)
        self.survivor = np.zeros((batch, 16, COLUMNS), np.int64)
        self.group_metric = np.zeros((batch, 4), np.int64)
        self.group_index = np.zeros((batch, 4), np.int64)
        self.best = np.zeros(batch, np.int64)
        self.tail = np.zeros((batch, 2, 16), np.int64)
        self.bit_value = np.zeros(batch, np.int64)
        self.history = np.zeros((batch, D_E + 1), np.int64)
        self.error = np.zeros(batch, np.int64)
        self.expected = expected_values()
        state = np.arange(16)
        self.pred0 = (state % 8) * 2
        self.pred1 = self.pred0 + 1
        self.batch = batch

    def metrics(self):
        y0, y1, y2 = self.sample[:, 0], self.sample[:, 1], self.sample[:, 2]
        z = ((y0 << 3) - y1 + y2 + 4) >> 3
        magnitude = np.abs(z[:, None] - self.expected[None, :])
        return np.minimum(magnitude, 31) >> 1

    def search(self):
        pm = self.path_metric
        metric = np.zeros((self.batch, 4), np.int64)
        index = np.zeros((self.batch, 4), np.int64)
        for g in range(4):
            low = below(pm[:, 4 * g + 1], pm[:, 4 * g])
            low_metric = np.where(low == 1, pm[:, 4 * g + 1], pm[:, 4 * g])
            high = below(pm[:, 4 * g + 3], pm[:, 4 * g + 2])
            high_metric = np.where(high == 1, pm[:, 4 * g + 3], pm[:, 4 * g + 2])
            pick = below(high_metric, low_metric)
            metric[:, g] = np.where(pick == 1, high_metric, low_metric)
            index[:, g] = np.where(pick == 1, 2 + high, low)
        gm, gi = self.group_metric, self.group_index
        low = below(gm[:, 1], gm[:, 0])
        low_metric = np.where(low == 1, gm[:, 1], gm[:, 0])
        low_index = np.where(low == 1, 4 + gi[:, 1], gi[:, 0])
        high = below(gm[:, 3], gm[:, 2])
        high_metric = np.where(high == 1, gm[:, 3], gm[:, 2])
        high_index = np.where(high == 1, 12 + gi[:, 3], 8 + gi[:, 2])
        best = np.where(below(high_metric, low_metric) == 1, high_index, low_index)
        return metric, index, best

    def step(self, y):
        branch0 = self.metric[:, 2 * np.arange(16)]
        branch1 = self.metric[:, 2 * np.arange(16) + 1]
        sum0 = (self.path_metric[:, self.pred0] + branch0) & PM_MASK
        sum1 = (self.path_metric[:, self.pred1] + branch1) & PM_MASK
        decision = below(sum1, sum0)
        pred = np.where(decision == 1, self.pred1, self.pred0)
        rows = np.take_along_axis(self.survivor, pred[:, :, None], axis=1)
        survivor = np.concatenate((decision[:, :, None], rows[:, :, :-1]), axis=2)
        group_metric, group_index, best = self.search()
        tail0 = self.survivor[:, :, COLUMNS - 1]
        bit_value = np.take_along_axis(self.tail[:, 1], self.best[:, None], axis=1)[:, 0]

        self.metric = self.metrics()
        self.sample = np.concatenate((y[:, None], self.sample[:, :2]), axis=1)
        self.path_metric = np.where(decision == 1, sum1, sum0)
        self.survivor = survivor
        self.group_metric, self.group_index, self.best = group_metric, group_index, best
        self.tail = np.stack((tail0, self.tail[:, 0]), axis=1)
        self.bit_value = bit_value
        self.history = np.concatenate((y[:, None], self.history[:, :-1]), axis=1)

        # rch_error takes the early bits one cycle after the strobe
        a = self.early_bits() * 2 - 1
        reference = GAIN * (a[:, 0] + 2 * a[:, 1] + a[:, 2])
        self.error = np.clip(self.history[:, D_E] - reference, -128, 127)
        return self.bit_value, self.early_bits(), self.error

    def early_bits(self):
        """Columns a[k-D_E], a[k-D_E-1], a[k-D_E-2] after strobe k."""
        b = self.best >> (7 - D_E - 2)
        return np.stack([(b >> 2) & 1, (b >> 1) & 1, b & 1], axis=1)


def detect(y):
    batch, n = y.shape
    detector = Detector(batch)
    final = np.zeros((batch, n), np.int64)
    early = np.zeros((batch, n), np.int64)
    for k in range(n):
        bit_value, early_bits, _ = detector.step(y[:, k])
        final[:, k] = bit_value
        early[:, k] = early_bits[:, 0]
    return final[:, D_F:], early[:, D_E:]


def bit_errors(noise_scale, streams, length, seed):
    tracks = [track(seed * 1000 + i, length, noise_scale=noise_scale) for i in range(streams)]
    a = np.array([t[0] for t in tracks])
    y = np.array([t[1] for t in tracks])
    isi = np.concatenate([t[2] for t in tracks])
    noise = np.concatenate([t[3] for t in tracks])
    final, early = detect(y)
    written = (a > 0).astype(np.int64)
    skip = 64
    final_errors = int(np.sum(final[:, skip:] != written[:, skip:length - D_F]))
    early_errors = int(np.sum(early[:, skip:] != written[:, skip:length - D_E]))
    counted = written[:, skip:length - D_F].size
    return final_errors, early_errors, counted, isi, noise


# bench vectors, one word per strobe and ffffffff at the end. Bits 31 to 24 hold y, 23 to 16 the
# error, 10 to 8 early_bits and 0 bit_value. Bit 4 is the written bit that bit_value should
# match, where bit 5 is set.

def write_vectors(path, length, seed):
    rng = np.random.default_rng(seed)
    parts = []
    bits, y, _, _ = track(seed, length // 2)
    parts.append((bits, y, np.ones(len(y), np.int64)))
    bits, y, _, _ = track(seed + 1, length // 4, noise_scale=2.6)
    parts.append((bits, y, np.ones(len(y), np.int64)))
    count = length - len(parts[0][1]) - len(parts[1][1])
    parts.append((np.ones(count, np.int64), rng.integers(-128, 128, size=count), np.zeros(count, np.int64)))
    written = (np.concatenate([p[0] for p in parts]) > 0).astype(np.int64)
    y = np.concatenate([p[1] for p in parts])
    known = np.concatenate([p[2] for p in parts])
    detector = Detector(1)
    with open(path, "w") as f:
        for k in range(len(y)):
            bit_value, early_bits, error = detector.step(y[k:k + 1])
            j = k - D_F
            word = ((int(y[k]) & 0xFF) << 24) | ((int(error[0]) & 0xFF) << 16)
            word |= int(early_bits[0, 0]) << 10 | int(early_bits[0, 1]) << 9 | int(early_bits[0, 2]) << 8
            if j >= 0:
                word |= int(known[j]) << 5 | int(written[j]) << 4
            word |= int(bit_value[0])
            f.write(f"{word:08x}\n")
        f.write("ffffffff\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("vectors")
    vectors.add_argument("path")
    vectors.add_argument("--strobes", type=int, default=16000)
    vectors.add_argument("--seed", type=int, default=1)
    ber = commands.add_parser("ber")
    ber.add_argument("--streams", type=int, default=64)
    ber.add_argument("--length", type=int, default=16448)
    ber.add_argument("--noise-scale", type=float, default=1.0)
    ber.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    if args.command == "vectors":
        write_vectors(args.path, args.strobes, args.seed)
        return 0

    final, early, counted, isi, noise = bit_errors(args.noise_scale, args.streams, args.length, args.seed)
    print(f"noise {noise.std():.2f} LSB rms, residual ISI and crosstalk {isi.std():.2f} LSB rms "
          f"({np.abs(isi).max()} peak)")
    print(f"final bit errors {final}, early bit errors {early}, of {counted} bits")
    return 1 if final or early else 0


if __name__ == "__main__":
    sys.exit(main())
