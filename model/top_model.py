import numpy as np

import tape_format as fmt

SYNC_MARK = fmt.SYNC_MARK
PAYLOAD_BITS = fmt.FRAME_BITS - 32
PAYLOAD_STEPS = PAYLOAD_BITS // 2
FRAME_STEPS = fmt.FRAME_BITS // 2
WINDOW_BITS = 1032
MATCH_BITS = 64
HEAD_CYCLES = 8
STOPPED_CYCLES = 64
CAUGHT_CYCLES = 48
TAPE_RATE = 4014
WORD_BITS = 31
SEARCH, HOLD, FRAME = range(3)


def strip(payload):
    """rch_code_strip: inserted bit removed, descrambled, 64 words MSB first."""
    blocks = np.asarray(payload, dtype=np.uint8).reshape(fmt.WORDS_PER_FRAME, fmt.BLOCK_BITS)
    user = np.concatenate([blocks[:, :16], blocks[:, 17:]], axis=1).reshape(-1) ^ fmt.SCRAMBLER
    return np.array([fmt.bits_word(row) for row in user.reshape(fmt.WORDS_PER_FRAME, 32)], dtype=np.uint32)


def ones(value):
    return bin(value).count("1")


class SyncTrack:
    """rch_sync_detect and the payload side of rch_code_strip for one track, per core cycle."""

    def __init__(self, words, ready, tolerance):
        self.words = words
        self.ready = ready
        self.limit = tolerance
        self.next_word = 0
        self.head = 0
        self.remaining = 0
        self.need_word = True
        self.window = 0
        self.fill = 0
        self.match_early = False
        self.match_late = False
        self.state = SEARCH
        self.early = False
        self.step = 0
        self.payload = False
        self.check_due = False
        self.bits = []

    def combine(self, cycle):
        head_valid = self.next_word < len(self.words) and self.ready[self.next_word] <= cycle
        value, restart = self.words[self.next_word] if self.next_word < len(self.words) else (0, False)
        head_empty = self.remaining == 0
        available = not self.need_word or head_valid
        if not self.need_word:
            first, second = self.head & 1, (self.head >> 1) & 1
            self.head_next, self.remaining_next = self.head >> 2, self.remaining - 2
        elif head_empty:
            first, second = value & 1, (value >> 1) & 1
            self.head_next, self.remaining_next = value >> 2, 29
        else:
            first, second = self.head & 1, value & 1
            self.head_next, self.remaining_next = value >> 1, 30
        self.first, self.second = first, second

        self.search_hit = self.state == SEARCH and (self.match_early or self.match_late)
        self.check_pass = self.check_due and (self.match_early if self.early else self.match_late)
        self.finding = self.search_hit or self.check_pass
        self.found = self.state == HOLD
        if self.state == SEARCH:
            self.advance = available and not self.search_hit
        elif self.state == FRAME:
            self.advance = available and not self.check_due
        else:
            self.advance = False
        self.restart_step = self.advance and self.need_word and restart
        self.pop = self.advance and self.need_word
        self.idle = self.state != HOLD and not available
        self.lost = self.restart_step and self.payload

        fill_before = 0 if self.restart_step else self.fill
        errors_early = ones(self.window ^ (SYNC_MARK >> 1))
        errors_late = ones((self.window & 0x3FFFFFFF) ^ (SYNC_MARK >> 2))
        new_early = first != (SYNC_MARK & 1)
        new_late = (first != ((SYNC_MARK >> 1) & 1), second != (SYNC_MARK & 1))
        self.hit_early = fill_before == 31 and (errors_early < self.limit if new_early else errors_early <= self.limit)
        if new_late == (False, False):
            late_ok = errors_late <= self.limit
        elif new_late == (True, True):
            late_ok = errors_late + 2 <= self.limit
        else:
            late_ok = errors_late < self.limit
        self.hit_late = fill_before >= 30 and late_ok
        self.fill_before = fill_before

    def leaving(self, drop, abandon):
        return ((self.found and drop) or (self.state == FRAME and self.restart_step)
                or (abandon and self.payload) or (self.check_due and not self.check_pass))

    def clock(self, start, drop, abandon):
        if self.advance and self.payload:
            self.bits += [self.window & 1, self.first] if self.early else [self.first, self.second]
        if self.advance:
            if self.need_word:
                self.next_word += 1
            self.head, self.remaining = self.head_next, self.remaining_next
            self.need_word = self.remaining_next < 2
            self.window = ((self.window << 2) | (self.first << 1) | self.second) & 0x7FFFFFFF
            self.fill = 31 if self.fill_before >= 29 else self.fill_before + 2
            self.match_early, self.match_late = self.hit_early, self.hit_late
        elif self.found and drop:
            self.match_early = self.match_late = False

        if self.state == SEARCH:
            if self.search_hit:
                self.state = HOLD
                self.early = self.match_early_before
        elif self.state == HOLD:
            if start:
                self.state, self.step, self.payload = FRAME, 0, True
                self.bits = []
            elif drop:
                self.state = SEARCH
        else:
            if self.check_pass:
                self.state, self.check_due = HOLD, False
            elif self.restart_step or (abandon and self.payload) or self.check_due:
                self.state, self.payload, self.check_due = SEARCH, False, False
            elif self.advance:
                if self.step == PAYLOAD_STEPS - 1:
                    self.payload = False
                if self.step == FRAME_STEPS - 1:
                    self.check_due = True
                self.step += 1


