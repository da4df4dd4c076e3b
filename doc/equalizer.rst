Equalizer, timing recovery and detection
========================================

Each track is processed by ``rch_track``. The 2D FIR (``rch_fir2d``) equalizes the own track at the
sample rate and cancels the crosstalk of both neighbors. The interpolator (``rch_interp``) resamples the
equalized stream at the bit instants that the timing loop (``rch_timing_loop``) places, and delivers one
value ``y`` per bit with ``y_valid``. Since the bit rate is below the sample rate, some sample cycles
carry no bit. ``y`` feeds the detector (``rch_npml``), the error unit (``rch_error``) and the timing
loop. The LMS unit (``rch_lms``) adapts every equalizer tap from the detector's error. All units run on
the gated sample clock without stalls, and every datapath flop is cleared by the group reset.

Number formats
--------------

=========================== ======= ==========================================================================
Quantity                    Bits    Format
=========================== ======= ==========================================================================
sample                      6       two's complement, one ADC step per LSB
tap (state fields 0 to 8)   16      Q2.13, 1.0 is ``0x2000``
tap accumulator             25      the state field followed by 9 fraction bits
tap at the multiplier       10      Q2.7, state field bits 15 to 6
equalized sample            10      sample units with 3 fraction bits, saturated to -64 .. 63.875
interpolator output ``y``   8       two's complement, ideal value G (a[k] + 2 a[k-1] + a[k-2]) with G = 8
error                       8       LSB of ``y``
frequency (step)            24      bits per sample, unsigned Q0.24, state field 10 holds bits 23 to 8
phase                       24      unsigned Q0.24 of a bit, state field 11 holds bits 23 to 8
=========================== ======= ==========================================================================

A tap of 1.0 with the default ``INIT_MAIN`` gives a gain of G/5 from samples to ``y``, which matches a
readback of about 5 LSB per unit. The gain of 1.6 is built into the interpolator coefficients, so the
equalizer taps stay near 1.0 and 0.

2D FIR
------

The equalized sample is

    e[n] = sum over j of c(j) x(n - j) + c(low) x_low(n - C) + c(high) x_high(n - C)

with ``C = (OWN_TAPS - 1) / 2``. State field j holds c(j), so field 0 multiplies the newest own sample
and is the earliest coefficient of the impulse response. The neighbor taps multiply the neighbor samples
that are aligned with the own centre tap. Each product is a 6 x 10 bit multiplication. The sum is
rounded to 3 fraction bits and saturated. The FIR takes 4 cycles from the sample inputs to the equalized
output: input delay line, products, sum, and rounding with saturation.

Interpolator
------------

The interpolator evaluates a polynomial in ``m = mu - 1/2`` over a window of six equalized samples
p(-2) to p(3), where the bit lies between p(0) and p(1) at the fraction ``mu``. With the pair sums
``s(i) = p(1 + i) + p(-i)`` and differences ``d(i) = p(1 + i) - p(-i)``, i = 0 to 2:

===================== ====================================================
Coefficient           Value
===================== ====================================================
c0                    (126 s(0) - 31 s(1) + 8 s(2)) / 128
c1                    (223 d(0) - 8 d(1) + d(2)) / 128
c2                    (-95 s(0) + 126 s(1) - 35 s(2)) / 128
===================== ====================================================

and ``y = c0 + c1 m + c2 m^2``. The constants are a least-squares fit for a band-limited PR2 readback at
0.98 bits per sample and include the gain of 1.6. They are built from canonical signed digits. The
coefficients are computed from the window in two pipeline stages, outside the timing loop. The
evaluation in Horner form takes three cycles from ``mu`` to ``y``: ``c1 + c2 m``, then ``c0 + (c1 + c2
m) m``, then rounding and saturation to 8 bits. The coefficients and products carry 4 fraction bits of
``y``.

=========================================== ========================
Interpolator (noiseless PR2 input)          Error, LSB of ``y`` rms
=========================================== ========================
linear, two samples                         3.3
cubic Lagrange, four samples                1.5
least-squares cubic, four samples           0.91
quadratic over six samples (this design)    0.47
=========================================== ========================

``mu`` is a 7-bit odd fraction ``m = (63 - 2 v) / 128``, where v is bits 23 to 18 of the new phase. The
bit lies ``phase / step`` samples before the sample that follows the wrap, and the interpolator takes
the phase itself as that distance. The resulting position error is at most 2% of a sample. Its effect on
``y`` is below 0.02 LSB rms. ``y_near`` tells the LMS which of p(0) and p(1) is nearer to the bit
(``mu`` of 1/2 or more selects p(1)).

Timing loop
-----------

The phase accumulator adds the increment to the 24-bit phase in every sample cycle. A wrap places one
bit between the previous sample and the current one and sets ``strobe`` for the interpolator. The
increment is limited to just below one bit per sample, so a cycle never holds two bits.

The timing error detector is of the Mueller and Muller type:

    t[k] = a[k] y[k-1] - a[k-1] y[k]

For the first 256 bits after the group reset, ``a`` is the sign of ``y`` (+1 or -1). The detector then
has no stable point half a bit away from the correct phase, on the preamble or in random data. After
those bits ``a`` is the PR2 level in units of 2G, from a slicer with thresholds at 8 and 24 (-2 to 2).
Level decisions have a steeper characteristic and a smaller self noise, but lock falsely half a bit away
from the correct phase, which the acquisition period avoids. The flag ``tracking`` marks the change and
also enables the LMS.

