Run release_1_3: release 1.3, four faults of release 1.2 mended, both grades built anew
=======================================================================================

Release 1.3 mends three faults of release 1.2's RTL and one of its top floorplan (design review F1 to F4),
takes release 1.1's saturating initial step into ``rtl/``, and builds both grades, 133 MHz and speed grade
150, anew from the RTL. Each fault's test was written from the specification and the fault's description,
run on release 1.2 (commit 400d2b3, whose design is release 1.2's with the saturating step in ``rtl/``) to
see it fail, and run again on the mend.

Faults and their tests
----------------------

F1, the timing loop's switch to tracking. ``rch_timing_loop`` set ``tracking`` 256 bits after every group
reset, so after a restart onto the initial values in data the LMS could adapt while the loop was still off
the tape's rate, and the taps ran away (centre tap 0x2000 to 0x0B17). A lock detector now scores blocks of
128 bits by the distance of ``y`` from the PR2 levels and starts level decisions and the LMS only on a
block that shows lock, or on the preamble at bit 256; four blocks out of lock return the loop to
acquisition. A first version scored the block ending at bit 256 as well, which let seed 1081 of the test
below run away again (a loop that still slips slowly can score as locked), so the score counts only from
the block after. ``model/initial_restart.py`` (new, in CI) restarts the bit-exact model onto the initial
values at random positions in random data at 0.98 and 0.5% either side with ``INIT_FREQ`` 0x00 and requires
every frame pair from the third sync mark after each:

====================== ========================================= ==========================================
Commit                 Result                                    Failing cases
====================== ========================================= ==========================================
30790ed (before F1)    ``initial_restart: 2 of 6 runs pass``     seeds 1081 and 1090 at 0.97559 lose pairs
                                                                 15 to 16 and 24 to 25; 2008 at 0.9751
                                                                 loses 19 to 20; 2016 at 0.9849 loses 32
d0a57f8 (release)      ``initial_restart: 6 of 6 runs pass``
====================== ========================================= ==========================================

The sweep of ``model/reset_trace.py`` over one frame period of ``reset_save``'s reset onto the initial
values (files ``reset_trace_sweep_*``) gives the specification's table: the second mark's frame pair lost at
1 of 274 positions at 7.5 ns and none at 6.667 ns at 2.7 LSB (release 1.2: 12 and 13), and none of 69 at 1.0
and 2.0 LSB at either period. The requirements' second mark is therefore still missed at one position, and
the pending row stays with these figures.

F2, the pairing window. W counted the partner's consumed bits from the held mark, so a partner working off
the backlog of its own earlier hold used up W before it reached a mark that lay within W on the tape. W now
advances with time (251 steps per 512 core cycles) while the partner works off a backlog and with its
consumed steps once it has caught up, and a mark is dropped only once W has passed with the partner caught
up. The top's unit bench has two new tests, ``skew_marks`` (skews of -1,024, +1,024, +700 and -900 bits,
marks missed by either track) and ``skew_restart`` (skews of -872, +1,000, +600 and +485 bits, six restarts
from a saved slot per group, at 7.5 and 6.667 ns):

