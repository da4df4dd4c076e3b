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

Timing of the alignment and the grade's port budget
---------------------------------------------------

The release commands' third start (commit 4ba0ce6) placed both tops with F9's first mend, whose restart
placement ran from ``popped`` through the 14-bit comparison of the old streams' places, the choice of the
place and two adders into ``behind`` and ``reference``. Placement's repair strung chains of rebuffer cells
on these paths (18 cells, 2.3 ns, on one of them), and setup missed by 0.89 ns at the 133 MHz top's
placement and by 1.443 ns after its global route's repair, 1.88 ns after the grade's tree and 2.80 ns
before its global route's repair. Taking out the chains on the 133 MHz tree's database recovered 0.32 ns
and a repair another 0.13 (a trial outside the flow, not used). Both top flows were stopped, and commit
a419e23 registers the comparisons each cycle and uses them one cycle later. With it the tops' worst setup
after placement was +0.82 ns (133 MHz) and +0.53 ns (grade), and after global route +0.22 and +0.13 ns.

Release 1.4's grade missed the output budget of ``scan_out[2]``, because ``u_pair0``'s pin drove 135 fF of
wire to the north edge once repair had taken the buffers near it out. ``flow/block_outputs.tcl`` puts an
``sg13g2_buf_4`` at each partition output that reaches a port more than 200 um away through up to 8
buffers, marked do not touch, in the detailed placement stage. Its first version looked only at the
pin's own loads and their outputs and found none (commit 48eeb34); the second (4ba0ce6) buffers 27
outputs in each grade: every partition's scan outputs that end at ports (1,611 to 3,714 um away) and
``u_pair0``'s eight ring outputs (4,476 um).

Release run
-----------

Both release commands ran on this machine (15 cores), each in its own clone of the repository inside the
workspace, whose ``build/`` was a link to a new, empty folder, at 8 threads, side by side:
``RECORD=1 THREADS=8 make signoff`` and ``RECORD=1 GRADE=150 make signoff``. They were started and
stopped several times as faults were found, and each start kept the build folder, whose stages rerun
when the content of their inputs changes:

=========== ======= ===============================================================================
Commit      Start   What happened
=========== ======= ===============================================================================
48eeb34     16:32   stopped in the partitions' detailed route: the one-block lock trial failed
                    ``lock_stress`` (F8 above), so the design changed
16e5498     17:18   partitions routed; the 133 MHz partition's floorplan check failed at 55.37%
                    utilization, so the command was stopped (F8, the mean of 4 scores)
89a08d4     18:14   stopped after the partitions' detailed route for F11 (``restart_overflow``)
8a8993f     18:38   resumed from the partitions' routed change: ``flow_pair`` passed in both grades
                    (utilization 54.65% and 54.84%, every datapath median inside its region), and the
                    tops were placed; stopped at 19:03, since ``flow/block_outputs.tcl`` buffered nothing
4ba0ce6     19:05   the partitions were up to date; their recording sign-offs started at 19:14; the
                    tops missed setup in the alignment and were stopped at 19:44 (above)
a419e23     19:50   the commands' scripts were stopped with the partitions' sign-offs left running, the
                    clones brought to a419e23, whose partition is the same as 89a08d4's (the changes
                    after it touch only the top, its model and tests and the top's flow), and the tops
                    built with ``make LEVEL=rch_top final picture-final`` (``GRADE=150`` for the grade);
                    the commands' remaining steps then ran by hand with the same commands
fb6f0e4     21:45   the grade's top sign-off had failed on the supply pins of the buffers at partition
                    outputs (below); both tops' final stage was run again and both top sign-offs
                    started anew
=========== ======= ===============================================================================

No partition stage ran again from the 8a8993f start on, since the content of their inputs stayed the
same, and after fb6f0e4's final stage ran again the partitions' views and GDS kept their stamps, so the
partitions' sign-offs stand for the release.

============================================ ==================================================== ==========
Step                                         Verdict                                              Time
============================================ ==================================================== ==========
**133 MHz**                                  ``RECORD=1 THREADS=8 make signoff``, then by hand
flows, ``rch_pair``, to views                pass                                                 820 s
floorplan check, partition                   pass, utilization 54.65%                             12 s
``test=init_freq`` at 7.5 ns, RTL and final  pass, pass                                           191 s,
netlist                                                                                           335 s
``signoff run`` rch_pair ``--record``        ``SIGNOFF PASS rch_pair: 29 passed``                 about
                                                                                                  3,800 s
``signoff run`` rch_pair ``--release``       ``SIGNOFF PASS rch_pair: 30 passed``
flows, ``rch_top`` (a419e23)                 pass                                                 3,390 s
floorplan check, top; stage digests          pass (channels 41.58 um); written                    28 s
``make checks``, ``make handoff``            pass, pass                                           1,446 s,
                                                                                                  1,368 s
