import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path[:0] = [str(ROOT / "tests" / "unit" / "track"), str(ROOT / "tests" / "unit" / "detector")]

from detector_model import D_E, TARGET, COLUMNS  # noqa: E402
from track_model import Track  # noqa: E402

OWN_TAPS = 3
FREQ_CENTRE = 0xFAE1
WORD_BITS = 31

# gated edges from the first one after a group reset to the loads of the restore, track a then b
LOAD_EDGE = 6

EXPECTED = [sum((((p >> (4 - i)) & 1) * 2 - 1) * int(TARGET[i]) for i in range(5)) for p in range(32)]


def below(a, b):
    return ((a - b) >> 7) & 1


class Detector:
    """rch_npml and rch_error bit for bit, one strobe per update, on plain integers."""

    def __init__(self):
        self.sample = [0, 0, 0]
        self.metric = [0] * 32
        self.path_metric = [0] * 16
        self.survivor = [0] * 16
        self.group_metric = [0] * 4
        self.group_index = [0] * 4
        self.best = 0
        self.tail = [[0] * 16, [0] * 16]
        self.history = [0] * (D_E + 1)
        self.bit = 0
        self.err = 0
        self.pending = 0

    def search(self):
        pm = self.path_metric
        metric = [0] * 4
        index = [0] * 4
        for g in range(4):
            low = below(pm[4 * g + 1], pm[4 * g])
            low_metric = pm[4 * g + 1] if low else pm[4 * g]
            high = below(pm[4 * g + 3], pm[4 * g + 2])
            high_metric = pm[4 * g + 3] if high else pm[4 * g + 2]
            pick = below(high_metric, low_metric)
            metric[g] = high_metric if pick else low_metric
            index[g] = 2 + high if pick else low
        gm, gi = self.group_metric, self.group_index
        low = below(gm[1], gm[0])
        low_metric = gm[1] if low else gm[0]
        low_index = 4 + gi[1] if low else gi[0]
        high = below(gm[3], gm[2])
        high_metric = gm[3] if high else gm[2]
        high_index = 12 + gi[3] if high else 8 + gi[2]
        return metric, index, high_index if below(high_metric, low_metric) else low_index

    def update(self, y):
        mask = (1 << COLUMNS) - 1
        path_metric = [0] * 16
        survivor = [0] * 16
        for s in range(16):
            p0 = (s % 8) * 2
            sum0 = (self.path_metric[p0] + self.metric[2 * s]) & 0xFF
            sum1 = (self.path_metric[p0 + 1] + self.metric[2 * s + 1]) & 0xFF
            decision = below(sum1, sum0)
            path_metric[s] = sum1 if decision else sum0
            survivor[s] = ((self.survivor[p0 + decision] << 1) | decision) & mask
        group_metric, group_index, best = self.search()
        tail0 = [(row >> (COLUMNS - 1)) & 1 for row in self.survivor]
        self.bit = self.tail[1][self.best]

        y0, y1, y2 = self.sample
        z = ((y0 << 3) - y1 + y2 + 4) >> 3
        self.metric = [min(abs(z - e), 31) >> 1 for e in EXPECTED]
        self.sample = [y, y0, y1]
        self.path_metric, self.survivor = path_metric, survivor
        self.group_metric, self.group_index, self.best = group_metric, group_index, best
        self.tail = [tail0, self.tail[0]]
        self.history = [y] + self.history[:-1]

        a = [2 * ((best >> i) & 1) - 1 for i in (2, 1, 0)]
        reference = 8 * (a[0] + 2 * a[1] + a[2])
        self.err = max(-128, min(127, self.history[D_E] - reference))

    def error(self):
        return self.err

    def final_bit(self):
        return self.bit


class ExactTrack(Track):
    def __init__(self, lms_shift=7, kp_shift=1, ki_shift=9, lms_freeze=0):
        super().__init__(OWN_TAPS, lms_shift, kp_shift, ki_shift, lms_freeze)
        self.detector = Detector()


def signed6(value):
    return value - 64 if value & 32 else value


def initial_words(init_main, init_freq):
    """The three restore words of the initial values, as rch_state_store builds them."""
    centre = (OWN_TAPS - 1) // 2
    frequency = (FREQ_CENTRE + 16 * (init_freq - 256 if init_freq & 0x80 else init_freq)) & 0xFFFF
    words = [0, 0, 0]
    words[centre // 4] |= ((init_main & 0xFF) << 6) << (16 * (centre % 4))
    words[2] |= frequency << 32
    return words


class Pair:
    """Both tracks of rch_pair from the first gated edge after a group reset.

    step() takes the sample word that the west-edge register captures at this edge; the tracks
    see the word of the previous edge. Each detected bit is kept with the edge that registered it.
    """

    def __init__(self, lms_config=0x07, loop_config=0x91, restore=None):
        settings = dict(lms_shift=lms_config & 15, lms_freeze=(lms_config >> 4) & 1,
                        kp_shift=loop_config & 15, ki_shift=loop_config >> 4)
        self.tracks = [ExactTrack(**settings), ExactTrack(**settings)]
        self.restore = restore if restore is not None else [initial_words(0x80, 0)] * 2
        self.register = 0
        self.edge = 0
        self.bits = [[], []]
        self.bit_edges = [[], []]

    def step(self, word):
        x = [signed6((self.register >> (6 * lane)) & 63) for lane in range(4)]
        inputs = [(x[1], x[0], x[2]), (x[2], x[1], x[3])]
        for t, track in enumerate(self.tracks):
            load = None
            first = LOAD_EDGE + 3 * t
            if first <= self.edge < first + 3:
                load = (self.edge - first, self.restore[t][self.edge - first])
            track.step(*inputs[t], load)
            if track.bit_valid:
                self.bits[t].append(track.bit_value)
                self.bit_edges[t].append(self.edge)
        self.register = word
        self.edge += 1

    def state_words(self, track):
        fields = [0] * 12
        register = self.tracks[track].coefficient_register
        for j in range(OWN_TAPS):
            fields[j] = (register[j] >> 9) & 0xFFFF
        fields[7] = (register[OWN_TAPS] >> 9) & 0xFFFF
        fields[8] = (register[OWN_TAPS + 1] >> 9) & 0xFFFF
        fields[10] = self.tracks[track].step_register >> 8
        fields[11] = self.tracks[track].accumulator >> 8
        return [sum(fields[4 * w + i] << (16 * i) for i in range(4)) for w in range(3)]