=============================== ====================================================================
Commit                          Result
=============================== ====================================================================
400d2b3 (release 1.2's design)  ``skew_marks``: group 0 at -1,024 loses 4 5 6 8 9 10 12 13 14 16,
                                group 1 at +1,024 loses 7 8, group 2 at +700 loses 4 8 12 16, group 3
                                at -900 loses 8; ``skew_restart``: group 0 at -872 loses 21 22 23 28 29
                                33 34, group 1 at +1,000 loses ten pairs and delivers two whose tracks
                                come from different frames
ea03f8b (F2)                    both tests pass at both periods: lost none beyond the missed marks
=============================== ====================================================================

F3, held ring data. ``rch_config_send`` rewrote its held value on every ring write, also while the
destination loaded it, so the sample side could load bits partly old and partly new. A first mend held the
value while its transfer was outstanding and sent a later write after the acknowledge; it failed the locked
bench's ``test=ring`` (``BENCH FAIL STATUS after a restore from a valid slot: group 1 register 09 reads 10,
expected 18``), since a register written several times while stopped then delivered its first value. The
configuration registers and ``SYNC_TOL`` now cross through mailboxes: four entries and a Gray index beside
the toggle, every write into an entry next to the named one, and the outstanding transfer's entry never
written. The partition's unit bench got ``+test=held`` and the top's ``sync_tol_hold`` (the destination
clock stopped, each register written twice, the clock returned), with checkers bound to every sender and
receiver. On release 1.2 the checkers reported ``held value f8 changed to 8 while its transfer was
outstanding`` (``INIT_FREQ``) and ``3 changed to 4`` (``RESTORE_SLOT``), and at the top ``SYNC_TOL reached
the core domain as 3, expected 2``; on the mailboxes, ``162 mailbox transfers sent, 162 taken with 486
loads, 0 violations``. The checkers were seen to fire on a sender that writes the named entry and on an
entry path delayed past one period.

F4, the top's channels. ``u_pair0`` stood at y = 18.90 um, so its channel to ``u_pair1`` was 71.82 um.
``flow/rch_top.tcl`` now raises it to face ``u_pair1`` across the column's gap rounded to rows, and the
floorplan check measures every channel between two partitions that face each other
(``check_floorplan_channels.txt``): 41.58 um for all three, and on the same database with ``u_pair0`` moved
back, ``FAIL macros: the channel between u_pair0 and u_pair1 is 71.82 um, over 50``.

Plans of the bit-exact runs
---------------------------

The plans were regenerated from the mended models (``make model``) at both periods, and
``scripts/plan_compare.py`` compared them with release 1.2's frame pair by frame pair
(``plan_compare.txt``). F2 changes no plan. F1 changes the plans of the runs with a mid-data reset or
restart onto the initial values; the runs from power-up alone are unchanged, since a power-up on the
preamble still tracks from bit 256.

- Gained: ``reset_sample`` at 6.667 ns, group 2, frame pair 9; ``reset_save`` at 6.667 ns, group 2, frame
  pair 8, the second mark's pair that release 1.2 lost.
- Mended: ``drop_then_scan`` at 6.667 ns, group 1, pair 7 (975 user bit errors to 0); ``reset_save`` at
  6.667 ns, group 2, pair 7 (701 to 24).
- Lost: ``por_running`` at 7.5 ns, group 1, frame pair 2, the first mark's pair after ``por_n`` (786
  samples after the reset), which the loop no longer reaches in time since it tracks from 384 bits in data.
  The requirements assure only the pairs from the second mark.
- 67 other frame pairs after such resets carry other bit errors from the bench's 2.7 LSB of added noise (27
  fewer, 40 more, 6 of them from 0 to between 1 and 5).

This departs from the rule that a plan may change only where the design now delivers a frame pair that it
lost or corrupted before: the lost first-mark pair and the 40 pairs with more bit errors are changes of the
other kind, caused by the later start of tracking that F1 needs.

Release run
-----------

Both release commands ran on this machine (15 cores), each in its own clone of the repository inside the
workspace, whose ``build/`` was a link to a new, empty folder, at 8 threads, side by side:
``RECORD=1 THREADS=8 make signoff`` (133 MHz) and ``RECORD=1 GRADE=150 make signoff``, both on commit
49dd014, started at 03:04 UTC. Both partitions were routed and in sign-off when the grade's top reached
its ECO rounds at -0.842 ns of setup on a single path, the mark match of ``u_group1.u_sync_a``
(``first_attempt_top_g150.txt``). The eight copies of ``rch_sync_detect`` that the elaboration makes had
not been mapped alike: seven had 923 cells and group 1's track A 888, with a path about 1 ns slower, which
placement stretched further and which repair strung with chains of single buffers. The top's synthesis now
maps one copy for all eight (commit d954acf), and a scratch placement of the grade's top reached +0.09 ns
after repair where it had stood at -0.35 ns. Both commands were stopped, the clones brought to d954acf, and
both commands started again at 04:45 in the same build folders. The partitions' synthesis gave the same
netlists, so no partition stage after synthesis ran again; both tops were built anew from synthesis. The
verdicts below are those of the second start.

