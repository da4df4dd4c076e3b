# interpolator constants over 128, pair 0 is the centre pair
C0 = (126, -31, 8)
C1 = (223, -8, 1)
C2 = (-95, 126, -35)

FRACTION = 9
ERROR_DELAY = 5
FINAL_DELAY = 24
ACQUIRE_BITS = 256
LOCK_BLOCK = 128
LOCK_SCORE = 24
LOCK_DRIFT = 96
LOSS_SCORE = 12
LOSS_BLOCKS = 4
TRIAL_BLOCKS = 2


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def limit(value, bits):
    return min(max(value, 0), (1 << bits) - 1)


def slicer(y):
    if y >= 24:
        return 2
    if y >= 8:
        return 1
    if y <= -24:
        return -2
    if y <= -8:
        return -1
    return 0


class Viterbi:
    # four-state PR2 detector with the interface and latencies of rch_npml and rch_error; the
    # real detector decides differently only where its decisions are wrong

    def __init__(self):
        self.metric = [0] * 4
        self.survivor = [0] * 4
        self.line = [0] * (ERROR_DELAY + 1)
        self.pending = 0

    def update(self, y):
        metric = [0] * 4
        survivor = [0] * 4
        for state in range(4):
            a0 = state >> 1
            a1 = state & 1
            best = None
            for a2 in (0, 1):
                previous = (a1 << 1) | a2
                level = 8 * ((2 * a0 - 1) + 2 * (2 * a1 - 1) + (2 * a2 - 1))
                candidate = self.metric[previous] + (y - level) ** 2
                if best is None or candidate < best[0]:
                    best = (candidate, previous)
            metric[state] = best[0]
            survivor[state] = ((self.survivor[best[1]] << 1) | a0) & ((1 << (FINAL_DELAY + 1)) - 1)
        lowest = min(metric)
        self.metric = [m - lowest for m in metric]
        self.survivor = survivor
        self.line = [y] + self.line[:-1]

    def best(self):
        return self.survivor[self.metric.index(min(self.metric))]

    def error(self):
        bits = [2 * ((self.best() >> (ERROR_DELAY + j)) & 1) - 1 for j in range(3)]
        return saturate(self.line[ERROR_DELAY] - 8 * (bits[0] + 2 * bits[1] + bits[2]), 8)

    def final_bit(self):
        return (self.best() >> FINAL_DELAY) & 1