scan shift, four-state check                 pass, pass                                           183, 72 s
final stage again, hand-off again (fb6f0e4)  pass, pass                                           78 s,
                                                                                                  1,524 s
``signoff run`` rch_top ``--record``         ``SIGNOFF PASS rch_top: 30 passed``                  about
                                                                                                  3,900 s
``signoff run`` rch_top ``--release``        not run
**Speed grade 150**                          ``RECORD=1 GRADE=150 make signoff``, then by hand
flows, ``rch_pair_g150``, to views           pass                                                 805 s
floorplan check, partition                   pass, utilization 54.84%                             11 s
``test=init_freq`` at 6.667 ns, RTL and      pass, pass                                           180 s,
final netlist                                                                                     347 s
``signoff run`` rch_pair_g150 ``--record``   ``SIGNOFF PASS rch_pair_g150: 29 passed``
``signoff run`` rch_pair_g150 ``--release``  ``SIGNOFF PASS rch_pair_g150: 30 passed``
flows, ``rch_top_g150`` (a419e23)            pass                                                 2,412 s
stage digests, floorplan check, top          written, pass                                        67 s
``make checks``, ``make grade-classes``,     pass, pass, pass                                     1,875 s,
``make handoff``                                                                                  491 s,
                                                                                                  1,422 s
scan shift, four-state check                 pass, pass                                           152, 72 s
``signoff run`` rch_top_g150 ``--record``    ``SIGNOFF FAIL rch_top_g150 (not signed off): 29
(a419e23)                                    passed; failed: grid; error: ir``
final stage again, hand-off again (fb6f0e4)  pass, pass                                           80 s,
                                                                                                  1,557 s
``signoff run`` rch_top_g150 ``--record``    ``SIGNOFF PASS rch_top_g150: 31 passed``             about
                                                                                                  3,900 s
``signoff run`` rch_top_g150 ``--release``   not run
============================================ ==================================================== ==========

The first recording sign-off of the grade's top failed only on the new buffers: ``fail pins 54 supply
pins are on no net of their kind (global_connect ties cells that were added late):
blkout_u_pair0_ring_out_7_/VDD ...``, and the static drop could not count their current. The flow marks
the buffers do not touch, and ``global_connect`` passes over such cells. The final stage now ties them
(commit fb6f0e4), and both tops' final stage ran again; the 133 MHz top's first sign-off was stopped
before its end for the same reason. The layout did not move.

The tops' ``--release`` runs were not started: each takes about as long as the recording run, which
ended at 22:52, too late to start them before the work had to land. The partitions' ``--release`` runs ran on the clones'
figure commits, beside the tops' flows, at 3 threads.

Figures
-------

Sign-off's figures of the four levels (``runs/signoff.csv`` holds them as recorded), setup at slow and hold
at fast:

=================== ========= ======== ========= ======= ======== ======================== ==============
Level               Setup ns  Hold ns  Slew ps   IR %    Power mW Coverage lines, branches Mutants
=================== ========= ======== ========= ======= ======== ======================== ==============
``rch_pair``        +0.927    +0.068   30.7      0.112   65.3     99.47%, 99.09%           27/30, 20/20
``rch_top``         +0.241    +0.100   124.8     0.238   318.0    98.86%, 97.66%           28/30, 15/20
``rch_pair_g150``   +0.153    +0.098   33.8      0.162   73.5     99.47%, 98.78%           27/30, 20/20
``rch_top_g150``    +0.209    +0.097   108.2     0.337   358.3    99.02%, 98.02%           28/30, 16/20
=================== ========= ======== ========= ======= ======== ======================== ==============

The grade's output budget of ``scan_out[2]`` is met (the slack check passed with every port endpoint).
Flat timing across both levels (``make checks``): setup +0.588 ns (``cclk``, slow) and hold +0.052 ns
(``sclk0``, fast) at 133 MHz, +0.151 and +0.090 ns at the grade; insertion at most 3.178 and 3.316 ns
(``sclk0``, slow); skew at most 0.336 and 0.488 ns; 3 cycles of reset release at each of 18,648 pins. The
partition holds 3,638 flops in chains of 816, 815, 816, 815, 113 and 263, and the top's own logic grew to
29,078 synthesized cells (25,466 in release 1.4), against the planned 25,500, which the specification
corrects to 29,100. The hand-off packages' manifests name the clones' own merge commits (3f35071 and
2ff025b), whose design files are those of fb6f0e4. The stage digests of both levels and grades are
``digests_*.txt`` and ``grade_150/``, and the pictures ``*_final.png``.

Not run: the tops' ``--release`` runs, the stricter antenna deck of the closing notes and an LVS of the
hand-off netlists.
