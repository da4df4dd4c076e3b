Run grade_150: speed grade 150 from the trial to sign-off
========================================================

Speed grade 150 is release 1.1's design with the sample and core clocks at 6.667 ns, in release 1.1's
outlines and pins. Run ``grade_150_trial`` met every class of paths at global route after round 1 (commit
b3ad8f7) and took that round through routing as a look ahead, where sign-off's timing groups passed. This
run puts the look-ahead databases through every group of sign-off and the own checks, fixes what failed,
and states what a soft reset onto the initial values assures. The release run that built the grade from a
clean checkout, and release 1.1 beside it, is run ``release_1_2`` (``runs/release_1_2.rst``).

What was run
------------

The look-ahead databases are those of the trial, built by the flow of commit 23aa192, whose flow files are
unchanged up to this run's fix of ``flow/gds.tcl``. On them, at commits 03ead78 to 8e4748b:

- ``signoff run signoff/rch_pair_g150.toml -j 4`` (every group), then ``signoff run
  signoff/rch_top_g150.toml -j 4``, stopped once ``lvs`` had failed, and after the fix ``--only
  lvs,ir,gatesim,macros,levels,goals`` on the top streamed again.
- ``make grade-root`` and, in that copy, ``make checks``, ``make handoff``, ``tests/scan/run.sh final``
  and ``tests/xcheck/run.sh final``.
- ``make check-floorplan FLOORPLAN_STAGE=final`` at both levels, ``PERIOD=6.667 eco/init_freq/bench.sh``
  and ``PERIOD=6.667 ECO_NETLIST=build/rch_pair_g150/final.v eco/init_freq/bench_gates.sh``.
- ``make grade-classes`` (the class tables below) and ``python3 model/reset_trace.py``.

Failures, causes and fixes
--------------------------

========================================= ================================================ ===================================
Failure (where it showed)                 Cause                                            Fix
========================================= ================================================ ===================================
top ``lvs``: ``gds/macros: 1 macros       ``flow/gds.tcl`` streamed every hardened         the partition's layout is taken
differ from their own GDS files:          partition from ``build/rch_pair/final.gds``,     from the build folder of the
rch_pair`` (sign-off on the look-ahead    release 1.0.1's partition, whatever the grade.   level's own grade (commit
top)                                      The grade's top carried the base partition's     8e4748b). In a clean checkout the
                                          layout (a cell ``sg13g2_and3_2`` and 3,450       grade's top stage would have
                                          shapes of ``rch_pair`` itself differed), and so  stopped, since no base build is
                                          did the trial's hand-off GDS of the top.         there.
``record`` at both levels                 no figures of the grade were recorded yet        the release run records them
                                                                                           (``RECORD=1``)
first start of ``GRADE=150 make signoff`` ``grade_signoff.sh`` read the period under a key  ``period_ns`` (commit 2514dac)
(run ``release_1_2``)                     the design file does not have
========================================= ================================================ ===================================

Every other group passed on the look-ahead databases: at the partition 29 of 30 with ``record`` failing
(``runs/grade_150/rch_pair_g150_signoff_first.txt``), and at the top the 21 groups that ran before ``lvs``
(``rch_top_g150_signoff_first.txt``). After the fix the top's GDS was streamed again and ``--only
lvs,ir,gatesim,macros,levels,goals`` run (``rch_top_g150_signoff_fixed.txt``): ``gds/macros`` passed, and
what still failed was the partition's own verdict, which ``lvs`` (``inside/rch_pair``) and ``levels`` need to
be PASS on the same GDS while its run had failed on ``record``, and ``goals``, whose bench figure an
``--only`` run without the bench does not measure. The top's ``drc``, ``mutants``, ``rtl``, ``levels``,
``goals`` and ``record`` were therefore judged first in the release run. No RTL, constraint or flow setting
changed for the grade in this run besides the fix.

Class table
-----------

