Djerba-RCH specification
========================

Djerba-RCH is the read channel of an eight-track tape drive controller in IHP SG13G2. The head delivers
eight data tracks in parallel through four ADC groups. Each group feeds one two-track partition
(``rch_pair``) on its own 133 MHz sample clock. A partition equalizes both of its tracks with a 2D FIR,
recovers bit timing with an interpolator, detects bits with a 16-state noise-predictive Viterbi detector
and writes them into an elastic buffer. The top (``rch_top``), on the 133 MHz core clock, reads the four
elastic buffers, finds sync marks, aligns the two tracks of each group, strips the modulation code,
de-interleaves each frame pair into codeword order and streams 32-bit words to the formatter. Every sample
clock can stop and restart on its own while the other groups keep delivering bit-exact data.

Ports, registers and the rules at each interface are in the interface specification (doc/interface.rst).
This document gives the structure, the data format, the clocking, resets, the stop and restart sequence
and the floorplan.

Levels and units
----------------

=========== ============ ================== ===============================================================
Level       Module       Instances          Memories
=========== ============ ================== ===============================================================
top         ``rch_top``  1                  four ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (de-interleave)
partition   ``rch_pair`` ``u_pair0`` to     one ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (state store), one
                         ``u_pair3``        ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (elastic buffer)
=========== ============ ================== ===============================================================

The partition is hardened once and placed four times without mirroring. Its only parameter is
``OWN_TAPS``, the number of own-track equalizer taps (3 to 7). Its default in ``rch_pair`` is the value
chosen after trial synthesis, and the top instantiates the partition without overrides. ``grp_id`` is
tied at the top and selects the partition's ring node address.

Sizes. The plan estimated 19,000 cells per partition and 12,000 in the top's own logic. Trial synthesis
(run ``trial``, cells without buffers, ties and memories) replaces those figures:

=============================== ============ ============ =========================================
Scope                           Planned      Synthesized  Note
=============================== ============ ============ =========================================
``rch_fir2d``, per track        1,600        2,154        3 own taps (3,018 at 5)
``rch_lms``, per track          700          1,504        3 own taps (2,019 at 5)
``rch_interp``, per track       1,100        2,466        six-sample quadratic interpolator
``rch_timing_loop``, per track  600          1,206
``rch_npml``, per track         3,600        3,992        17 branch metrics, 16 x 16 register exchange
``rch_error``, per track        250          160
partition control and buffers   2,600        1,858        control, elastic buffer, ring, resets
``rch_pair``                    19,000       30,542       ``OWN_TAPS`` = 3 (33,797 at 5)
``rch_top`` own logic           12,000       19,549       of which 1,280 flops in the input buffers
=============================== ============ ============ =========================================

``OWN_TAPS`` is set to 3, the value that comes nearest the planned size, and the planned size of a partition
is corrected to 30,500 cells. The equalizer then has taps at the centre and one on each side, and the
acceptance bench detects without error at 3 as at 5. The partition outline follows from this size (see
Floorplan). The top's own logic grew with the track alignment of releases 1.4 to 1.6 to 30,080 cells
(run ``release_1_6``), and its planned size is corrected to 30,100.

Partition units. The per-track units are instantiated once for track A (even track, 2N) and once for
track B (odd track, 2N+1) inside ``rch_track``.

======================= ============ ===========================================================================
Unit                    Clock        Function
======================= ============ ===========================================================================
``rch_fir2d``           gated sclk   2D FIR: ``OWN_TAPS`` taps on the own track, one centre tap on each neighbor
``rch_lms``             gated sclk   sign-data LMS on every equalizer tap, driven by the detector's error
``rch_interp``          gated sclk   interpolator from the sample rate to the bit rate, with a skip flag
``rch_timing_loop``     gated sclk   timing error detector, PI loop filter and phase accumulator
``rch_npml``            gated sclk   16-state noise-predictive Viterbi detector
``rch_error``           gated sclk   target reconstruction from early decisions, error for the LMS
``rch_eb_write``        gated sclk   packs detected bits into 31-bit words, restart mark, Gray write pointer
``rch_track``           gated sclk   one track's datapath (the units above except ``rch_eb_write``)
``rch_eb_arbiter``      gated sclk   elastic-buffer write port: track A first, track B from a holding register
``rch_eb_read``         cclk         reads both track FIFOs of the elastic buffer onto the ``eb_*`` bus
``rch_state_store``     gated sclk   saves and restores taps and loop state in the 256x64 SRAM
``rch_stop_ctrl``       ungated sclk stop and restart sequence, stop gate enable, group reset, slot valid flags
``rch_pair_regs``       rclk         the partition's ring registers and their crossings
``rch_ring_node``       rclk         one ring stage with packet decoding (shared by both levels)
``rch_mailbox_send``    rclk         ring side of a configuration register crossing: four entries, Gray index,
                                     toggle with acknowledge (shared by both levels)
``rch_mailbox_receive`` any          receiving side of a mailbox: index and toggle synchronizers, loaded copy
``rch_clear_send``      rclk         ring side of a write-1-to-clear crossing, with acknowledge
``rch_toggle_event``    any          receiving side of a toggle crossing: synchronizer and reference
======================= ============ ===========================================================================

Top units.

======================= ============ ===========================================================================
Unit                    Clock        Function
======================= ============ ===========================================================================
``rch_group``           cclk         per group: the units below that serve one partition
``rch_input_buffer``    cclk         per track: 5-word buffer that takes every ``eb_valid`` word
``rch_sync_detect``     cclk         per track: sync mark search with error tolerance, frame flywheel
``rch_track_align``     cclk         per group: places both tracks along the tape, pairs marks within W
``rch_code_strip``      cclk         per track: removes the inserted bit of each block, descrambles, packs words
``rch_deinterleave``    cclk         per group: ping-pong frame pair buffer in its SRAM, read in codeword order
``rch_out_arbiter``     cclk         round robin over groups with a complete frame pair, formatter port
``rch_top_regs``        rclk         the top's ring registers and their crossings
``rch_core_reset``      cclk         core soft reset sequence
======================= ============ ===========================================================================

Wrappers hide every cell that is not inferred: ``rch_sram_sp256x64``, ``rch_sram_tp256x32``,
``rch_sram_sp256x32``, ``rch_clock_gate`` (``sg13g2_slgcp_1``), ``rch_sync_2ff`` and ``rch_reset_sync``
(synchronizer with the scan bypass). The SRAM wrappers tie ``A_DLY`` and ``B_DLY`` to 1 and hold the BIST
inputs inactive.

Data format
-----------

Channel bits are NRZ. A written 1 is positive magnetization. Each track carries a preamble followed by
frames written back to back.

================ ========== =====================================================================================
Field            Bits       Content
================ ========== =====================================================================================
preamble         512        the pattern 1100 repeated, only at the start of a track's data (timing acquisition)
sync mark        32         ``0x1ACFFC1D``, most significant bit first
code blocks      64 x 33    each block carries one 32-bit user word, scrambled, with one inserted bit
================ ========== =====================================================================================

A track frame is 2,144 channel bits and carries 2,048 user bits (64 words).

Code block. The 32 user bits of a word are sent most significant bit first and scrambled. The inserted bit
follows the 16th scrambled bit and is the complement of that bit, which limits the run length. In block
order the 33 bits are ``s0 .. s15, not s15, s16 .. s31``.

Scrambler. A 16-bit Fibonacci LFSR with state ``s[15:0]`` is loaded with ``0xACE1`` at the first user bit
of each frame and steps once per user bit (never on an inserted bit or a sync mark bit). Its output is
``s[15]``, and its next state is ``{s[14:0], s[15] ^ s[14] ^ s[12] ^ s[3]}``. The scrambled bit is the
user bit XOR the output. The descrambler in ``rch_code_strip`` is the same LFSR.

Frame pair and codeword order. A frame pair is frame k of track A and frame k of track B of one group:
128 words. Codeword word j (0 to 127) is carried by track ``j mod 2`` in block ``p(j div 2)``, with
``p(i) = (17 * i) mod 64``. The top delivers the 128 words in codeword order, j = 0 first, with
``fmt_last`` on word 127 and ``fmt_group`` set to the group number.

Rates. At 0.98 channel bits per sample cycle, a frame takes 2,144 / 0.98 = 2,188 sample cycles, and the
eight tracks need 8 x 0.98 x 2048 / 2144 / 32 = 0.234 output words per core cycle. The formatter port
carries up to one word per core cycle. The workload figure ``words_per_kcycle`` is counted over whole frame
periods, from each group's first ``fmt_last`` to its last, because a window that includes acquisition
reads about 205. Its goal is at least 225.

