import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path[:0] = [str(ROOT / "tests" / "unit" / "track"), str(ROOT / "tests" / "unit" / "detector")]

from detector_model import D_E, TARGET, COLUMNS  # noqa: E402
from track_model import Track  # noqa: E402

OWN_TAPS = 3
FREQ_CENTRE = 0xFAE1
WORD_BITS = 31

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
    """The datapath of rch_pair from a group reset: west-edge sample register, both tracks and both
    packers. step() is one gated edge and takes the sample word that the register captures at it;
    the tracks see the word of the previous edge.
    """

    def __init__(self, lms_config=0x07, loop_config=0x91):
        settings = dict(lms_shift=lms_config & 15, lms_freeze=(lms_config >> 4) & 1,
                        kp_shift=loop_config & 15, ki_shift=loop_config >> 4)
        self.tracks = [ExactTrack(**settings), ExactTrack(**settings)]
        self.register = 0
        self.edge = 0
        self.bits = [[], []]
        self.bit_edges = [[], []]
        self.tracking_edges = [None, None]

    def configure(self, lms_config, loop_config):
        for track in self.tracks:
            track.lms_shift, track.lms_freeze = lms_config & 15, (lms_config >> 4) & 1
            track.kp_shift, track.ki_shift = loop_config & 15, loop_config >> 4

    def step(self, word, loads=(None, None)):
        x = [signed6((self.register >> (6 * lane)) & 63) for lane in range(4)]
        inputs = [(x[1], x[0], x[2]), (x[2], x[1], x[3])]
        for t, track in enumerate(self.tracks):
            track.step(*inputs[t], loads[t])
            if track.bit_valid:
                self.bits[t].append(track.bit_value)
                self.bit_edges[t].append(self.edge)
            if track.tracking and self.tracking_edges[t] is None:
                self.tracking_edges[t] = self.edge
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

    def words(self, last_edge):
        """Elastic buffer words (31 bits, restart mark) of both tracks with their write edges.

        The packer takes a bit one edge after the strobe that made it, and a completed word is
        written at the next edge, track B one edge later when track A writes too. Only words
        written by last_edge are kept.
        """
        packed = [[], []]
        for t in range(2):
            edges = self.bit_edges[t]
            for w in range(len(edges) // WORD_BITS):
                bits = self.bits[t][WORD_BITS * w:WORD_BITS * (w + 1)]
                value = sum(bit << i for i, bit in enumerate(bits))
                packed[t].append([value, w == 0, edges[WORD_BITS * w + WORD_BITS - 1] + 2])
        a_edges = {entry[2] for entry in packed[0]}
        for entry in packed[1]:
            if entry[2] in a_edges:
                entry[2] += 1
        return [[tuple(entry) for entry in packed[t] if entry[2] <= last_edge] for t in range(2)]


class Group:
    """rch_pair on its ungated sample clock: rch_stop_ctrl, rch_state_store, the stop gate and
    the datapath, from the release of por_n. edge() takes the level of smp_clk_stable as the
    stop controller's synchronizer samples it, the sample word on smp_data, whether the soft
    reset request is high ahead of the edge, and the ring registers that land in the gated
    domain at the edge.
    """

    STOPPED, RELEASE, WAIT, RESTORE, RUN, SAVE, CLOSE, SOFT_RESET = range(8)

    # the stop gate opens for scan_mode on its test pin
    scan_opens_gate = True

    def __init__(self):
        self.memory = {}
        self.memory_out = None
        self.segments = []
        self.por(False)

    def por(self, scan_mode):
        """por_n low: every register to its reset value, the memory kept. With scan_mode the reset
        synchronizers and distribution registers pass por_n straight through."""
        self.scan_mode = scan_mode
        self.por_edges = 0
        self.stable_sync = [0, 0]
        self.state = self.STOPPED
        self.step_count = 0
        self.gate_enable = 0
        self.group_release = 1
        self.active_slot = 0
        self.restore_from_slot = 0
        self.state_loaded = 0
        self.slot_valid = 0
        self.soft_reset_pending = 0
        self.group_reset = True
        self.config = dict(lms_config=0x07, loop_config=0x91, init_main=0x80, init_freq=0x00,
                           save_slot=0, restore_slot=0)
        self.reset_store()
        self.pair = None

    def reset_store(self):
        self.word = 0
        self.read_pending = 0
        self.read_index = 0
        self.load_pending = 0
        self.load_index = 0
        self.read_word = 0

    def edge(self, index, stable_level, sample_word, request=False, landing=()):
        # resets from por_n: two synchronizer stages, then the distribution registers
        self.por_edges += 1
        sync_released = self.por_edges >= 3 or self.scan_mode
        control_released = self.por_edges >= 4 or self.scan_mode
        gated = self.gate_enable or (self.scan_mode and self.scan_opens_gate)
        if self.scan_mode:
            self.group_reset = False
        save_active = self.state == self.SAVE
        restore_active = self.state == self.RESTORE

        # state store, combinational side
        issuing = (save_active or restore_active) and self.word != 6
        done = (save_active and self.word == 5) or (self.load_pending and self.load_index == 5)
        loads = [None, None]
        if self.load_pending:
            track = 1 if self.load_index >= 3 else 0
            select = self.load_index - 3 * track
            data = self.read_word if self.restore_from_slot else self.initial_word(select)
            loads[track] = (select, data)

        if gated:
            if self.group_reset:
                raise AssertionError(f"gated edge at sample {index} while the group reset is asserted")
            if self.pair is None:
                self.pair = Pair(self.config["lms_config"], self.config["loop_config"])
                self.segments.append([index, self.pair, None])
            address = self.active_slot * 32 + self.word
            if issuing and (save_active or self.restore_from_slot):
                if save_active:
                    track = 1 if self.word >= 3 else 0
                    self.memory[address] = self.pair.state_words(track)[self.word - 3 * track]
                    read_out = self.memory_out
                else:
                    read_out = self.memory.get(address)
            else:
                read_out = self.memory_out
            self.pair.step(sample_word, loads)
            self.segments[-1][2] = index

            # state store, registers on the gated clock
            read_word = self.memory_out
            self.memory_out = read_out
            if not save_active and not restore_active:
                word = 0
            else:
                word = self.word + 1 if issuing else self.word
            self.load_pending, self.load_index = self.read_pending, self.read_index
            self.read_pending, self.read_index = int(restore_active and issuing), self.word
            self.read_word = read_word if read_word is not None else 0
            self.word = word

        # the slot registers land on the ungated clock, the others only on a gated edge
        for name, value in landing:
            if not gated and name not in ("save_slot", "restore_slot"):
                raise AssertionError(f"{name} lands at sample {index} while the stop gate is closed")
            self.config[name] = value
            if self.pair is not None:
                self.pair.configure(self.config["lms_config"], self.config["loop_config"])

        # group reset distribution register, then the stop controller on the ungated clock
        self.group_reset = not (sync_released and self.group_release) and not self.scan_mode
        if self.group_reset:
            self.pair = None
            self.reset_store()
        if control_released:
            self.stop_control(index, self.stable_sync[1], done, save_active, request)
            self.stable_sync = [stable_level, self.stable_sync[0]]

    def initial_word(self, select):
        return initial_words(self.config["init_main"], self.config["init_freq"])[select]

    def stop_control(self, index, stable, done, save_active, request):
        state = self.state
        step = self.step_count
        pending = self.soft_reset_pending
        self.step_count = (step + 1) & 7
        self.soft_reset_pending = int(self.gate_enable and (pending or request))
        if save_active and done:
            self.slot_valid |= 1 << self.active_slot
        if state == self.STOPPED:
            if stable:
                self.state, self.step_count = self.RELEASE, 0
        elif state == self.RELEASE:
            if not stable:
                self.state, self.group_release = self.STOPPED, 0
            elif step == 0:
                self.group_release = 1
            elif step == 2:
                self.state, self.step_count, self.gate_enable = self.WAIT, 0, 1
        elif state == self.WAIT:
            if not stable:
                self.state, self.gate_enable = self.CLOSE, 0
            elif step == 3:
                self.state = self.RESTORE
                self.active_slot = self.config["restore_slot"]
                self.restore_from_slot = (self.slot_valid >> self.active_slot) & 1
        elif state == self.RESTORE:
            if not stable:
                self.state, self.gate_enable = self.CLOSE, 0
            elif done:
                self.state, self.state_loaded = self.RUN, 1
        elif state == self.RUN:
            if not stable:
                self.state, self.active_slot = self.SAVE, self.config["save_slot"]
            elif pending:
                self.state, self.step_count, self.gate_enable = self.SOFT_RESET, 0, 0
        elif state == self.SAVE:
            if done:
                self.state, self.gate_enable = self.CLOSE, 0
        elif state == self.CLOSE:
            self.state, self.group_release, self.state_loaded = self.STOPPED, 0, 0
        elif state == self.SOFT_RESET:
            if not stable:
                self.state, self.group_release, self.state_loaded = self.STOPPED, 0, 0
            elif step == 0:
                self.group_release, self.state_loaded = 0, 0
            elif step == 3:
                self.state, self.step_count = self.RELEASE, 0