Worst slack of each class in ns, mode ``func``: setup at slow and hold at fast, on the final extraction
scaled per corner as sign-off scales it, for each level alone (the top with the partition's timing views)
and flat across both levels, beside round 1 of the trial at global route (setup at slow, on the flow's
estimate). A dash is a class that the scope does not hold. The sample clocks give the worst of the four.
Hold at global route met with the flow's 0.1 ns margin at both levels.

========================== ========= ========= ========= ======== ======= ====== ======== ======= ======
Class                      Partition Partition Partition Top      Top     Top    Flat     Flat    Flat
                           GR setup  setup     hold      GR setup setup   hold   GR setup setup   hold
========================== ========= ========= ========= ======== ======= ====== ======== ======= ======
elastic buffer SRAM        +0.128    +0.099    +0.095    -        -       -      +0.128   +0.098  +0.095
de-interleave and its SRAM -         -         -         +0.106   +0.164  +0.102 +0.111   +0.164  +0.102
scan ports                 +1.564    +1.852    +0.113    +0.108   +0.339  +0.170 +0.347   +0.402  +0.197
sync detect                -         -         -         +0.114   +0.354  +0.124 +0.379   +0.354  +0.124
state-store SRAM           +0.380    +0.410    +0.112    -        -       -      +0.384   +0.410  +0.106
formatter port             -         -         -         +0.132   +0.529  +0.174 +0.252   +0.520  +0.174
interpolator               +0.023    +0.650    +0.133    -        -       -      +0.334   +0.650  +0.133
ACS and detector           +0.106    +0.683    +0.185    -        -       -      +0.380   +0.683  +0.185
EB read side and glue      +0.639    +0.688    +0.101    -        -       -      +2.962   +3.166  +0.155
LMS                        +0.114    +0.705    +0.133    -        -       -      +0.440   +0.705  +0.133
timing loop                +0.114    +0.802    +0.188    -        -       -      +0.446   +0.802  +0.188
FIR                        +0.334    +0.952    +0.150    -        -       -      +0.607   +0.952  +0.150
code strip                 -         -         -         +0.484   +1.192  +0.153 +0.662   +1.192  +0.153
reset recovery             +2.151    +2.740    -         +2.452   +2.872  -      +1.347   +1.358  -
top other                  -         -         -         +0.913   +1.631  +0.150 +1.095   +1.631  +0.150
partition to top           -         -         -         +1.512   +1.907  +0.371 +1.567   +1.794  +0.349
input buffer               -         -         -         +1.916   +1.989  +0.227 +2.071   +1.983  +0.227
scan chains                +4.645    +4.500    +0.074    +1.350   +2.048  +0.095 +1.318   +1.986  +0.058
sample inputs              +1.913    +2.031    +0.983    +4.195   +4.166  +2.407 +4.153   +4.111  +2.358
alignment                  -         -         -         +1.638   +2.193  +0.231 +1.861   +2.193  +0.231
output arbiter             -         -         -         +2.251   +2.331  +0.147 +2.359   +2.331  +0.147
track other                +2.326    +2.757    +0.161    -        -       -      +2.485   +2.757  +0.161
stop control               +2.619    +3.045    +0.166    -        -       -      +2.755   +3.045  +0.166
EB write side and glue     +2.814    +3.136    +0.151    -        -       -      +2.931   +3.136  +0.151
stop gate enable           +2.912    +3.390    +0.997    -        -       -      +2.912   +3.382  +0.982
partition registers        +3.152    +3.557    +0.159    -        -       -      +3.237   +3.557  +0.159
state store                +3.551    +3.951    +0.149    -        -       -      +3.578   +3.951  +0.149
ring                       +20.043   +20.299   +0.137    +17.300  +18.033 +0.120 +17.906  +17.939 +0.150
========================== ========= ========= ========= ======== ======= ====== ======== ======= ======

From global route to the extraction the partition's datapath classes gained 0.3 to 0.6 ns (the
interpolator from +0.023 to +0.650 ns, where the useful-skew chains of round 1 stand), while the memories'
read paths barely moved and are now the thinnest setup classes: the elastic buffer SRAM at +0.098 ns flat
(+0.128 ns at global route) and the de-interleave SRAM at +0.164 ns (+0.111 ns). The thinnest hold figure
is a scan shift path of the partition, from ``u_stop_ctrl`` into the FIR's scan input, at +0.058 ns flat
(+0.074 ns in the partition alone).

Own checks
----------

Every own check passed on the look-ahead databases, as they did again in the release run on its own build
(run ``release_1_2``). Flat across both levels (``make checks`` in ``build/grade_150_root``; tables in
``runs/grade_150/checks_flat.txt`` and ``checks_clocks.txt``), worst slack in ns over the four sample clocks:

====== ====== ============ ======== ======== ============ ========= ===============
Mode   Corner sclk setup   cclk     sclk     cclk hold    Recovery  Stop gate
                           setup    hold                            setup / hold
====== ====== ============ ======== ======== ============ ========= ===============
func   slow   +0.402       +0.098   +0.247   +0.281       +1.358    +3.382 / +2.451
func   fast   +3.633       +2.308   +0.058   +0.095       +4.545    +5.199 / +0.982
====== ====== ============ ======== ======== ============ ========= ===============

