Bit detector
============

Each track detects its bits with ``rch_npml``, a 16-state noise-predictive Viterbi detector, and feeds
the LMS through ``rch_error``, which rebuilds the PR2 target from the detector's early decisions. Both
units take the interpolator's bit-rate sample ``y`` and advance every register only on ``y_valid``, so
their latencies are exact in bits. ``rch_error`` also takes the early decisions on ``early_valid``.

Target and noise predictor
--------------------------

The equalizer delivers ``y[k] = G (a[k] + 2 a[k-1] + a[k-2])`` with G = 8 and ``a`` in {-1, +1}, plus
residual ISI, crosstalk and noise. The detector whitens the sample with a fixed two-tap predictor before
it forms branch metrics.

``z[k] = y[k] - p1 y[k-1] - p2 y[k-2]``, with p1 = 1/8 and p2 = -1/8.

The sum is formed exactly in eighths of an LSB and rounded to a whole LSB. The predictor turns the PR2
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
--------------

The 32 branches ``{a[n], .., a[n-4]}`` have 17 distinct expected values, all even, from -32 to 32. One
metric is computed per value and registered, one strobe ahead of the add-compare-select.

``metric = min(|z - expected|, 31) / 2``, truncated to 4 bits.

The absolute difference detects as well as the squared one in the model and needs no multiplier. The
saturation at 31 LSB keeps the largest branch difference of a single bit error (30 LSB) intact, and halving
the result lost nothing in the model. ``z`` is clipped to -64 to 63 first, which changes no metric.

Add-compare-select
------------------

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
---------

The best state is searched in two pipeline stages, two levels of the binary search each. The first level
reuses the butterfly differences of the add-compare-select.

The early decisions are the three older bits of the best state's label, ``{a[k-5], a[k-6], a[k-7]}``
after strobe k. The newest bit of the label was dropped, because it had about five times the error rate
under raised noise.

The path memory is a register exchange of 16 rows by 16 columns. The final decision is taken from the row
of the best state, with the oldest column held for two strobes to line up with the search. A fixed state
fails on long alternating runs, which PR2 cannot tell from their complement until the run ends. In the
model, random data with an alternating run of 30 bits every 200 bits gave 528 errors in 62,640 bits from
state 0 at the same depth, and none from the best state.

Latencies
---------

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
------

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
----------

``rch_error`` delays ``y`` by ``ERROR_DELAY`` strobes and, on ``early_valid``, registers
``y[k] - 8 (a[k] + 2 a[k-1] + a[k-2])`` saturated to 8 bits, with the bits taken from ``early_bits``.

Results
-------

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
