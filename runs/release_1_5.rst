Run release_1_5: release 1.5, the lock trial, restart words behind a backlog and the grade's top, both grades built anew
=======================================================================================================================

Release 1.5 mends two faults of release 1.4's RTL (design review F8 to F10) and builds both grades, 133 MHz
and speed grade 150, anew from the RTL, with a buffer at partition outputs that reach far ports for the
grade's ``scan_out[2]``. Each fault's test was written from the specification and the fault's description,
run on release 1.4 (commit 44548e7, whose design is that of 0aef9fe) to see it fail, and run again on the
mend.

Faults and their tests
----------------------

F8, the timing loop's lock. Release 1.4 entered tracking on one block of data that scored 24 or more with
the drift within -96 to 96, and a loop that still pulls in, or that slips through the bit 0.5% off the
tape's rate, shows such a block now and then: at low noise a slipping loop scores 30 to 50 and its drift
averages out over a slip. Its loss rule, 4 blocks in a row below 12, missed a loop whose scores lie on both
sides of 12. Tracking that a block of data starts is now on trial for 2 blocks, each of which must show lock
by the same rule, or the loop acquires again. In tracking a block below 12 counts a loss and a block of 24
or more takes one back, and 4 losses leave tracking. The LMS still starts with the trial.

``model/lock_stress.py`` restarts one track onto the initial values about 3,000 times at random positions in
random data, at 0.98 and up to 0.5% either side, at 0.1 to 0.6 LSB of noise, and requires every bit from
two frames after the restart and the step within 0.03% of the tape's rate from the 6th block in tracking
on. The tolerance and the 6 blocks come from 11,436 restarts on release 1.4: settled loops stayed within
0.018%, and loops that entered within 0.075% came within 0.03% in 4 blocks at most. A search of about
55,000 restarts on release 1.4 found no wrong bit two frames after a restart at track level; the failures
are steps that stay off the rate, 176 of 3,113 screened restarts, mostly at 0.4% to 0.5% off 0.98.

====================================== ================================================= =====================
Models                                 Result                                            Time, processes
====================================== ================================================= =====================
44548e7 (release 1.4)                  ``lock_stress: 2983 of 2998 restarts pass``, FAIL 639 s, 4
                                       (the 8 listed restarts all fail)
one-block trial on the score           6 of the 8 listed pass
one-block trial by the entry rule      8 of 8 listed; seed 861450527 (-0.64%) fails
two-block trial, mean of 4 scores      ``2998 of 2998 restarts pass``                    227 s, 8
89a08d4 (release 1.5)                  ``lock_stress: 2998 of 2998 restarts pass``       248 s, 7
====================================== ================================================= =====================

The listed failures are in ``lock_stress_1_4.txt``. Variants that held the LMS through the trial lost
``stop_restart``'s group 1 pair 6 at both periods, which the bench requires, as release 1.4's record found
for a two-block entry. The mean of the last 4 scores needed three 9-bit scores and an 11-bit sum in each
loop (4,064 um2 more a track in a trial synthesis), and the first start of this run's 133 MHz command, on
commit 16e5498, came out at 55.37% partition utilization (``FAIL utilization 55.4%, the target is 52.0%
within 3.0``; cells 588,167 um2 against release 1.4's 576,758), so it was stopped after its partition flow
and the counter took its place (22,555 um2 a loop in the same synthesis, 22,253 in release 1.4).

F9 and F10, restart words behind a backlog. ``rch_track_align`` placed a restart word only at the head or
after an overflow, and a restart word taken behind a backlog left its track unplaced, so its marks were
dropped until a word next reached the head. Now the first restart word of a group reset that a track takes
keeps the track's place as an estimate, and the partner's restart word of the same reset takes that place,
since both tracks restart in the same sample cycles; the two are matched by the places that their old
streams give them (within 64 bits). A word at the head then corrects both by the existing shift. The
overflow placement took a read as the first of a full buffer when the tape clock led the received bits by
3,980 bits, and a stop, through which the tape clock runs on, made a buffer of 3,300 bits look full, so a
reset's restart word was placed from that read and the group sent pairs of two frames (F10). An overflow's
restart word is stored in the slot that the first read frees, behind 127 words, so only one that arrives
124 to 128 words after the read is placed from it.

``restart_backlog`` of the top's unit bench (``restart_backlog.txt``) runs 9 rounds at each period: groups
start with new skews (0 to 1,024 bits either way) and rates, ``fmt_ready`` falls once every group has sent the
pair of its second mark, each group restarts once during the hold (a stop that restores a saved slot, a
stop onto the initial values or a sample soft reset, stops of 150 to 2,500 cycles), and ``fmt_ready`` rises
with 1,500 to 3,300 bits buffered and no overflow. Every frame pair from the second mark after the clock
returns (the third after a soft reset or the initial values) must come, and no pair may hold two frames.
The bench's pair model gained a sample soft reset for it.

====================== ================================================================================
RTL                    ``restart_backlog`` at 7.5 ns and 6.667 ns
====================== ================================================================================
44548e7 (release 1.4)  FAIL: 16 of 32 restarts lose the first required pair at 7.5 ns and 13 of 32 at
                       6.667 ns, every restart kind and skews from 0 to 1,024 bits; round 8 (a 900-cycle
                       stop, 3,300 bits) sends 26 and 27 pairs of two frames (``restart_backlog_1_4.txt``)
48eeb34 on (1.5)       PASS at both periods: every round loses none, no pair of two frames
====================== ================================================================================

The 22 earlier tests of the top's unit bench pass as before.

Plans of the bit-exact runs
---------------------------

The plans were regenerated from the models at both periods and compared with release 1.4's
(``plan_compare.txt``). No frame pair is gained or lost. Bit errors from the bench's added noise (2.5 to 3.1
LSB) changed in 86 pairs, 51 with more and 33 with fewer, 2 in other bits, in ``drop_then_scan``,
``por_running``, ``por_stopped``, ``reset_sample``, ``reset_save``, ``ring`` and ``stop_restart`` at both
periods and ``workload`` at 6.667 ns. The alignment changes no plan. The top and partition benches pass at
RTL on these plans.

Performance table and the restart onto the initial values
---------------------------------------------------------

``model/track_performance.py`` measured the Performance table again on commit 89a08d4
(``track_performance.txt``). The timing settles within 0.1 bit after a restart within 1,026 sample cycles (restored
state) and 867 (initial values), against 661 and 724: in the worst runs a track left tracking in a trial
block and acquired again. The bit error rows are unchanged. The same measurement on commit 16e5498 (mean of
4 scores) gave the same rows, and 3 of 147 power-ups left tracking once in the data after the preamble,
which the counter does not. ``model/reset_trace.py`` swept ``reset_save``'s
reset onto the initial values over one frame period again (``reset_trace_sweep_*``): no landing lost the
second mark's frame pair, 0 of 274 at 2.7 LSB and 0 of 69 at 1.0 and 2.0 LSB at both periods, so
``requirements:restart_second_mark`` stays pending with these figures.
