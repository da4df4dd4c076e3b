import numpy as np

PREAMBLE_BITS = 512
PREAMBLE_PATTERN = (1, 1, 0, 0)
SYNC_MARK = 0x1ACFFC1D
WORDS_PER_FRAME = 64
BLOCK_BITS = 33
FRAME_BITS = 32 + WORDS_PER_FRAME * BLOCK_BITS
WORDS_PER_PAIR = 2 * WORDS_PER_FRAME
LFSR_SEED = 0xACE1
ID_TAG = 0xA5


def word_bits(value, width=32):
    return np.array([(value >> (width - 1 - i)) & 1 for i in range(width)], dtype=np.uint8)


def bits_word(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | int(bit)
    return value


SYNC_BITS = word_bits(SYNC_MARK)


def preamble(length, phase=0):
    return np.array([PREAMBLE_PATTERN[(phase + i) % 4] for i in range(length)], dtype=np.uint8)


def scrambler_sequence(length=WORDS_PER_FRAME * 32):
    state = LFSR_SEED
    out = np.zeros(length, dtype=np.uint8)
    for i in range(length):
        out[i] = (state >> 15) & 1
        feedback = ((state >> 15) ^ (state >> 14) ^ (state >> 12) ^ (state >> 3)) & 1
        state = ((state << 1) & 0xFFFF) | feedback
    return out


SCRAMBLER = scrambler_sequence()


def block_of(i):
    return (17 * i) % WORDS_PER_FRAME


def interleave(codeword):
    tracks = np.zeros((2, WORDS_PER_FRAME), dtype=np.uint32)
    for j, word in enumerate(codeword):
        tracks[j % 2, block_of(j // 2)] = word
    return tracks


def deinterleave(tracks):
    return np.array([tracks[j % 2, block_of(j // 2)] for j in range(WORDS_PER_PAIR)], dtype=np.uint32)


def identity_word(group, frame):
    return (ID_TAG << 24) | (group << 16) | frame


def parse_identity(word):
    if (word >> 24) != ID_TAG or (word >> 18) & 0x3F:
        return None
    return (word >> 16) & 3, word & 0xFFFF


def encode_frame(words):
    user = np.concatenate([word_bits(int(w)) for w in words])
    scrambled = user ^ SCRAMBLER
    blocks = []
    for b in range(WORDS_PER_FRAME):
        s = scrambled[32 * b:32 * b + 32]
        blocks.append(np.concatenate([s[:16], [1 - s[15]], s[16:]]))
    return np.concatenate([SYNC_BITS] + blocks).astype(np.uint8)


def decode_frame(bits):
    payload = bits.reshape(WORDS_PER_FRAME, BLOCK_BITS)
    if np.any(payload[:, 16] == payload[:, 15]):
        raise ValueError("inserted bit is not the complement of the 16th bit")
    scrambled = np.concatenate([payload[:, :16], payload[:, 17:]], axis=1).reshape(-1)
    user = (scrambled ^ SCRAMBLER).reshape(WORDS_PER_FRAME, 32)
    return np.array([bits_word(row) for row in user], dtype=np.uint32)


def track_stream(frames, lead_bits):
    return np.concatenate([preamble(lead_bits)] + [encode_frame(f) for f in frames])


def mark_distance(bits):
    windows = np.lib.stride_tricks.sliding_window_view(bits, 32)
    return np.count_nonzero(windows != SYNC_BITS, axis=1)