def group_pairs(words, ready, tolerance=3, until=None, events=()):
    """Frame pairs that rch_group completes, in order, from both tracks' elastic buffer words, each
    with the core cycle of its completion.

    words[t] lists (31 bits, restart mark) of track t and ready[t] the core cycle from which each
    word can be read. The de-interleave memory is taken to have a free half at every mark. events
    lists (cycle, "tolerance", SYNC_TOL) and (cycle, "clear", None) for the core soft reset, which
    drops the words that have reached the top by then.
    """
    events = sorted(events)
    tracks = [SyncTrack(words[t], ready[t], tolerance) for t in range(2)]
    if not words[0] or not words[1]:
        return []
    last = max(ready[0][-1], ready[1][-1]) + 8 if until is None else until
    # a word is taken into the input buffer in the cycle before the detector can read it
    arrivals = [{} for _ in range(2)]
    for t in range(2):
        for index, cycle in enumerate(ready[t]):
            arrivals[t].setdefault(cycle - 1, []).append(index)
    tape_fraction = carry = 0
    behind = [0, 0]
    placed = [False, False]
    pending = [False, False]
    shifting = [False, False]
    popped = [False, False]
    shift = 0
    arrived = [False, False]
    arrived_restart = [False, False]
    arrived_head = [False, False]
    anchor = [0, 0]
    ahead = [False, False]
    late = [False, False]
    waiting = [0, 0]
    since_head = [63, 63]
    estimated = [False, False]
    near_reference = [False, False]
    near_partner = False
    reference_fresh = False
    reference = 0
    reference_valid = False
    reference_continued = 0
    reference_track = 0
    reference_estimated = False
    filling = False
    result = []
    for cycle in range(int(last)):
        while events and events[0][0] == cycle:
            _, kind, value = events.pop(0)
            if kind == "tolerance":
                for track in tracks:
                    track.limit = value
            else:
                tracks = [SyncTrack(words[t], ready[t], tracks[t].limit) for t in range(2)]
                for track in tracks:
                    while track.next_word < len(track.words) and track.ready[track.next_word] <= cycle:
                        track.next_word += 1
                placed = [False, False]
                pending = [False, False]
                shifting = [False, False]
                popped = [False, False]
                arrived = [False, False]
                arrived_head = [False, False]
                waiting = [0, 0]
                since_head = [63, 63]
                estimated = [False, False]
                reference_valid = False
                reference_fresh = False
                filling = False
        for track in tracks:
            track.combine(cycle)
            track.match_early_before = track.match_early
        found = [track.found for track in tracks]

        # places along the tape, as rch_track_align keeps them: the bits by which each track's last
        # consumed bit lies behind the tape clock
        arriving = [arrivals[t].get(cycle, []) for t in range(2)]
        at_head = arrived_head
        new_restart = [arrived[t] and arrived_restart[t] and not arrived_head[t] for t in range(2)]
        caught = [waiting[t] != 0 or since_head[t] < CAUGHT_CYCLES for t in range(2)]
        stopped = [waiting[t] >= STOPPED_CYCLES for t in range(2)]

        held = found[0] != found[1]
        held_track = 1 if found[1] else 0
        partner = 1 - held_track
        in_window = ahead == [False, False]
        start = found == [True, True] and placed == [True, True] and in_window and not filling
        drop = [False, False]
        if found == [True, True]:
            if placed != [True, True]:
                drop = [not placed[0], not placed[1]]
            elif not in_window:
                drop = [not ahead[0], not ahead[1]]
        elif held:
            passed = (stopped[partner] or ahead[partner]) if placed[partner] else late[held_track]
            if not placed[held_track] or passed:
                drop = found
        lost = [track.lost for track in tracks]
        abandon = [lost[1], lost[0]]

        # register updates
        tick = carry
        tape_fraction += TAPE_RATE
        carry = tape_fraction >> 12
        tape_fraction &= 0xFFF
        remaining = [track.remaining for track in tracks]
        consumed = [2 if track.advance else 0 for track in tracks]
        next_shifting = [at_head[1 - t] and not arrived_restart[1 - t] and placed[1 - t] and placed[t] and not caught[t]
                         for t in range(2)]
        new_behind = [behind[t] + tick - consumed[t] for t in range(2)]
        next_popped = [tracks[t].restart_step and (pending[t] or new_restart[t]) for t in range(2)]

        # a restart word taken behind a backlog lies where the partner's of the same reset lies, the two
        # matched by the places that their old streams give them; the first keeps its own place as an
        # estimate, and an estimated place takes only the partner's (the model has no overflow)
        head_restart = [at_head[t] and arrived_restart[t] for t in range(2)]
        continued = [behind[t] + (0 if head_restart[t] else 2) for t in range(2)]
        stored = [reference_valid and reference_track != t
                  and (not placed[t] or (near_partner if reference_fresh else near_reference[t])) for t in range(2)]
        referenced = [popped[0] and stored[0], False]
        setting = [head_restart[0] or (popped[0] and not referenced[0] and placed[0] and not estimated[0]), False]
        referenced[1] = popped[1] and (stored[1] or (setting[0] and (not placed[1] or near_partner)))
        setting[1] = head_restart[1] or (popped[1] and not referenced[1] and placed[1] and not estimated[1])
        own_place = [anchor[t] if head_restart[t] else behind[t] + 2 for t in range(2)]
        origin = [own_place[t] if not referenced[t] else reference if stored[t] else own_place[0] for t in range(2)]
        # the places compared one cycle ahead of their use
        near_reference = [abs(continued[t] - reference_continued) <= MATCH_BITS for t in range(2)]
        near_partner = abs(continued[1] - continued[0]) <= MATCH_BITS
        next_estimated = list(estimated)
        for t in range(2):
            if at_head[t] or shifting[t]:
                next_estimated[t] = False
            elif referenced[t]:
                next_estimated[t] = reference_estimated if stored[t] else not head_restart[0]
            elif popped[t]:
                next_estimated[t] = True
        reference_fresh = any(setting)
        if any(setting):
            owner = 0 if setting[0] else 1
            reference = own_place[owner] + tick
            reference_continued = continued[owner] + tick
            reference_valid = setting != [True, True] and not referenced[1]
            reference_track = owner
            reference_estimated = not head_restart[owner]
        else:
            reference += tick
            reference_continued += tick
            if any(referenced):
                reference_valid = False

        for t in range(2):
            restarted = tracks[t].restart_step
            if at_head[t]:
                new_behind[t] = anchor[t] + tick - consumed[t]
                placed[t] = True
            elif popped[t]:
                new_behind[t] = origin[t] - 2 + tick - consumed[t]
                placed[t] = referenced[t] or (placed[t] and not estimated[t])
            elif shifting[t]:
                new_behind[t] -= shift
            if restarted:
                pending[t] = pending[t] and new_restart[t]
            elif new_restart[t]:
                pending[t] = True
        shifting = next_shifting
        popped = next_popped
        estimated = next_estimated
        for t in range(2):
            if arrived[t]:
                shift = behind[t] - anchor[t]
        arrived_head = [bool(arriving[t]) and waiting[t] >= HEAD_CYCLES for t in range(2)]
        arrived = [bool(arriving[t]) for t in range(2)]
        arrived_restart = [bool(arriving[t]) and tracks[t].words[arriving[t][0]][1] for t in range(2)]
        anchor = [tick + WORD_BITS + remaining[t] for t in range(2)]
        ahead = [behind[1] - behind[0] > WINDOW_BITS, behind[0] - behind[1] > WINDOW_BITS]
        late = [behind[t] > WINDOW_BITS for t in range(2)]
        behind = new_behind
        for t in range(2):
            waiting[t] = min(waiting[t] + 1, 127) if tracks[t].idle else 0
            since_head[t] = 0 if at_head[t] else min(since_head[t] + 1, 63)

        if start:
            filling = True
        elif lost[0] or lost[1]:
            filling = False
        for t, track in enumerate(tracks):
            track.clock(start, drop[t], abandon[t])
        if filling and all(len(track.bits) >= PAYLOAD_BITS for track in tracks):
            frame_words = [strip(track.bits[:PAYLOAD_BITS]) for track in tracks]
            result.append((cycle, fmt.deinterleave(np.array(frame_words))))
            filling = False
    return result