Read channel
------------

Sample input. ``smp_data`` holds four 6-bit two's complement samples per sample cycle: ``[5:0]`` the outer
neighbor below (track 2N-1), ``[11:6]`` track A (2N), ``[17:12]`` track B (2N+1), ``[23:18]`` the outer
neighbor above (track 2N+2). The front end drives 0 for the missing neighbors of tracks 0 and 7. Track A's
neighbors are the outer track below and track B. Track B's neighbors are track A and the outer track above.
Each track takes one sample per sample-clock cycle, without stalls.

Channel. The equalizer target is PR2, 1 + 2D + D^2. At the bit instants the ideal equalized sample is
``G (a[k] + 2 a[k-1] + a[k-2])`` with ``a`` in {-1, +1} and G = 8, which is the scale of the interpolator
output ``y`` (8-bit signed). The front end's bit rate is 0.98 of the sample rate within 0.5%. Crosstalk
from each adjacent track is at most 10% of the own track's amplitude.

The equalizer, timing loop and detector details, with their number formats, pipeline stages and loop
latencies, are given in the section Equalizer, timing recovery and detection.

Equalizer, timing recovery and detection
----------------------------------------

Each track is processed by ``rch_track``. The 2D FIR (``rch_fir2d``) equalizes the own track at the
sample rate and cancels the crosstalk of both neighbors. The interpolator (``rch_interp``) resamples the
equalized stream at the bit instants that the timing loop (``rch_timing_loop``) places, and delivers one
value ``y`` per bit with ``y_valid``. Since the bit rate is below the sample rate, some sample cycles
carry no bit. ``y`` feeds the detector (``rch_npml``), the error unit (``rch_error``) and the timing
loop. The LMS unit (``rch_lms``) adapts every equalizer tap from the detector's error. All units run on
the gated sample clock without stalls, and every datapath flop is cleared by the group reset.

Number formats
~~~~~~~~~~~~~~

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
~~~~~~

The equalized sample is

    e[n] = sum over j of c(j) x(n - j) + c(low) x_low(n - C) + c(high) x_high(n - C)

with ``C = (OWN_TAPS - 1) / 2``. State field j holds c(j), so field 0 multiplies the newest own sample
and is the earliest coefficient of the impulse response. The neighbor taps multiply the neighbor samples
that are aligned with the own centre tap. Each product is a 6 x 10 bit multiplication of the sample and
the tap at the multiplier, which is the state field with its 6 lower bits dropped. The products are
summed exactly with 7 fraction bits. The sum is rounded to 3 fraction bits by adding 8 and shifting right
by 4, and saturated to -512 to 511 (-64 to 63.875). The FIR takes 4 cycles from the sample inputs to the
equalized output: input delay line, products, sum, and rounding with saturation.

Interpolator
~~~~~~~~~~~~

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

Every rounding in the interpolator adds half an LSB of the result and shifts right, so a value halfway
between two results goes to the upper one. A coefficient is its sum of constants times pair values plus
32, shifted right by 6. Each Horner product is the 7-bit ``mu`` times the 14-bit operand, plus 64,
shifted right by 7. ``y`` is the 14-bit result plus 8, shifted right by 4 and saturated to -128 to 127.
With the equalized sample saturated, the coefficients stay within 4,096 and both Horner results within
5,728, so the 14-bit registers cannot overflow.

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
~~~~~~~~~~~

The phase accumulator adds the increment to the 24-bit phase in every sample cycle. A wrap places one
bit between the previous sample and the current one and sets ``strobe`` for the interpolator. The
increment is limited to just below one bit per sample, so a cycle never holds two bits.

The timing error detector is of the Mueller and Muller type:

    t[k] = a[k] y[k-1] - a[k-1] y[k]

For at least 256 bits after the group reset, and until the lock detector shows lock, ``a`` is the sign
of ``y`` (+1 or -1, with +1 for a ``y`` of 0). The detector then has no stable point half a bit away from
the correct phase, on the preamble or in random data. In tracking, ``a`` is the PR2 level in units of 2G,
from a slicer with thresholds at 8 and 24 (-2 to 2). A threshold belongs to the larger level in
magnitude, so 8 gives 1 and -24 gives -2. Level decisions have a steeper characteristic and a smaller self
noise, but lock falsely half a bit away from the correct phase. The loop therefore changes to them only
once a block of bits shows lock. The flag ``tracking`` marks the change and also enables the LMS.

The lock detector counts bits in blocks of 128, the first being bits 128 to 255 after the group reset.
Each bit votes by the distance of ``y`` from the nearest multiple of 16, which is the slicer's distance
for a ``|y|`` of up to 40: +1 for a distance of 2 or less, -1 for 6 or more and 0 otherwise. A block's
score is the sum of its votes. At the correct phase the score is near 128 at low noise and about 28 with
2.7 LSB of sample noise, and a phase half a bit away scores about 0, because half of its samples lie
halfway between levels. The detector also sums the timing error ``t`` over each block (its drift), each
error from its register one cycle after the detector forms it.

===================== ==================================================================================
Lock detector         Rule
===================== ==================================================================================
enter tracking        at the end of bit 255, a block in which the sign of every ``y`` differs from that of
                      the bit two before it (the preamble, 1100); at the end of any later block, that or a
                      score of 24 or more with a drift within -96 to 96, on trial
end the trial         the next 2 blocks must each score 24 or more with a drift within -96 to 96; the
                      first that does not returns the loop to acquisition
leave tracking        4 losses: a block below 12 counts one, a block of 24 or more takes one back (the
                      count starts at 0 on entry and never falls below 0)
===================== ==================================================================================

The sign rule recognizes the preamble, whose levels can lie halfway between the slicer's before the LMS
has trained the gain, because the neighbors' preambles add coherently as crosstalk. A power-up on the
preamble therefore tracks from bit 256. The score does not count in the first block, because a loop that
still slips slowly can score as locked. At low noise a loop that is still pulling in, 0.1% to 0.15% off the
tape's rate, or that holds a phase error of a third of a bit, also scores 24 and more, and level decisions
taken there can settle half a bit away while the LMS trains the taps to that phase. Such a loop is still
integrating a mean timing error, which the drift shows: 96 is a mean error of 0.075 bit at the detector's
gain of about 10 units per bit in random data during acquisition. In the model a loop that is locked in
acquisition stays within it in about three blocks of four, and one that still pulls in or slips in about
one of six. Such a loop can still show a block within both bounds now and then, and so can a loop that
slips through the bit 0.5% off the tape's rate, which scores 30 to 50 at low noise while its drift averages
out over a slip. Tracking that a block of data starts is therefore on trial for the next 2 blocks, which
must each show lock by the same rule. Level decisions and the LMS start with the trial, so a locked loop
loses no time. A locked loop in tracking failed the rule in no block at 0.3 and 1.0 LSB of noise, in 0.7%
of blocks at 2.0 LSB and in about 13% at 2.7 LSB in the model, and then acquires again. The preamble rule
needs no trial. In tracking, a block below 12 counts a loss and a block of 24 or more takes one back, so a
loop whose scores lie on both sides of 12 but seldom reach 24 also returns to acquisition. The threshold
of 12 lies below the scores of a locked loop at 2.7 LSB of noise, which scored below 24 in about 6% of
blocks in the model, and above the scores of a loop whose phase drifts through the bit. Leaving tracking, in the trial or later, restarts acquisition, with sign decisions for at least 256
bits and the LMS held, and keeps the step and the phase.

The loop filter is proportional and integral, with shift gains:

    step      = limit(step + t 2^(15 - ki_shift))
    increment = limit(step + t 2^(15 - kp_shift))

in units of 2^-24 bit per sample, where ``limit`` clamps the value to 0 to 2^24 - 1. Both scaled errors
are registered with ``t``, and ``increment`` is formed from ``step`` before that step's update. The
phase is the sum of the phase and ``increment`` modulo 2^24, its carry is ``strobe``, and ``mu`` is
formed from the new phase.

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
~~~~~~~~~~~~~~

Every tap is updated with sign-data LMS:

    c(j) = c(j) - 2^(6 - lms_shift) e[k] sgn(x(j))