============================================ ==================================================== ==========
Step                                         Verdict                                              Time
============================================ ==================================================== ==========
**133 MHz**                                  ``RECORD=1 THREADS=8 make signoff``, commit d954acf
flows, ``rch_pair``, to views                pass (synthesis only; the same netlist as before)    44 s
floorplan check, partition                   pass (utilization 54.06%)                            10 s
``test=init_freq`` at 7.5 ns, RTL and final  pass: 40 of 40 steps as the model, 16 of 16 judged   209 s,
netlist                                      starts acquired, in both                             587 s
flows, ``rch_top``                           pass                                                 3,924 s
``signoff run`` rch_pair ``--record``        ``SIGNOFF PASS rch_pair: 29 passed``; N/A: frozen,   4,592 s
                                             rebuilt, levels, faults, record
floorplan check, top; stage digests          pass (channels 41.58 um); written (21 and 17)        32, 43 s
``make checks``, ``make handoff``            pass, pass (manifest names d954acf)                  1,905 s,
                                                                                                  1,311 s
scan shift, four-state check                 pass, pass                                           127, 64 s
``signoff run`` rch_top ``--record``         ``SIGNOFF PASS rch_top: 30 passed``; N/A: frozen,    4,251 s
                                             rebuilt, faults, record
the whole command                            ``signoff flow: 14 passed, 0 failed``                9,769 s
``signoff run`` rch_pair ``--release``       ``SIGNOFF PASS rch_pair: 30 passed``; N/A: frozen,   38 min
                                             rebuilt, levels, faults
``signoff run`` rch_top ``--release``        ``SIGNOFF PASS rch_top: 31 passed``; N/A: frozen,    17 min
                                             rebuilt, faults
**Speed grade 150**                          ``RECORD=1 GRADE=150 make signoff``, commit d954acf
flows, ``rch_pair_g150``, to views           pass (synthesis only; the same netlist as before)    49 s
floorplan check, partition                   pass (utilization 54.31%)                            11 s
``test=init_freq`` at 6.667 ns, RTL and      pass: 40 of 40 steps as the model, 16 of 16 judged   213 s,
final netlist                                starts acquired, in both                             472 s
flows, ``rch_top_g150``                      pass                                                 3,777 s
``signoff run`` rch_pair_g150 ``--record``   ``SIGNOFF PASS rch_pair_g150: 29 passed``; N/A:      4,656 s
                                             frozen, rebuilt, levels, faults, record
floorplan check, top; stage digests          pass (channels 41.58 um); written (21 and 17)        22, 42 s
``make checks``, ``make grade-classes``      pass, pass                                           1,908 s,
                                                                                                  573 s
``make handoff``                             pass (manifest names d954acf)                        1,178 s
scan shift, four-state check                 pass, pass                                           121, 48 s
``signoff run`` rch_top_g150 ``--record``    ``SIGNOFF PASS rch_top_g150: 31 passed``; N/A:       4,410 s
                                             rebuilt, faults, record
the whole command                            ``signoff flow, grade 150: 17 passed, 0 failed``     9,876 s
``signoff run`` rch_pair_g150 ``--release``  ``SIGNOFF PASS rch_pair_g150: 30 passed``; N/A:      38 min
                                             frozen, rebuilt, levels, faults