class Track:
    def __init__(self, own_taps=5, lms_shift=7, kp_shift=1, ki_shift=9, lms_freeze=0):
        self.n = own_taps
        self.centre = (own_taps - 1) // 2
        self.lms_shift = lms_shift
        self.kp_shift = kp_shift
        self.ki_shift = ki_shift
        self.lms_freeze = lms_freeze
        n, c = self.n, self.centre
        self.own = [0] * n
        self.low = [0] * (c + 1)
        self.high = [0] * (c + 1)
        self.product = [0] * (n + 2)
        self.sum = 0
        self.equalized = 0
        self.window = [0] * 5
        self.pair_sum = [0] * 3
        self.pair_difference = [0] * 3
        self.coefficient = [0] * 3
        self.horner = 0
        self.coefficient0_delayed = 0
        self.mu_delayed = 0
        self.strobe_delayed = [0, 0]
        self.near_delayed = [0, 0]
        self.full = 0
        self.y = 0
        self.y_valid = 0
        self.y_near = 0
        self.acquire_count = 0
        self.score = 0
        self.pattern = 1
        self.tracking = 0
        self.confirmed = 0
        self.losses = 0
        self.drift = 0
        self.error_before = 0
        self.y_current = self.y_previous = 0
        self.decision_current = self.decision_previous = 0
        self.pair_valid = 0
        self.integral = 0
        self.proportional = 0
        self.step_register = 0
        self.increment = 0
        self.accumulator = 0
        self.strobe = 0
        self.mu = 0
        self.coefficient_register = [0] * (n + 2)
        self.own_signs = [0] * (n + 11)
        self.low_signs = [0] * (c + 12)
        self.high_signs = [0] * (c + 12)
        self.regressor_line = [0] * (ERROR_DELAY + 1)
        self.update = 0
        self.delta = 0
        self.update_sign = 0
        self.regressor_taken = 0
        self.detector = Viterbi()
        self.early_valid = 0
        self.error_valid = 0
        self.error = 0
        self.bit_valid = 0
        self.bit_value = 0

    def fields(self):
        f = [0] * 12
        for j in range(self.n):
            f[j] = self.coefficient_register[j] >> FRACTION
        f[7] = self.coefficient_register[self.n] >> FRACTION
        f[8] = self.coefficient_register[self.n + 1] >> FRACTION
        f[10] = self.step_register >> 8
        f[11] = self.accumulator >> 8
        return f

    def step(self, x_own, x_low, x_high, load=None):
        n, c = self.n, self.centre
        taps = [a >> (FRACTION + 6) for a in self.coefficient_register]

        # lms
        tracking = self.tracking
        width = 16 + FRACTION
        coefficient_next = list(self.coefficient_register)
        if self.update:
            paired = ((self.update_sign >> (c - 1)) & 1) == ((self.update_sign >> (c + 1)) & 1)
            for j in range(n + 2):
                if j in (c - 1, c + 1) and not paired:
                    continue
                negative = (self.update_sign >> j) & 1
                up = negative ^ (self.delta < 0)
                value = self.coefficient_register[j]
                held = (value >= 1 << (width - 2) and up) or (value < -(1 << (width - 2)) and not up)
                if not held:
                    coefficient_next[j] = value + (self.delta if negative else -self.delta)
        update_next = int(self.error_valid and tracking and not self.lms_freeze)
        delta_next = self.error << (15 - self.lms_shift)
        update_sign_next = self.regressor_taken
        regressor_taken_next = self.regressor_taken
        if self.early_valid:
            regressor_taken_next = self.regressor_line[ERROR_DELAY]
        regressor_next = self.regressor_line
        if self.y_valid:
            offset = 10 if self.y_near else 11
            r = 0
            for j in range(n):
                r |= self.own_signs[offset + j] << j
            r |= self.low_signs[offset + c] << n
            r |= self.high_signs[offset + c] << (n + 1)
            regressor_next = [r] + self.regressor_line[:-1]
        own_signs_next = [int(x_own < 0)] + self.own_signs[:-1]
        low_signs_next = [int(x_low < 0)] + self.low_signs[:-1]
        high_signs_next = [int(x_high < 0)] + self.high_signs[:-1]

        # detector: early decisions after the strobe, error registered on early_valid
        error_next, bit_next = self.error, self.bit_value
        if self.early_valid:
            error_next = self.detector.pending
        if self.y_valid:
            self.detector.update(self.y)
            self.detector.pending = self.detector.error()
            bit_next = self.detector.final_bit()

        # fir
        own_next = [x_own] + self.own[:-1]
        low_next = [x_low] + self.low[:-1]
        high_next = [x_high] + self.high[:-1]
        product_next = [self.own[j] * taps[j] for j in range(n)]
        product_next += [self.low[c] * taps[n], self.high[c] * taps[n + 1]]
        sum_next = sum(self.product) + 8
        equalized_next = saturate(self.sum >> 4, 10)

        # interpolator
        tap = [self.equalized] + self.window
        pair_sum_next = [tap[2 - i] + tap[3 + i] for i in range(3)]
        pair_difference_next = [tap[2 - i] - tap[3 + i] for i in range(3)]
        s, d = self.pair_sum, self.pair_difference
        coefficient_raw = [
            sum(C0[i] * s[i] for i in range(3)) + 32,
            sum(C1[i] * d[i] for i in range(3)) + 32,
            sum(C2[i] * s[i] for i in range(3)) + 32,
        ]
        horner_next = self.coefficient[1] + ((self.coefficient[2] * self.mu + 64) >> 7)
        full_next = self.coefficient0_delayed + ((self.horner * self.mu_delayed + 64) >> 7)
        y_next = saturate((self.full + 8) >> 4, 8)

        # timing error detector
        decision = slicer(self.y) if self.tracking else -1 if self.y < 0 else 1

        timing_error = 0
        if self.pair_valid:
            timing_error = (self.decision_current * self.y_previous
                            - self.decision_previous * self.y_current)

        # lock detector, from the distance of y to the nearest multiple of 16, or the preamble's
        # signs, which alternate at a lag of two bits, and the timing error summed over the block
        remainder = self.y & 15
        distance = min(remainder, 16 - remainder)
        vote = int(distance <= 2) - int(distance >= 6)
        alternate = (self.y < 0) != (self.y_previous < 0)
        drift = self.drift + self.error_before
        acquire_next, score_next, pattern_next = self.acquire_count, self.score, self.pattern
        tracking_next, confirmed_next, losses_next = self.tracking, self.confirmed, self.losses
        drift_next = drift
        if self.y_valid and self.acquire_count < ACQUIRE_BITS:
            acquire_next += 1
        elif self.y_valid:
            acquire_next = ACQUIRE_BITS + (self.acquire_count + 1) % LOCK_BLOCK
        scoring = self.acquire_count >= ACQUIRE_BITS - LOCK_BLOCK
        if not scoring:
            drift_next = 0
        if self.y_valid and scoring:
            score_next = self.score + vote
            pattern_next = int(self.pattern and alternate)
            if self.acquire_count % LOCK_BLOCK == LOCK_BLOCK - 1:
                score, preamble = score_next, pattern_next
                score_next, pattern_next, drift_next = 0, 1, 0
                if not self.tracking:
                    settled = abs(drift) <= LOCK_DRIFT
                    locked = self.acquire_count >= ACQUIRE_BITS and score >= LOCK_SCORE and settled
                    tracking_next = int(locked or preamble)
                    confirmed_next = TRIAL_BLOCKS if preamble else 0
                    losses_next = 0
                elif self.confirmed < TRIAL_BLOCKS and (score < LOCK_SCORE or abs(drift) > LOCK_DRIFT):
                    acquire_next, tracking_next = 0, 0
                elif score < LOSS_SCORE and self.losses == LOSS_BLOCKS - 1:
                    acquire_next, tracking_next, confirmed_next = 0, 0, 0
                else:
                    confirmed_next = min(self.confirmed + 1, TRIAL_BLOCKS)
                    if score < LOSS_SCORE:
                        losses_next = self.losses + 1
                    elif score >= LOCK_SCORE and self.losses > 0:
                        losses_next = self.losses - 1

        # loop filter and phase
        step_next = limit(self.step_register + self.integral, 24)
        increment_next = limit(self.step_register + self.proportional, 24)
        total = self.accumulator + self.increment
        accumulator_next = total & 0xFFFFFF
        distance = accumulator_next >> 18

        if load is not None:
            select, data = load
            f = [(data >> (16 * i)) & 0xFFFF for i in range(4)]
            f = [v - 0x10000 if v & 0x8000 else v for v in f]
            for i in range(4):
                field = 4 * select + i
                index = field if field < n else n if field == 7 else n + 1 if field == 8 else None
                if index is not None:
                    coefficient_next[index] = f[i] << FRACTION
            if select == 2:
                step_next = (f[2] & 0xFFFF) << 8
                accumulator_next = (f[3] & 0xFFFF) << 8

        # clock edge
        if self.y_valid:
            self.y_previous, self.decision_previous = self.y_current, self.decision_current
            self.y_current, self.decision_current = self.y, decision
        self.pair_valid = self.y_valid
        self.error, self.bit_value = error_next, bit_next
        self.error_valid = self.early_valid
        self.early_valid = self.bit_valid = self.y_valid
        self.regressor_taken = regressor_taken_next
        self.coefficient_register = coefficient_next
        self.update, self.delta, self.update_sign = update_next, delta_next, update_sign_next
        self.regressor_line = regressor_next
        self.own_signs, self.low_signs, self.high_signs = own_signs_next, low_signs_next, high_signs_next
        self.own, self.low, self.high = own_next, low_next, high_next
        self.product, self.sum, self.equalized = product_next, sum_next, equalized_next
        self.window = tap[:5]
        self.pair_sum, self.pair_difference = pair_sum_next, pair_difference_next
        self.coefficient0_delayed = self.coefficient[0]
        self.coefficient = [v >> 6 for v in coefficient_raw]
        self.horner, self.full, self.y = horner_next, full_next, y_next
        self.y_valid, self.y_near = self.strobe_delayed[1], self.near_delayed[1]
        self.strobe_delayed = [self.strobe, self.strobe_delayed[0]]
        self.near_delayed = [int(self.mu >= 0), self.near_delayed[0]]
        self.mu_delayed = self.mu
        self.acquire_count = acquire_next
        self.score, self.pattern = score_next, pattern_next
        self.tracking, self.confirmed, self.losses = tracking_next, confirmed_next, losses_next
        self.drift = drift_next
        self.error_before = timing_error
        self.integral = timing_error << (15 - self.ki_shift)
        self.proportional = timing_error << (15 - self.kp_shift)
        self.step_register, self.increment = step_next, increment_next
        self.accumulator = accumulator_next
        self.strobe = total >> 24
        self.mu = 63 - 2 * distance