in Q2.13 LSB, where e[k] is the error of ``y[k]`` and x(j) is the sample that tap j multiplied for the
equalized sample nearest to the bit instant. ``sgn`` is the sample's sign bit, so a sample of 0 counts
as positive. In the accumulator the step is e[k] 2^(15 - lms_shift), exact for every setting. The signs are captured when ``y[k]`` leaves the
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

A tap of 2.0 or more, or below -2.0, is only moved toward zero. It is recognized by the two top bits of
its accumulator, which differ. An update cannot overflow the accumulator.
``lms_freeze`` stops all updates. The LMS adapts only while ``tracking`` is set. It holds during
acquisition and again after a loss of lock, because decisions in those periods are unreliable, and an
update made while the timing is wrong moves the taps toward a response that the loop can then lock to.

State save and restore
~~~~~~~~~~~~~~~~~~~~~~

The state words are read combinationally from the registers, and ``state_load`` writes one word. The own
taps beyond ``OWN_TAPS`` read as 0 and ignore loads, as does field 9. A loaded tap field becomes the top
16 bits of its accumulator, and the frequency and phase fields become the top 16 bits of their 24-bit
registers, with the lower bits cleared. After a restart the loop state is restored, but the sampling
phase of the resumed stream is unrelated to the saved phase. The timing loop therefore runs the
acquisition period after every group reset.

A slot that is not valid loads the initial words instead: the own centre tap from ``INIT_MAIN``, the
frequency field from ``INIT_FREQ`` and every other field 0. The frequency field is 0xFAE1 + 16 x
``INIT_FREQ``, with ``INIT_FREQ`` signed, and it saturates at 0xFFFF where that sum carries out of 16 bits
(``INIT_FREQ`` from 0x52 to 0x7F).

Latencies
~~~~~~~~~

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
~~~~~~~~~~~

The figures below come from the bit-exact model of the shipped track (``OWN_TAPS`` = 3 and the default
``kp_shift``, ``ki_shift`` and ``lms_shift``) with the models of ``rch_npml`` and ``rch_error``, made by
``model/track_performance.py`` in run ``release_1_5``. The channel has a PR2 readback of 4.6 to 5.4 LSB per
unit, 0 to 10% crosstalk from each neighbor, up to 6% of pre-cursor and 10% of extra post-cursor, a bit
rate of 0.98 of the sample rate within 0.5%, and Gaussian noise of 0.5 to 2 LSB, each drawn at random
within its range. Each run reads 10,000 sample cycles from power-up and 6,000 after a restart mid-data,
1,000 bits later on the tape and at a random phase, once with the state saved at the end of the power-up
part and once with the initial values. The timing figures come from 23 runs at 0.5 LSB of noise, and
count to the first of the bits whose sampling position stays within 0.1 bit of the channel's bit instants
to the end of the run. The bit errors come from 124 runs, with the detected stream aligned on its last 512
bits.

====================================================================== ===========================
Case                                                                   Result
====================================================================== ===========================
timing within 0.1 bit after power-up, on the preamble (23 runs)        89 sample cycles at most
timing within 0.1 bit after a restart, restored state (23 runs)        1,026 sample cycles at most
timing within 0.1 bit after a restart, initial values (23 runs)        867 sample cycles at most
bit errors from bit 544 after power-up (124 runs)                      0
last bit error after a restart, restored state (124 runs)              bit 698, none in 28 runs
last bit error after a restart, initial values (124 runs)              bit 881, none in 39 runs
tracking after a restart, restored state (147 runs)                    from bit 384 to 768
tracking after a restart, initial values (147 runs)                    from bit 384 to 1,152
tracking left again after a restart (147 runs)                         in 29 (restored), 30 (initial)
====================================================================== ===========================

A power-up on the preamble tracks from bit 256 in every run. The timing after a restart settles once the
loop tracks, since sign decisions in random data leave the phase wandering by more than 0.1 bit. The
latest bit errors after restarts are noise events at 2 LSB: the one at bit 698 falls in the same place in
both restarts of its run, and the ones up to bit 881 come before that run's track enters tracking at bit
896. After a restart, a track that leaves tracking again does so in a trial block, mostly at the upper end
of the noise range, and acquires again. The longest settling from a restored state (1,026 sample cycles,
seed 21) follows such a return. The table is a sample of the ranges, not a bound. At their combined extremes, and as the noise nears
2 LSB, bit errors can occur, as the Results of the Bit detector show at twice the operating noise.

After a restart from the initial values the sync detector can find the first mark before the loop has
settled, so a slip after that mark can cost the second mark's frame pair (see Clock stop and restart).

Bit detector
------------

Each track detects its bits with ``rch_npml``, a 16-state noise-predictive Viterbi detector, and feeds
the LMS through ``rch_error``, which rebuilds the PR2 target from the detector's early decisions. Both
units take the interpolator's bit-rate sample ``y`` and advance every register only on ``y_valid``, so
their latencies are exact in bits. ``rch_error`` also takes the early decisions on ``early_valid``.

Target and noise predictor
~~~~~~~~~~~~~~~~~~~~~~~~~~

The equalizer delivers ``y[k] = G (a[k] + 2 a[k-1] + a[k-2])`` with G = 8 and ``a`` in {-1, +1}, plus
residual ISI, crosstalk and noise. The detector whitens the sample with a fixed two-tap predictor before
it forms branch metrics.

``z[k] = y[k] - p1 y[k-1] - p2 y[k-2]``, with p1 = 1/8 and p2 = -1/8.

The sum is formed exactly in eighths of an LSB and rounded to a whole LSB by adding 4 and shifting right
by 3, so halves go up. The predictor turns the PR2
target into a five-tap target, so the trellis has 16 states (the last four bits).

======== ===== ===== ===== ===== =====
Tap      0     1     2     3     4
======== ===== ===== ===== ===== =====
PR2      8     16    8
Whitened 8     15    7     1     1
======== ===== ===== ===== ===== =====

The coefficients follow the noise of the equalized samples at the operating point of the channel model
(6-bit ADC, 10% crosstalk from each neighbor, five own-track taps and one tap per neighbor). Its
correlation is +0.13 at lag 1 and -0.13 at lag 2, for which the two-tap predictor is (0.15, -0.15). The
noise there is close to white, so the predictor gains little over plain PR2. Of the shift pairs tried,
only (1/8, -1/8) did as well as plain PR2 under raised noise, while (1/4, -1/8) made almost twice as many
errors. A channel with stronger noise coloring would call for other taps, which means new constants in
``rch_npml``.

Branch metrics
~~~~~~~~~~~~~~

The 32 branches ``{a[n], .., a[n-4]}`` have 17 distinct expected values, all even, from -32 to 32. One
metric is computed per value and registered, one strobe ahead of the add-compare-select.

``metric = min(|z - expected|, 31) / 2``, truncated to 4 bits.

The absolute difference detects as well as the squared one in the model and needs no multiplier. The
saturation at 31 LSB keeps the largest branch difference of a single bit error (30 LSB) intact, and halving
the result lost nothing in the model. ``z`` is clipped to -64 to 63 first, which changes no metric.

Add-compare-select
~~~~~~~~~~~~~~~~~~

State s holds ``{a[n], a[n-1], a[n-2], a[n-3]}`` with ``a[n]`` in bit 3. Its predecessors are 2q and
2q + 1 with q = s mod 8, and they differ in ``a[n-4]``, which is the decision bit. Path metrics are 8 bits
wide and wrap. Any state can be reached from any other in four steps, so the survivors stay within
4 x 15 = 60 of each other, and the sign of an 8-bit difference orders any two of them. There is no
normalization.

The two branch metrics of a state differ by at most 1, because their expected values differ by 2 before
the halving. The compare therefore uses the path metric difference of the butterfly, which its two states
have in common, and needs only its sign and whether it is 0 or -1. The select comes before the add, so
the loop is one subtraction, a few gates, a select and one adder. A tie selects the even predecessor.

Decisions
~~~~~~~~~

The best state is searched in two pipeline stages, two levels of the binary search each. The first level
reuses the butterfly differences of the add-compare-select. At every level the higher-numbered candidate
wins only when its path metric is below the other's by the sign of their 8-bit difference, so a tie
goes to the lower state number.

The early decisions are the three older bits of the best state's label, ``{a[k-5], a[k-6], a[k-7]}``
after strobe k. The newest bit of the label was dropped, because it had about five times the error rate
under raised noise.

