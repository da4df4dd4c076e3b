import numpy as np

import tape_format as fmt

MARK_BITS = fmt.word_bits(fmt.SYNC_MARK)
PAYLOAD_BITS = fmt.FRAME_BITS - 32
WINDOW_BITS = 1024

# a pairing decision nearer than this to W depends on the core clock's phase, which the model leaves out
WINDOW_GUARD = 64


class Ambiguous(Exception):
    pass


def strip(payload):
    """rch_code_strip: inserted bit removed, descrambled, 64 words MSB first."""
    blocks = np.asarray(payload, dtype=np.uint8).reshape(fmt.WORDS_PER_FRAME, fmt.BLOCK_BITS)
    user = np.concatenate([blocks[:, :16], blocks[:, 17:]], axis=1).reshape(-1) ^ fmt.SCRAMBLER
    return np.array([fmt.bits_word(row) for row in user.reshape(fmt.WORDS_PER_FRAME, 32)], dtype=np.uint32)


class TrackSync:
    """rch_sync_detect on one track's detected bits, two bits per step from the first bit."""

    def __init__(self, bits, tolerance):
        self.bits = np.asarray(bits, dtype=np.uint8)
        self.tolerance = tolerance
        windows = np.lib.stride_tricks.sliding_window_view(self.bits, 32)
        # distance[p] belongs to the window that ends at bit p
        self.distance = np.full(len(self.bits), 99)
        self.distance[31:] = np.count_nonzero(windows != MARK_BITS, axis=1)

    def search(self, start):
        """End of the first window at or after start within the tolerance, or None."""
        hits = np.nonzero(self.distance[start:] <= self.tolerance)[0]
        return int(start + hits[0]) if len(hits) else None

    def matches(self, end):
        return end < len(self.bits) and self.distance[end] <= self.tolerance


def pairs(bits_a, bits_b, word_edges_a, word_edges_b, tolerance=3):
    """Frame pairs that rch_group delivers for one group, in order, as (track A mark end, words).

    word_edges_t[i] is the gated edge at which track t's bit i reached its elastic buffer word.
    Both tracks are taken to keep up with their input, so that while one track is held its partner
    has consumed every bit that its buffer received by the same edge.
    """
    tracks = [TrackSync(bits_a, tolerance), TrackSync(bits_b, tolerance)]
    edges = [np.asarray(word_edges_a), np.asarray(word_edges_b)]
    result = []
    start = [0, 0]
    held_mark = [None, None]
    while True:
        ends = [held_mark[t] if held_mark[t] is not None else tracks[t].search(start[t]) for t in range(2)]
        if None in ends:
            return result

        # the later mark must come within W bits of the partner's consumption from the held mark
        times = [edges[t][ends[t]] if ends[t] < len(edges[t]) else np.inf for t in range(2)]
        held = 0 if times[0] <= times[1] else 1
        partner = 1 - held
        consumed = max(int(np.searchsorted(edges[partner], times[held], side="right")), start[partner])
        gap = ends[partner] + 1 - consumed
        if abs(gap - WINDOW_BITS) < WINDOW_GUARD:
            raise Ambiguous(f"marks at bits {ends} pair by a margin of {gap - WINDOW_BITS} bits")
        if gap > WINDOW_BITS:
            held_mark[held] = None
            start[held] = (ends[held] | 1) + 1
            held_mark[partner] = ends[partner]
            continue

        # locked: frames follow at the frame period while every flywheel check passes
        while True:
            if max(ends) + PAYLOAD_BITS >= min(len(tracks[0].bits), len(tracks[1].bits)):
                return result
            words = [strip(tracks[t].bits[ends[t] + 1:ends[t] + 1 + PAYLOAD_BITS]) for t in range(2)]
            result.append((ends[0], fmt.deinterleave(np.array(words))))
            checks = [ends[t] + fmt.FRAME_BITS for t in range(2)]
            passed = [tracks[t].matches(checks[t]) for t in range(2)]
            if all(passed):
                ends = checks
                continue

            # a failed check searches again from the first bit of its last step, a passed one is held
            for t in range(2):
                held_mark[t] = checks[t] if passed[t] else None
                start[t] = (checks[t] | 1) + 1 if passed[t] else checks[t] & ~1
            break