The loop filter is proportional and integral, with shift gains:

    step      = limit(step + t 2^(15 - ki_shift))
    increment = limit(step + t 2^(15 - kp_shift))

in units of 2^-24 bit per sample, where ``limit`` keeps the value between 0 and just below one bit per
sample. Both scaled errors are registered with ``t``.

====================================== =======
Loop stage                             Cycles
====================================== =======
interpolator, ``mu`` to ``y``          3
slicer and decision history            1
detector and both gains                1
integral path (``step``)               1
``increment``                          1
phase and ``mu``                       1
====================================== =======

The integral path closes in 8 cycles. The proportional path bypasses ``step`` and closes in 7 cycles.

=================== ========= ===========================================================================
Register            Default   Effect
=================== ========= ===========================================================================
``kp_shift``        1         2^-10 bit per detector unit. The detector gain is about 27 units per bit
                              in tracking (50 on the preamble, 10 in random data during acquisition), so
                              the phase moves by 0.026 of the error per bit.
``ki_shift``        9         2^-18 bit per sample per detector unit, 1.0e-4 per bit in tracking, which
                              gives a damping factor of about 1.3.
``lms_shift``       7         2^(6 - lms_shift) tap LSB per error LSB, 1/2 tap LSB (Q2.13) at the default
=================== ========= ===========================================================================

Small shifts give very large gains. The limits keep the step and the increment within range for every
setting.

LMS adaptation
--------------

Every tap is updated with sign-data LMS:

    c(j) = c(j) - 2^(6 - lms_shift) e[k] sgn(x(j))

in Q2.13 LSB, where e[k] is the error of ``y[k]`` and x(j) is the sample that tap j multiplied for the
equalized sample nearest to the bit instant. The signs are captured when ``y[k]`` leaves the
interpolator and wait in a delay line advanced by ``y_valid``. ``rch_error`` registers the error of
``y[k]`` on the ``early_valid`` that follows strobe k + ``ERROR_DELAY`` and presents it with the next
``error_valid``. The delay line may have advanced by another strobe by then, so the signs at depth
``ERROR_DELAY`` are taken on ``early_valid`` and used on ``error_valid``. ``ERROR_DELAY`` is a parameter
of ``rch_track`` whose default is the value in ``rch_error`` (5). The update is applied one cycle after
``error_valid``, so the coefficient accumulator is the only loop.

The two taps beside the centre, C - 1 and C + 1, are only updated in the same cycle and by the same
amount, that is when their regressor signs agree. Their difference therefore stays at its restored
value. Without this constraint the equalizer and the timing loop share the delay of the channel, and the
taps drift slowly toward a shifted response. The other own taps and both neighbor taps adapt freely.

A tap beyond 2.0 in magnitude is only moved toward zero. An update cannot overflow the accumulator.
``lms_freeze`` stops all updates. The LMS also holds while the timing loop acquires, because decisions
in that period are unreliable.

State save and restore
----------------------

The state words are read combinationally from the registers, and ``state_load`` writes one word. The own
taps beyond ``OWN_TAPS`` read as 0 and ignore loads, as does field 9. A loaded tap field becomes the top
16 bits of its accumulator, and the frequency and phase fields become the top 16 bits of their 24-bit
registers, with the lower bits cleared. After a restart the loop state is restored, but the sampling
phase of the resumed stream is unrelated to the saved phase. The timing loop therefore runs the
acquisition period after every group reset.

Latencies
---------

================================================= ============================
Path                                              Sample cycles
================================================= ============================
sample inputs to equalized output                 4
equalized output to interpolator coefficients     2
``mu`` to ``y``                                   3
``early_valid`` to the sign register               1
``error_valid`` to the updated tap                1
================================================= ============================

The bit that ``mu`` places in cycle t lies between the own samples that were presented in cycles
t - 9 - C and t - 8 - C, where C is the centre tap index. The LMS captures the signs for that bit in the
cycle in which ``y`` is valid.

Performance
-----------

The figures below come from the unit testbench of ``rch_track`` with ``rch_npml`` and ``rch_error``, and
from its bit-exact model, on a channel with a PR2 readback of 4.6 to 5.4 LSB per unit, 0 to 10%
crosstalk from each neighbor, up to 6% of pre-cursor and 10% of extra post-cursor, a bit rate of 0.98 of
the sample rate within 0.5%, and Gaussian noise of 0.5 to 2 LSB. Each of the 124 runs reads 10,000
sample cycles from power-up and 6,000 after a restart mid-data at a random phase. The timing figures
come from the model at 0.5 LSB of noise.

====================================================================== ===========================
Case                                                                   Result
====================================================================== ===========================
timing within 0.1 bit after power-up, on the preamble (23 runs)        128 sample cycles at most
timing within 0.1 bit after a restart, restored state (23 runs)        330 sample cycles at most
timing within 0.1 bit after a restart, initial values (23 runs)        720 sample cycles at most
bit errors from bit 544 after power-up (124 runs)                      0
last bit error after a restart, restored state (124 runs)              bit 89
last bit error after a restart, initial values (124 runs)              bit 1008
bit errors from bit 544, 3 runs of 294,000 bits at 0.5 to 1 LSB        0
====================================================================== ===========================

The slowest restart from the initial values, at 1.5 LSB of noise, still ends well before the second
sync mark, which follows the restart by at least one frame of 2,144 bits.