The path memory is a register exchange of 16 rows by 16 columns. The final decision is taken from the row
of the best state, with the oldest column held for two strobes to line up with the search. A fixed state
fails on long alternating runs, which PR2 cannot tell from their complement until the run ends. In the
model, random data with an alternating run of 30 bits every 200 bits gave 528 errors in 62,640 bits from
state 0 at the same depth, and none from the best state.

Latencies
~~~~~~~~~

Strobe k is the rising edge at which ``y_valid`` is high and ``y`` carries ``y[k]``. ``early_valid`` and
``bit_valid`` are ``y_valid`` delayed by one cycle, and the outputs that they qualify change only at a
strobe. ``error_valid`` is ``early_valid`` delayed by one cycle.

=============== ===== ============================================================================
Localparam      Value Meaning
=============== ===== ============================================================================
``D_E``         5     after strobe k, ``early_bits`` is ``{a[k-5], a[k-6], a[k-7]}`` (1 is +1)
``D_F``         24    after strobe k, ``bit_value`` is ``a[k-24]``
``ERROR_DELAY`` 5     ``error[k]`` is registered on the ``early_valid`` of strobe k + 5 and comes
                      with the next ``error_valid``, two cycles after that strobe
=============== ===== ============================================================================

``ERROR_DELAY`` in ``rch_error`` must equal ``D_E`` in ``rch_npml``. A register that takes ``error`` on
``error_valid`` sees the registers advanced by ``early_valid`` in their state of strobe k + 5, but a
register advanced by ``y_valid`` may already hold strobe k + 6. The LMS should therefore take its
regressors through a stage that advances on ``early_valid``. The first 24 bits after a reset and the first 7 errors
come from cleared registers.

Widths
~~~~~~

=================== ======= ==================================================
Signal              Bits    Format
=================== ======= ==================================================
``y``               8       signed, LSB of the equalized sample
``z``               9       signed, rounded, clipped to 7 bits for the metrics
branch metric       4       unsigned, 17 registers
path metric         8       unsigned, modulo 256, 16 registers
path memory         16 x 16 plus 2 x 16 for the aligned oldest column
``error``           8       signed, saturated to -128 to 127
=================== ======= ==================================================

Error unit
~~~~~~~~~~

``rch_error`` delays ``y`` by ``ERROR_DELAY`` strobes and, on ``early_valid``, registers
``y[k] - 8 (a[k] + 2 a[k-1] + a[k-2])`` saturated to 8 bits, with the bits taken from ``early_bits``.

Results
~~~~~~~

The channel model generates the bit-rate samples with a 512-bit preamble (``1100`` repeated) and random
data. At the operating point the noise at ``y`` is 1.64 LSB rms and the residual ISI and crosstalk are
1.03 LSB rms with a 4 LSB peak. Raised noise scales the noise alone and keeps its coloring.

============== ========= ============= ==============
Noise          Bits      Final errors  Early errors
============== ========= ============= ==============
1.0 x          1,047,040 0             0
1.5 x          1,047,040 0             12
2.0 x          1,047,040 9             772
============== ========= ============= ==============

The RTL matched the bit-true model in every output and every strobe over 200,000 strobes (random
``y_valid`` gaps, channel data at 1.0 x and 2.6 x noise, alternating runs and uniformly random ``y``).
It also matched over 1,000,000 strobes at the operating point, where neither the final nor the early
decisions had an error. ``tests/unit/detector/run.sh`` repeats the comparison on 16,000 strobes with
three gap patterns and a reset in mid-stream.

The figures below come from Yosys (``synth``, ``abc -D 7500``) on the slow library (1.08 V, 125 C) and
OpenSTA on the netlist without wires, at 7.5 ns with 0.225 ns of setup uncertainty.

============= ===== ========== ===============================================================
Unit          Cells Flip-flops Worst register to register path
============= ===== ========== ===============================================================
``rch_npml``  3,992 554        5.96 ns, the add-compare-select loop (3.52 ns after buffering)
``rch_error`` 160   57         1.62 ns
============= ===== ========== ===============================================================

In the unbuffered netlist, 1.7 ns of the loop is the decision bit driving about 30 loads from a
single-strength gate. With the flow's speed script, which buffers and resizes, the loop takes 3.52 ns and
the branch metric stage 3.85 ns. Most of the cells are the path memory (256 flip-flops with a select and
an enable each) and the add-compare-select. D_F = 20 would need 3,669 cells and D_F = 16 would need
3,355. In the model both gave the same error counts as D_F = 24 at 2.0 x and 2.6 x noise, and slightly
more on long alternating runs under raised noise.

Pipeline and critical loops
---------------------------

- ACS. The 16-state add-compare-select closes in one sample cycle. Branch metrics are computed ahead of
  it and registered. Path metrics use modulo arithmetic, so there is no normalization in the loop.
- Timing loop. From the interpolator input to the phase that it applies is at most 8 sample cycles:
  3 cycles interpolator, 2 timing error detector with slicer decisions, 2 loop filter, 1 phase update.
- LMS. The update uses delayed decisions and regressors of matching delay, so its only loop is the
  coefficient accumulator, one add per cycle.
- Bit-rate units (``rch_npml``, ``rch_error`` and the LMS update) advance only on the interpolator's
  valid strobe, so their latencies are exact in bits.
- SRAM reads. The clock to data out is 5.3 ns at the slow corner, so read data goes straight into a
  register beside the SRAM pins, with no logic in between.

Elastic buffer
--------------

The 2P 256x32 SRAM holds two FIFOs of 128 words, one per track, at addresses ``{track, index[6:0]}``.
Port A writes on the gated sample clock and port B reads on the core clock. A word holds 31 detected bits
in ``[30:0]``, bit 0 detected first, and the restart mark in ``[31]``.

Each track has an 8-bit write pointer (index and wrap bit) and an 8-bit read pointer. Both cross as Gray
codes through two-flop synchronizers. The FIFO of a track is full when the write pointer leads the
synchronized read pointer by 128. A word completed while its FIFO is full is dropped, the track's overflow
flag is set, and the next word stored carries the restart mark. Both pointers and their synchronized copies
are reset only by ``por_n``. A group reset clears the packer, so the partial word at a stop is discarded,
and the first word stored after the group reset carries the restart mark at the next address.

When both tracks complete a word in the same cycle, track A writes first and track B's word is written in
the next cycle from a one-word holding register. A track completes at most one word every 31 bits, so no
word is lost.

The top reads the FIFOs through ``rch_eb_read``, with one ``eb_ready`` per track (the transfer rule is in
the interface specification). The top's input buffer holds 5 words per track. It counts the word that can
still arrive at the edge where a low ready is first seen as requested, so up to 4 more words can arrive,
and it raises ``eb_ready`` only when it is empty. The 234 words per 1,000 core cycles of the workload run
show that this costs no throughput.

Sync, alignment and de-interleave
---------------------------------

``rch_sync_detect`` consumes its track's words, bit 0 first, at least 2 bits per core cycle, so that a
held track catches up with its input. In search it compares every 32-bit window with the sync mark and
accepts a window that differs in at most ``SYNC_TOL`` bits (ring register, default 3). After a mark it
passes the 2,112 payload bits to ``rch_code_strip`` and then checks the 32 bits at the next mark position
with the same tolerance (flywheel). A failed check or a word that carries the restart mark returns the
track to search. A restart mark inside a track's payload abandons that frame pair, frees its half, and
returns the partner to search if it is still in that pair's payload. A failed flywheel check loses only the
next frame pair: a partner still finishing the current one completes it and it is sent. A restart word
clears the search window, so 32 new bits are needed before a match. When two windows of one step match, the
earlier one wins.

``rch_track_align`` pairs the two marks of a group, at every frame, in search and in flywheel alike. The
track that finds its mark first is held, and consumes no more bits until its partner's mark is found. Two
marks pair when their places along the tape lie within W = 1,032 channel bits of each other, in either
order.