Removal is +0.549 ns at slow and +0.179 ns at fast over the 16,812 timed reset pins; shift meets with more
than 20 ns of setup. Clock insertion and skew per domain, flat, the useful-skew chains counted at their
sinks (the core clock's latest sink is ``u_group1.u_sync_a/match_late_reg`` at the end of its chain):

=========== ================== ================== ==================
Domain      Slow: arrival, ns  Slow: skew, ns     Fast: skew, ns
=========== ================== ================== ==================
``sclk0``   2.911 to 3.240     0.329              0.138
``sclk1-3`` 2.699 to 3.029     0.329              0.138
``cclk``    1.964 to 2.428     0.464              0.211
``rclk``    2.226 to 2.596     0.370              0.184
=========== ================== ================== ==================

The other own checks:

- Reset release: every one of the 16,866 reset pins released within 3 cycles of 6.667 ns in ``func``
  (the requirement is 4), and directly in ``shift``.
- Floorplan check at both levels: ``PASS floorplan and scan targets`` (partition utilization 52.60% against
  52%, channels 40 um, keep-out, pin sides, macro orientation and layers).
- Scan shift through every chain (6 in the partition alone, 19 at the top over all 16,866 flops): ``SCAN PASS``.
- Four-state run: ``XCHECK PASS: no unknown control value in 192 core, 20 ring and 768 sample cycles``.
- Hand-off with stand-alone constraints at 6.667 ns in both modes: ``PASS hand-off constraints: 0
  differences over 1 ps or missing`` and ``PASS clock insertion of the timing views: 0 misses over 20 ps``.
  ``scripts/handoff_grades.py`` against release 1.1's package: outline, pins, pin order, pin shapes and
  obstructions equal at both levels, antenna values and every other file different. The script was seen to
  fail on a copy with one pin moved by 0.48 um (``abstract pin shapes differs``), with two pins swapped
  (``abstract pin order differs``) and on a missing package.
- ``test=init_freq`` at 6.667 ns: 40 of 40 loaded steps as the model and 16 of 16 judged starts acquired,
  at RTL and with the four partitions as the final netlist.

Soft reset onto the initial values
----------------------------------

``reset_save`` loses group 2's frame pair 8 at 6.667 ns, and its plan does too. ``model/reset_trace.py``
rebuilds group 2's frame pairs from the model, compares every word with both periods' plans, and prints
where the reset onto the initial values lands and what each track's loop and sync detector do after it
(``runs/grade_150/reset_trace_planned.txt``)::

    reset_save at 6667 ps, group 2: frame pairs [0, 2, 3, 7, 9] as the plan exact_reset_save_6667ps.hex gives them
      reset onto the initial values taken at sample 15685, first gated edge at 15694, frozen reset at 10564
      track B: lands in frame 6, 135 samples (132 bits) before its mark 7; first detected bit is written bit 15376, 144 bits before that mark
        tracking from sample 15972, slips +1 bit between samples 16561 and 16650, step 0.98109 bit per sample at the end
        cycle 15922: mark of frame 7 found
        cycle 18106: mark of frame 8 check failed
        cycle 20287: mark of frame 9 found
      delivered after the reset: 7 (701 bit errors, cycle 18479), 9 (4 bit errors, cycle 22861), 10 (7 bit errors, cycle 25044), 11 (0 bit errors, cycle 27227), 12 (0 bit errors, cycle 29410)
      marks 1 to 4 after the reset open frame pairs [7, 8, 9, 10]; the rule requires every pair from 8, lost [8]
      every pair delivered from mark 3, every pair within 100 bit errors from mark 3

The detector needs only 32 correct bits after the restart word, so it finds track B's mark 7 about 100
samples after the mark starts, before the loop tracks (284 to 287 samples after the reset). The loop, still
pulling in from ``INIT_FREQ``'s step of 0.98000 towards the tape's 0.981, slips one bit inside frame pair 7;
the flywheel check of mark 8 fails, the held mark of track A is dropped after the window W, and both tracks
pick up again at mark 9. At 7.5 ns the same reset lands 19 samples earlier and nothing slips; 120 samples
later it slips and loses frame pair 8 there too (``--landing 15786``).

Moving the reset across one frame period (the model alone, the three writes that restore the defaults moved
together, marks counted on each track from the landing and the later track taken):

=============================== ========= ================= =========================== ===============
Command                         Noise     Landings          Second mark's pair lost or  Every pair from
                                (LSB rms)                   wrong
=============================== ========= ================= =========================== ===============
``reset_trace.py``              2.7       69 at each period 5 lost, the same at both    third mark
``--period 7500 --step 8``      2.7       274               12 lost, 1 wrong            third mark
``--period 7500 --noise 2000``  2.0       69                1 lost                      third mark
``--period 7500 --noise 1000``  1.0       69                none                        second mark
=============================== ========= ================= =========================== ===============

The outcome follows the landing sample, not the period: ``landings whose outcome differs between the
periods: none``. The specification now states that a restart onto the initial values delivers every frame
pair from the third sync mark after it, and that one from a saved slot delivers from the second. This
misses the requirements' figure of the second sync mark for restarts onto the initial values (a sample
soft reset, or a stop whose slot was never saved), and stands as the open item
``requirements:restart_second_mark`` in ``signoff/pending``. The figures are what the model showed on one
tape, one noise sequence and one frequency offset, not a bound; no RTL was simulated for the sweep, and a
stop onto the initial values was not simulated. The script exits 1 on a period without a plan, a landing
too late for four marks, and a plan changed by one bit (each seen).

Pictures
--------

Both final levels of the grade as run ``release_1_2`` built them (``make picture-final``), with the same
stage digests as the look-ahead databases apart from the partition's typical timing view:

.. image:: grade_150/rch_pair_g150_final.png

.. image:: grade_150/rch_top_g150_final.png

The partition's cells cluster round the datapath as in release 1.1, and the top's own logic stands in the
east column beside its de-interleave memories, with the four partitions in release 1.1's places.

Not run
-------

- DRC of the look-ahead top after the fix; the release run's sign-off ran it on the same layout (DRC clean).
- The stricter antenna deck of the closing notes, and LVS of the hand-off netlists.