``signoff run`` rch_top_g150 ``--release``   ``SIGNOFF PASS rch_top_g150: 32 passed``; N/A:       17 min
                                             rebuilt, faults
============================================ ==================================================== ==========

``lock`` passed in both clones, which stood inside the workspace. The partitions' ``--release`` runs were
made in the same clones and build folders once the partitions' figures were committed there, beside the
tops' recording runs, and the tops' once theirs were; the figure commits were then taken into the project
(``runs/signoff.csv``). The step lines are ``make_signoff_base.txt`` and ``make_signoff_grade.txt``, the
sign-off summaries ``rch_*_signoff.txt`` and ``rch_*_release.txt``, and the own checks ``checks_*.txt``,
``init_freq_*.txt``, ``handoff_*.txt`` and ``scan_xcheck_*.txt``.

Figures
-------

Sign-off's figures at the corners that it scales, and the own checks' flat figures, in ns unless named.

=========================================== ================================ ================================
Figure                                      133 MHz (7.5 ns)                 Speed grade 150 (6.667 ns)
=========================================== ================================ ================================
partition setup at slow, hold at fast       +0.704, +0.076                   +0.302, +0.056
top setup at slow, hold at fast             +0.249, +0.100                   +0.162, +0.101
flat setup at slow (cclk), hold at fast     +0.233, +0.059 (sclk0)           +0.162, +0.044 (sclk0)
flat skew at slow: sclk, cclk, rclk         0.114 to 0.128, 0.373, 0.287     0.306, 0.359, 0.261
flat skew at fast: sclk, cclk, rclk         0.064 to 0.070, 0.240, 0.301     0.142, 0.163, 0.230
insertion at slow, at most                  3.236 (sclk0)                    3.231 (sclk0)
reset release, 17,704 pins                  3 cycles                         3 cycles
static IR drop, partition / top             0.142% / 0.306%                  0.197% / 0.323%
power, partition / top (``test=workload``)  64.3 / 298.9 mW                  72.7 / 337.1 mW
words per 1,000 core cycles                 234.1                            234.2
stop and restart, core cycles               25,198                           25,197
partition utilization                       54.06%                           54.31%
partition logic cells, cell area            31,688; 569,747 um2              31,688; 573,320 um2
top cell area                               453,879 um2                      455,028 um2
channels between partitions                 41.58 um (three)                 41.58 um (three)
mutants, partition / top                    27 / 28 of 30, 20 / 18 of 20     27 / 28 of 30, 20 / 18 of 20
DRC with the extra rules, LVS, antennas     clean                            clean
=========================================== ================================ ================================

The partitions grew by 1,164 logic cells (31,688 against 30,524), from the mailboxes, the lock detector and
their synchronizers, and their utilization from 52.28% and 52.60% to 54.06% and 54.31%, within the
target's 3 points.

Stage digests and pictures
--------------------------

``digests_rch_pair.txt`` and ``digests_rch_top.txt`` are the 133 MHz build's stage digests, for
``DIGESTS=runs/release_1_3 make signoff``, and ``grade_150/`` holds the grade's, for ``GRADE=150
DIGESTS=runs/release_1_3/grade_150 make signoff``. ``handoff_grades.txt`` compares the two hand-off
packages: both levels' abstracts are equal in outline, pins, pin order, pin shapes and obstructions. The
pictures are the final layouts of both levels at both grades (``rch_*_final.png``) and the grade's top with
its units (``rch_top_g150_units.png``).

Not run or open
---------------

- The restart onto the initial values is assured every frame pair from the third sync mark, against the
  requirements' second (``requirements:restart_second_mark``), at both grades.
- The new tests run in the unit benches and the model, since the sign-off bench is locked; the mailboxes'
  surviving mutants of sign-off's bench are killed there, or proved equivalent (``mutant_92``).
- The Performance table's restart rows were not measured again for the lock detector.
- The stricter antenna deck of the closing notes and an LVS of the hand-off netlists were not run.