The places are kept in bits of a tape clock, which advances by 4,014/4,096 of a bit per core cycle, the
channel's 0.98 bit per sample cycle at equal sample and core clock frequencies. A track's place is that of
the last bit that it has consumed. It advances by the bits that the track consumes, so a backlog, whether
from a held mark, from backpressure or from an overflow, shifts nothing. A word that arrives after the sync
detector has waited at least 8 cycles for it was written just before, and its track is placed so that the
word ends at the tape clock. When a track is placed at the head while its partner works off a backlog (the
partner has neither waited for a word nor been placed within the last 48 cycles), the partner's place moves
by the same amount, so the distance between the two stays what their consumed bits give. A restart word
starts a new stream. It is placed at the head when it arrives there. After an overflow it is placed from
the first read of the elastic buffer after the buffer was full, since the partition stores it in the slot
that this read frees, behind the 127 words still in the buffer: the word ends 23 bits after the tape clock
of that read (the packer's mean of 16 bits and the read latency). The buffer counts as full when the tape
clock leads the end of the received bits by 3,980 bits or more. Only a restart word that arrives 124 to 128
words after that read is placed from it, because the tape clock also runs on while a stopped clock stores
nothing, and a stop can make a buffer that holds a group reset's restart word look full.

A restart word that is taken behind a backlog without an overflow was stored at a group reset (a stop or
a sample soft reset), which both tracks of a group take in the same sample cycles, so the two restart words
of one reset lie at the same place. The first of the two that is taken keeps its track's place, as if the
new stream followed the old one directly, and that place counts as estimated: it still holds the bits that
the tape ran on during the stop or the reset. The partner's restart word then takes the first one's place,
so the two tracks stay placed exactly against each other and pair within W, and both move to the right
place when a word of either reaches the head, by the rule above. The partner's word belongs to the same
reset when the places that the two old streams give it lie within 64 bits of each other, since both
streams end within a word of the reset. A restart word at the head gives its partner's word an exact
place.

The overflow watch starts only on a place that is exact, because an estimated place overstates how full
the buffer is by the bits of the stop or the reset. Once started, it counts words and tape bits from its
read alone, so it runs on through restart words that arrive before its slot, and through the estimated or
unknown places that they leave, and places the overflow's restart word from the read. When a group resets
while its buffers fill, the reset's restart words lie in the full buffer and the watch starts from the
old stream's exact place, so the overflow's restart words are placed exactly, whatever kind of reset came
before. An estimated place does not start the watch, so an overflow whose buffer fills only after its
track has taken a restart word behind a backlog, before a word has reached the head, leaves that track's
restart word unplaced. A restart word on an estimated place is otherwise placed only from the partner's
restart word of the same reset. A track whose restart word cannot be placed, and both tracks after a core
soft reset, are not placed until their next word at the head, and a mark found on a track that is not
placed is dropped at once.

The held mark is dropped, and only the held track returns to search, once the partner has consumed more
than W past it, once the partner has waited 64 cycles for a word (its clock has stopped), or, while the
partner is not placed, once the tape clock has run W past the held mark. While the held track's overflow
watch runs, the mark is also dropped once the buffer's room falls below 160 bits, so that the hold cannot
overflow the buffer a second time while it drains. The watch gives the room because the buffer was full
at its read: 31 bits for each word read since then and one word more, less the tape bits since then. The
160 bits cover the input buffer's 5 words, which the track works off at 2 bits a cycle before
``eb_ready`` rises, the read and the read pointer's synchronizer, about 100 bits of tape in all, and the
packer's partial word. A
partner mark found before that
pairs if it lies within W of the held mark. When the marks of both tracks are found and lie more than W
apart, the one that lies behind is dropped and the other stays held. W covers a static track skew of up
to 1,024 bits whatever the backlogs of the two tracks, with 8 bits for the error of the places: the
synchronizer and the read pipeline move a word's arrival by up to 3 cycles, and the distance is taken on
places that lag by one cycle. A skew from 1,032 to 1,112 bits has no partner mark within W on either side,
so such tracks are never paired. After an overflow the placement from the read is up to 16 bits off until
both tracks have been at the head again, so in that time a skew of more than 1,016 bits can lose frame
pairs, though it cannot pair two frames. A held track waits at most until its partner has consumed W past
its mark, at 2 bits a cycle, so with both tracks at the head its backlog stays below W plus a word (35 of
the elastic buffer's 128 words), which leaves room for backpressure.

``rch_code_strip`` removes the inserted bit of each block, descrambles and packs the 32 user bits into a
word. ``rch_deinterleave`` writes each track's block k into the half being filled at
``{half, track, k[5:0]}``. A half is complete when both tracks have written all 64 blocks. The other half
is read in codeword order for the arbiter. The SRAM is single-port, so a cycle holds a write or a read,
and writes win. A frame pair that is abandoned frees its half without being read. When no half is free
the code strippers stall, which holds the sync detectors and in turn lowers ``eb_ready``.

``rch_out_arbiter`` grants the formatter port round robin over groups with a complete frame pair, and
sends the 128 words of the granted frame pair without interleaving another group.

Clocks and modes
----------------

================== ========== ================== ================ ============
Clock (SDC)        Top port   Partition port     Functional       Shift
================== ========== ================== ================ ============
``sclk0``..3       ``sN_clk`` ``smp_clk`` (sclk) 7.5 ns           40 ns
``cclk``           core_clk   core_clk           7.5 ns           40 ns
``rclk``           ring_clk   ring_clk           40 ns            40 ns
================== ========== ================== ================ ============

All clocks are asynchronous to each other in both modes. Setup uncertainty is 3% of each period and hold
uncertainty 50 ps. In mode ``func`` ``scan_mode`` and ``scan_en`` are 0. In mode ``shift`` both are 1,
every clock runs at 25 MHz from the tester, the reset synchronizers are bypassed and the stop gates are
forced open by ``scan_mode``. A stopped group only removes paths, so ``func`` timing covers every subset of
stopped groups.

Crossings use two-flop synchronizers, Gray pointers for the elastic buffers, mailboxes for the
configuration registers, and held data qualified by a synchronized toggle for the clear masks and
commands. A mailbox keeps four entries and a Gray-coded index beside the toggle and its acknowledge. Every
write goes into an entry next to the one that the index names and moves the index one step at the same
ring edge, and the entry of an outstanding transfer is never written. Writes are at least 4 ring cycles
apart, so the index synchronizer gives the old or the new index, and an entry is loaded at least two
destination periods after it was written. The destination loads the entry of the synchronized index on
the toggle update and on the two edges after it, so it always loads a whole value, and a register written
several times while its destination is stopped delivers its last value. A write made before the previous
one has been acknowledged is sent on a toggle of its own after the acknowledgement. Every crossing has a ``set_max_delay`` of one destination period
with ``-ignore_clock_latency`` and a hold false path. There are no clock groups and no blanket false paths.

Each sample clock enters its partition at ``smp_clk``, passes the stop gate (one ``rch_clock_gate`` at the
root) and feeds the gated tree. Only ``rch_stop_ctrl`` and the sample domain's reset synchronizer and
distribution registers run on the ungated branch. Insertion delay from the top pin through the stop gate
to any register or SRAM clock pin is at most 5.1 ns, and skew within each domain at most 0.6 ns, flat
across levels. The core and ring trees span the top and all partitions, so the top's tree arrives at each
partition's clock pin early by that partition's internal insertion delay. The tree builder balances the
partitions' pins on placement estimates, which overrate the long wires to them. On the routed top, its
delay buffers on the late side of a clock are therefore taken out while the range of arrivals narrows,
with each partition's registers counted at its pin plus the insertion delay of its slow timing view (R19).
Partitions block Metal1 to TopMetal1, so the wire from a partition's last tree buffer to its clock pin runs
round them in the channels: a pin more than 800 um from that buffer gets a repeater every 800 um and one
beside the pin, so that the slew at the pin, and with it the partition's insertion delay, stays what its
timing view says (R24).

Skew is closed by design at both levels, not left to the tree builder. In the second round of the change
on the routed database, every sink of every clock (register and memory clock pins, and at the top each
partition clock pin counted at its arrival plus its timing view's minimum to maximum insertion delay, which
is where the partition's registers stand in flat timing) is timed on the extracted routes at the slow and
the fast corner. Every sink is then brought to within a window below the clock's latest sink: from the
root down, a tree buffer or a sink whose whole subtree is early and fits into the window at both corners
gets a chain of ``sg13g2_buf_4`` ahead of its clock input, and a subtree too wide to fit is opened. Clock
gates are not delayed, only their branches. The window is 0.30 ns in the partition and 0.40 ns at the top.
The partition's is narrower because its range appears whole inside the top's, for the sample clocks (which
have no other sinks) and for the core and ring clocks. The 0.2 ns between the top's window and the 0.6 ns
limit is room for what the estimate misses: the chains' new nets are timed unextracted, and the round's
hold repair and rerouting move the final extraction. Two builds of one commit give the same layout (see
Builds), so the margin need not cover a difference between builds. It is set to the largest error seen
in an estimate of the routed top's clock ranges before this work (0.2 ns); on the first build with the
chains (run ``skew_trial``) the ranges moved 0.016 ns at most from the estimate to the flat check (R25).

Resets
------

``por_n`` is asynchronous and asserts every flop at once. Each clock domain has one reset synchronizer:
``rch_top`` holds those of ``cclk`` and ``rclk``, and each ``rch_pair`` holds its sample domain's on the
ungated branch. A synchronizer drives replicated distribution registers that are clocked at leaf level
and placed among their loads. The partition receives ``core_rst_n`` and ``ring_rst_n`` straight from the
top's synchronizers into its own distribution registers. Release therefore reaches every flop and SRAM
enable of a domain 3 cycles after ``por_n`` rises, or 4 when the first synchronizer stage goes metastable.
In ``shift`` ``scan_mode`` selects ``por_n`` directly at every synchronizer and distribution register.

The sample domain has two reset trees. The power-on tree clears what a crossing or another domain relies
on. The group tree is the power-on reset or the group reset of ``rch_stop_ctrl``, and clears the datapath.
The group reset is asserted and released only while the stop gate is closed, so no gated flop is clocked
while its reset changes. This covers both the stop and the sample soft reset, and makes the asynchronous
assertion safe for the power-on-only registers whose next-state logic reads reset flops.

The core soft reset is a synchronous clear, ``core_clear``, issued by ``rch_core_reset`` through
registered distribution, so its assertion and release are timed like any other path. Only ``por_n``
drives the core domain's asynchronous reset pins.

================= ================================ ==================================================== =================
Reset             Source                           Clears                                               Minimum length
================= ================================ ==================================================== =================
``por_n``         north pin                        every flop of every domain                           100 ns low
sample soft reset ring command ``COMMAND[0]`` of   the group's datapath: equalizer, LMS working          4 ungated sclk
                  the pair                         registers, timing loop, detector, packers, state      cycles, generated
                                                   store sequencer                                       internally
stop reset        fall of ``sN_clk_stable``        as the sample soft reset                             held while stopped
core soft reset   ring command ``COMMAND[0]`` of   sync detectors, alignment, code strippers,           8 cclk cycles,
                  the top                          de-interleave state, arbiter and formatter port,      generated
                                                   ``rch_eb_read`` issue and output stages               internally
================= ================================ ==================================================== =================

Reset only by ``por_n``: the elastic buffers' pointers on both sides and their synchronized copies, the
sample-side and core-side copies of ring registers with their toggle references, the slot valid flags
(which a ring write can also clear), the status flags, and every synchronizer. The ring domain has no reset
but ``por_n``. The SRAM contents are never trusted before they are written, so a restore of a slot that was
never saved after power-on uses the initial values.

``por_n`` at 100 ns covers the pulse width of the asynchronous reset pins and the insertion delay of the
reset trees with a wide margin. It needs no clock, because every flop it clears is cleared asynchronously,
including the SRAM enables. A sample soft reset of 4 cycles covers the release of the distribution
registers with the gate closed. A core soft reset of 8 cycles covers the partition's registered copy of
``core_clear`` and the ``rch_eb_read`` pipeline of 3 stages, so no word that was read before the clear
reaches the top after it.

During any reset the ports behind it accept no transfer: ``eb_valid`` and ``eb_ready`` are low while the
core domain is in reset, ``fmt_valid`` is low, and a group in reset writes no elastic-buffer word. A ring
write to a group in reset is held in the ring domain and lands after release.

Clock stop and restart
----------------------

The stop request is the fall of ``sN_clk_stable``. The front end keeps the clock running for at least 32
cycles after it. ``rch_stop_ctrl`` runs on the ungated branch and performs the following.

1. Synchronize the flag (2 cycles) and register its fall (1 cycle).
2. If a restore is pending or running, cancel it. If taps and loop state have been loaded since the last
   group reset, save them into the slot named by ``SAVE_SLOT`` (6 SRAM writes) and set that slot's valid
   flag after the last write. Otherwise leave the slot and its flag unchanged.
3. Close the stop gate (its enable is registered, and the latch of the gate takes it at the next low
   phase).
4. Assert the group reset through the distribution registers. The packer's partial word is discarded.

The gate is closed at most 3 + 1 + 6 + 1 = 11 cycles after the request at the pin, against the limit of 32.
The enable falls at the edge of the last save write, so that write is the last gated edge, and the group
reset is asserted 2 cycles later. Without a save the gate closes 4 cycles after the request.

On the rise of ``sN_clk_stable`` the group reset is released while the gate is still closed, then the gate
opens. Counted from the synchronized rise, the rise is registered at +1, the group release is at +2, the
distribution register releases at +3, the enable rises at +4 and the first gated edge comes at +5. The restore waits 4 gated
cycles, so that every ring transfer into the group that was written before the clock returned has landed,
and then loads the slot named by ``RESTORE_SLOT`` if its valid flag is set, else the initial values (own
centre tap from ``INIT_MAIN``, other taps 0, frequency from ``INIT_FREQ``, phase 0). A stop that arrives
before the restore ends cancels it, and the save in that stop is skipped.

The first elastic-buffer word written after the restart carries the restart mark, at the next address. The
top drops any partial frame of that group when it reads the mark and re-acquires. A restart that restores
a saved slot delivers aligned data from the second sync mark after the clock returns. The other groups'
output is unaffected, bit for bit.

A sample soft reset runs the same sequence without a save: it closes the gate, asserts the group reset for
4 cycles, releases it, opens the gate and restores. ``rch_stop_ctrl`` defers a soft reset that arrives
during a save or a restore until that operation has finished. A soft reset requested while the group is
stopped is absorbed, since the restart resets the group anyway.

Restart onto the initial values. A sample soft reset or a restart loads the initial values only when its
restore slot is not valid, and then starts the timing loop at the step that ``INIT_FREQ`` gives and at
phase 0. The loop pulls in with sign decisions and changes to level decisions, and starts the LMS, only
once its lock detector shows lock. A loop that shows lock in one block while it is still off the tape's
rate normally fails one of the 2 trial blocks and acquires again, so its taps are trained off the rate
for 2 blocks at most. In about 3,000 restarts onto the initial values of one track at rates up to 0.5%
either side of 0.98 (``model/lock_stress.py``), every step lay within 0.03% of the tape's rate from the 6th
block in tracking on, and every bit from two frames after the restart was right. The sync detector needs only 32 correct bits after the restart word, so it can find the first mark while
the loop is still pulling in. A slip of one bit in the frame pair that this mark opens fails the flywheel
check of the next mark, and that mark's frame pair is lost. Such a restart therefore assures every frame
pair from the third sync mark after it, counted on each track from the sample on which the reset takes
effect and taken on the later track. Whether the second mark's frame pair is delivered depends on where
the restart lands on the tape and on the noise. The requirements' figure, the second mark, is not assured,
which stands as an open item.

The figures come from the model alone (``model/reset_trace.py``, run ``release_1_5``), on the nominal
case's group 2 at 0.1% frequency offset, moving ``reset_save``'s reset onto the initial values across one
frame period. They are what was seen at these positions, not a bound.

==================== ============ ============================ ============================ ============
Added noise, LSB rms Positions    Second mark's frame pair     Second mark's frame pair     Every frame
                                  lost or wrong, 7.5 ns        lost or wrong, 6.667 ns      pair from
==================== ============ ============================ ============================ ============
1.0                  69           0                            0                            second mark
2.0                  69           0                            0                            second mark
2.7 (the bench's)    274          0                            0                            second mark
==================== ============ ============================ ============================ ============

The timing loop slipped at 19 and 22 of the 548 track restarts at 2.7 LSB (7.5 and 6.667 ns), but none of
these slips fell where it failed the next flywheel check.

In ``reset_save`` itself the reset lands in frame pair 6, 132 bits ahead of track B's mark 7 at 6.667 ns
and 151 bits ahead at 7.5 ns, and every frame pair from mark 7 is delivered at both periods. Both plans and
the RTL agree on this.

State store layout. Each slot is a 32-word region at ``{slot[2:0], word[4:0]}``. Words 0 to 2 hold track A
and words 3 to 5 track B, four signed 16-bit fields per word, field i of a track in word ``i div 4`` at
bits ``16 (i mod 4) + 15`` to ``16 (i mod 4)``. Fields 0 to 6 are the own-track taps, earliest first (those
beyond ``OWN_TAPS`` are 0), 7 and 8 the taps on the neighbor below and above, 9 is 0, 10 is the timing loop
frequency and 11 its phase. Words 6 to 31 of a slot are unused.

Ring
----

The register ring is a byte-wide daisy chain on ``rclk`` through five nodes in the order top node,
``u_pair3``, ``u_pair2``, ``u_pair1``, ``u_pair0``, then ``ring_out``. Each node is exactly one register
stage. The packet format and the register maps are in the interface specification.

A plain toggle loses a value when a register is written an even number of times while its destination
clock is stopped, because the toggle returns to its old level. Each configuration register's sender
therefore gets the receiver's toggle reference back through a two-flop synchronizer, and sends again when a
write was made while the previous transfer was still crossing. The last value lands within 3 gated cycles
after the clock returns. Each flag of ``SLOT_VALID`` and ``STATUS`` has a clear toggle of its own, so the
clears of different flags cross side by side and need no acknowledgement. A clear of a flag whose last
clear is still crossing is merged into that one. Since the flags live in the sample
domain, a clear written while the group's clock is stopped takes effect within 3 cycles after the clock
returns, before the restore reads the flags, and a read meanwhile shows the flags unchanged. ``COMMAND``
uses a plain toggle, since a command made while the group is stopped is absorbed anyway.

Scan
----

Every flop is a scan flop (``sg13g2_sdfrbp_1``). Each chain holds one clock domain, so no lockup latches
are needed, and no chain ends on a synchronizer's first stage. The partition has six chains: 0 to 3 sample
domain, 4 core, 5 ring. The top has K = 19 chains. Chains 0 to 15 are the partitions' sample chains passed
straight through (chain ``4 N + c`` is chain c of ``u_pairN``). Chain 16 is the top's first core segment
followed by the core chains of ``u_pair0`` and ``u_pair1``, chain 17 the second core segment followed by
those of ``u_pair2`` and ``u_pair3``, and chain 18 the top's ring segment followed by the ring chains of
``u_pair3`` down to ``u_pair0``. The partition's RTL declares its scan ports and ties its scan outputs low.
The top's RTL wires chains 0 to 15 straight through and threads 16, 17 and 18 through the partitions. The
flow replaces the flops, inserts the top's own segments at the head of chains 16 to 18 and stitches every
chain by location.

Scan targets the single stuck-at fault model. CMOS open and short defects that stuck-at patterns miss need
two-pattern delay tests or supply current monitoring ("Delay Testing and Supply Current Monitoring of CMOS
Faults", chapter 2, CMOS faults and test methods). Stuck-open faults need two consecutive patterns, which
stray delays can invalidate ("Latent Failures and Coverage in Fault-Tolerant Systems", section on design to
aid test generation). The chains hold one clock domain each and shift at 25 MHz, so the same chains can
apply launch-on-capture transition patterns at the functional clock. The test generation itself is outside
this block.

Floorplan
---------

Partition. The trial synthesis measured 504,000 um2 of cells, so the core keeps the planned height and is
widened. On a core of 1,776 x 759.8 um the partition placed at 51.3% (run ``trial``) and measured 54.1%
once routed, with its clock trees, repair buffers and antenna diodes (run ``first_pass``). The outline is
derived from 52% of the core on the routed figure: a core of 1,848.48 x 759.78 um (3,851 sites by 201 rows)
and an outline of 1,883.04 x 797.58 um. The planning arithmetic, which the trial replaced, follows. At the planning estimate of 19,000 cells of about 21 um2 (scan flops 64 to 69 um2, logic 7 to
15 um2) the cells take 0.40 mm2 and the two SRAMs 0.19 mm2. At 52% utilization (cells, taps and macros over
the core) the core is 1.13 mm2, about 1,500 x 760 um, and the outline with margins about 1,535 x 795 um. The
partition is wide because both SRAMs are 700 to 785 um wide and the data flows west to east. The 256x64
state SRAM lies along the north edge in the middle with its pins facing south. The 2P elastic buffer lies
along the south edge at the east end, mirrored so that its pins face north. The sample pins stand at the
north end of the west edge in bit order, so both equalizers are placed in the west quarter, track B's north
of track A's, and their LMS units, which update every tap, east of them. The two memories leave two open
areas further east, the strip along the south edge west of the elastic buffer and the east end above it.
Each detector holds about a third of its track's cells but takes only 9 bits and returns 6, so the placer
moves the two detectors apart into these areas, track A's into the south strip and track B's to the east
end, with the interpolators and timing loops between them. Track A's cells therefore stand mostly in the
west half (78% of them) and track B's in the east half (68%). At placement the median of track A's cells is
198 um west of the core's centre line and that of track B's 327 um east of it, and routing moves both by
less than 2 um. The placer is not constrained, because it ignored inclusive regions and did not converge
with exclusive fences (run ``trial``). The floorplan check holds the median of each track's cells in its
own half, of both equalizers in the west quarter (track A's below 70% of the core height and track B's
above), of track A's detector in the southwest quarter and of track B's in the east quarter. Global
placements of the same netlist at densities of 0.55 and 0.70, and one without timing weights
(``make place-variant``), keep this arrangement and move these medians by 75.1 um at most (track B's
equalizer at 0.70), so a median may stand up to 80 um outside its region. Release 1.6's partitions keep it
at both grades, with every median inside its region (run ``release_1_6``).
The partition routes on Metal1 to Metal5. Its grid is Metal1 rails, Metal5 straps over the SRAMs and
TopMetal1 straps, with its supply pins on TopMetal1.

Top. The four partitions stand in a column along the west edge, ``u_pair0`` at the south, with channels
of 40 um rounded up to rows (41.58 um, the limit is 50). The southwest keep-out, a sixth of the die width
by a quarter of its height with no cells and no Metal1 to Metal5, covers the slot of ``u_pair0``, so
``u_pair0`` is moved east of it with a 40 um gap. ``u_pair1`` starts 30 um above the keep-out, and
``u_pair0`` is raised to face it across the same channel, which leaves 30 um of rows below ``u_pair0``. The
group 0 sample wires run from their pins in that strip along the channel between ``u_pair0`` and
``u_pair1``. The floorplan check measures every channel between two partitions that face each other. With partitions of 1,535 x 795 um,
``u_pair0`` needs the keep-out at least 845 um tall, and the column above it needs three quarters of the
die for 2,535 um, so both give a die height of 3,380 um. The top's own logic fills a column about 500 um
wide east of the partitions, each group's logic level with its partition, and the formatter port on the
east edge. Beside ``u_pair0`` that column is only about 140 um wide, so group 0's de-interleave SRAM is
stacked with group 1's, level with ``u_pair1``. The first estimate of the die was 2,150 x 3,400 um. With
the wider partition the flow derives the die from the partition outline as 2,475.84 x 3,428.46 um, with a
keep-out of 412.64 x 857.12 um. A channel of 45.36 um runs above ``u_pair3`` to the core edge, and a strip of rows 20 um
wide along the west edge holds the sample ports' buffers, since no top cell can stand over a partition. The
north pins stand above the top's own column, because the partitions block Metal1 to TopMetal1 and a wire
from the north edge can only run down that column or the west strip. The top may use every layer. Its grid is TopMetal1 in its own region and TopMetal2 across the die, joined to the
partitions' TopMetal1 pins. The static IR-drop limit of 3% is shared as 1.5% to the partition and 1.5% to
the top, since their drops add.

Testbench
---------

``tb/rch_tb.sv`` drives all four sample clocks, the core clock and the ring from the ports of ``rch_top``,
and checks every delivered frame pair. A run named bit-exact compares every delivered word with the word
that the models (``model/``) predict for the case; the others compare the decoded data with the data
written. Sign-off runs twelve runs at most, and all twelve below are in ``designs/rch_pair.json`` and
``rch_top.json``.

================ ============================================================================ ================
Run              Sequence                                                                     Comparison
================ ============================================================================ ================
workload         a sustained read of every group                                              bit-exact
stop_restart     stops and restarts with saves and restores, ``INIT_MAIN`` written during a   bit-exact
                 restore
reset_sample     sample soft resets and register writes at planned ring edges, a far-off      bit-exact
                 start frequency (``INIT_FREQ`` 0x80) and the largest LMS step
reset_core       core soft reset                                                              bit-exact
reset_save       a soft reset absorbed by a save, then one onto the initial values            bit-exact
por_running      ``por_n`` with every clock running                                           bit-exact
por_stopped      ``por_n`` with sample clocks stopped                                         bit-exact
skew             late-aligned tracks and sync mark errors                                     bit-exact
backpressure     ``fmt_ready`` in bursts and held low until the elastic buffers overflow      data written
ring             every register of every node                                                 bit-exact
side_by_side     loop limits, an early stop, the scan bypass and a restore into another group group 0
                 in the four groups at once                                                   bit-exact,
                                                                                              others data
                                                                                              written
drop_then_scan   a mark drop, then scan mode with every clock kept and every flag low         bit-exact
================ ============================================================================ ================

``backpressure`` is not bit-exact because the models leave out the elastic buffer's flow control, which
decides the words that the overflow drops and the word that carries the restart mark. Groups 1 to 3 of
``side_by_side`` share the ring, so the cycle at which each sequence's writes go out depends on the others'
traffic, and the sweep of group 2 chooses each stop from the last result.

Three of the mutants that sign-off draws survive, since no sequence at the ports can show them:

- The partition's error history never reset (``rch_error``): every reset that would clear it also clears
  the timing loop's acquisition count, the LMS adds no error until ``tracking`` rises, at least 256 bits later, and the
  history is overwritten within six bits.
- The partition's sample release condition stuck at 1: it differs only in the first two sample edges after
  ``por_n`` rises, while the stop gate is shut and passes no edge. In scan mode the distribution registers
  take ``por_n`` itself.
- The top's core reset distribution released one cycle late in scan mode: only the core cycle at which group
  0's reads start can change, which the interface does not fix and the models, which work in words, do not
  predict.

Four mutants of the mailboxes survive the sign-off bench, which writes each register only a few times. The
partition's unit bench kills three of them with its walk through every entry of every mailbox (a sender's
Gray step stuck, a receiver's entry bit stuck at 0, a receiver's acknowledge stuck at 0). The fourth, a
sender's send condition stuck at 1 in the logic of the sent entry's index, is equivalent: with no transfer
outstanding the sent index already equals the index, which a k-induction proof of the mutant against the
original shows (``runs/release_1_3/mutant_92``).

Sign-off's draw for release 1.4 leaves four more survivors, each killed by a unit bench: in the track
alignment, the saturation of the cycles since a track was at the head inverted and the full-buffer test
inverted, which ``skew_backlog`` and ``overflow_one_track`` of the top's unit bench kill; the lock
detector's count with ``y_valid`` stuck at 1, which the ``lock`` case of the track's unit bench kills; and
the elastic buffer's full test with one pointer bit inverted, which the partition's unit bench kills
(``runs/release_1_4/mutant_kills.txt``). The sign-off bench's skews lie far inside W and it overflows both
tracks alike, so it cannot show the first two.

``test=init_freq`` (``eco/init_freq/bench.patch``) starts groups from 40 values of
``INIT_FREQ`` and compares each track's loaded step with the model. It reads the step registers through a
view into the design, which sign-off's bench does not allow, so it runs from ``eco/init_freq/bench.sh`` at
RTL and ``bench_gates.sh`` on the final netlists.

The bench runs at the period that ``+period_ns`` gives: the core clock at that period and the four sample
clocks at it plus 0, -4, +4 and -2 ps, with the sample data changing 3.4 ns after each rise. The models write
a plan of each bit-exact run for each period the bench runs at (``exact_RUN.hex`` at 7.5 ns,
``exact_RUN_6667ps.hex`` at 6.667 ns), and a run at a period without a plan fails. Waits that leave room for
ring accesses keep their time rather than their count of samples. ``scripts/bench_runs.sh`` runs the twelve
runs and ``test=init_freq`` of one commit at a period, and ``scripts/bench_compare.sh`` compares two commits
line by line.

The bit-exact runs do not apply the rule of the data-written runs that every frame pair from the second sync
mark after a disturbance is delivered. Their plans give what the models deliver, and after a restart onto
the initial values only the frame pairs from the third sync mark are assured (Clock stop and restart).

RTL freeze
----------

The RTL is frozen at commit 7344e57, the last change to ``rtl/``, with the partition outline of
1,883.04 x 797.58 um given above. The routed partition measures 51.97% on that outline (run
``first_pass``). A later RTL change needs a reason from a report, a review finding or a failing test.
Release 1.3 changes the RTL for review findings R21 (the saturating initial step, which release 1.1 placed
on the routed partition as ``eco/init_freq``) and F1 to F3, release 1.4 for F5 to F7, and both grades are
built anew from it.

The sign-off limits hold the outline as a goal on the partition's die area, between 1,501,870 and
1,501,880 um2 (the outline gives 1,501,875). Their cell counts of 38,000 per partition and 24,000 in
the top are the plan's ceilings, of which sign-off's size check allows 1.5 times. The planned sizes are the
corrected ones above, 30,500 cells per partition and 30,100 in the top's own logic, since the track
alignment grew it (30,080 synthesized in run ``release_1_6``).

Builds
------

A build of one commit at one thread count gives the same layout every time: the same synthesized netlist,
stage databases, parasitics, timing views and GDS. The thread count is part of the build: the OpenROAD stages take it
from ``THREADS`` (8 by default), and no stage stops on a wall-clock limit. Synthesis gave the same netlist
in every build made so far. The
flow orders, sorts and keys its own edits by object names, never by object handles, whose text holds an
address. Each release commits the stage digests of its build (``make digest``, ``scripts/digest.py``), and a
rebuild is compared with them stage by stage (``make digest-compare``), which names the first stage that
differs. A database file that differs while every part of its contents agrees (instances, connectivity,
pin order, wires, guides) is noted and not counted: the global route stage's file was seen to differ so
between two runs side by side on one input, and the next stage's file was the same byte for byte (R25).

Speed grade 150
---------------

Speed grade 150 is the design with the four sample clocks and the core clock at 150 MHz. Its function, RTL,
memories, outlines, pins, pin order, macro places, scan chains and port budgets are those of the 133 MHz
build. Both are built anew from the RTL, each at its own period, so the grade's netlists, extraction, timing
views and GDS are its own.

============================== ======================== ========================
Item                           133 MHz                  Speed grade 150
============================== ======================== ========================
``sclk0`` to 3, ``cclk``       7.5 ns (133 MHz)         6.667 ns (150 MHz)
setup uncertainty (3%)         0.225 ns                 0.200 ns
hold uncertainty               0.05 ns                  0.05 ns
``rclk``                       40 ns                    40 ns
mode ``shift``, every clock    40 ns                    40 ns
port budgets                   as in the integration    the same, in ns
                               notes
synthesis target               7.5 ns                   6.667 ns
layout                         built anew from the RTL  built anew from the RTL,
                                                        in the same outline and
                                                        pins
sign-off configurations        ``rch_pair``,            ``rch_pair_g150``,
                               ``rch_top``              ``rch_top_g150``
============================== ======================== ========================

``GRADE=150`` builds from a copy of the sources in ``build/grade_150`` (the RTL and the bench with
``eco/init_freq/bench.patch``, which adds ``test=init_freq``, and then any patch of ``grade/150``, of which
there is none), into build folders of its own.
Both constraints files take the period from ``GRADE``, and ``flow/grade_150.tcl`` holds the grade's own
settings. The grade's thread count is 8.

Useful skew. The flow closes the grade's critical loops at global route by delaying the clock of a
register that still misses setup after repair, where that register's launch and hold have room: up to
two ``sg13g2_buf_4`` (cells named ``skew_*``) ahead of its clock pin. These chains are intended skew. The
clock balancing on the routed database leaves them in place and counts their sinks without their delay,
and the flat clock check counts them, so skew within 0.6 ns holds with the chains in. In release 1.3's
layout they delay eleven interpolator registers of the partition (twelve buffers) and the ``match_late``
and ``match_early`` registers of one of the top's sync detectors (one buffer each).

Area recovery. The grade's setup repair adds about 4,000 um2 more to the partition than at 133 MHz, which
takes it over its utilization target. The first change on the routed database of the grade's partition
therefore sizes cells down on paths with slack (``repair_timing -recover_power 100``) before its hold and
setup repairs (54.98% in run ``release_1_6``, 55.18% without it).

The top's frozen start is ``grade/150/rch_top_outline.def``, release 1.1's outline, rows, port pins and
macro places written from its database by ``scripts/outline_def.tcl``. Sign-off holds the grade's ports,
pins, pin order and outline to it, so that the chip takes either grade in the same place. Its place of
``u_pair0`` is release 1.2's, 30.24 um below the present one, and macro places are not compared.
