Run release_1_2: release 1.2, speed grade 150 beside release 1.1
================================================================

Release 1.2 holds two grades of one design: release 1.1 at 133 MHz, unchanged, and speed grade 150 at
6.667 ns, built anew from the same RTL in the same outlines and pins. Both release commands ran whole and
uninterrupted on this machine (15 cores), each in a fresh clone of the repository whose ``build/`` was a
link to a new, empty folder, at 8 threads, side by side:

1. Release 1.1: ``RECORD=1 THREADS=8 make signoff`` on commit 35195ec, started at 14:44 UTC.
2. Speed grade 150: ``RECORD=1 GRADE=150 make signoff`` on commit bd6ae58, started at 16:09 UTC. Two
   earlier starts of this command were stopped and do not count: the first ended at once (commit 325171b,
   ``grade_signoff.sh`` read the period under a wrong key, fixed in 2514dac), and the second (commit
   2514dac) was stopped after 48 minutes, in the top's flow, once the grade's sign-off on the look-ahead
   databases had shown that the top streamed release 1.0.1's partition layout (run ``grade_150``, fixed in
   8e4748b). Neither had reached a sign-off run.
3. The grade's recorded figures were committed as 1cf74e4 (the partition) and 77f0fbe (the top), and ``signoff run --release`` ran on both
   grade configurations in a clone of that commit whose ``build/`` was the same folder (the partition's
   with ``--out build/signoff/rch_pair_g150_release``, so that the top's sign-off kept reading the
   partition's run of the release command).

Release 1.1's command ran on commit 35195ec because it was started before the grade's changes. Of the files
that it reads, the commits up to the release commit change only ``flow/gds.tcl`` (the partition's layout
path, the same for release 1.1), ``eco/init_freq/bench_gates.sh`` (the period, 7.5 ns by default as before),
the Makefile's ``signoff`` target (the same script for release 1.1) and ``signoff/pending`` (a row of the
project's own). A later build of release 1.1 reruns its GDS stage for the first of these and gives the same
stage digests.

Verdicts
--------

============================================ ==================================================== ==========
Step                                         Verdict                                              Time
============================================ ==================================================== ==========
**Speed grade 150**                          ``GRADE=150 make signoff``, commit bd6ae58
flows, ``rch_pair_g150``, to views           pass                                                 2,466 s
floorplan check, partition                   pass (utilization 52.60%)                            14 s
``test=init_freq`` at 6.667 ns, RTL and      pass: 40 of 40 steps as the model, 16 of 16 judged   186 s,
final netlist                                starts acquired, in both                             592 s
flows, ``rch_top_g150``                      pass                                                 2,663 s
``signoff run`` rch_pair_g150 ``--record``   ``SIGNOFF PASS rch_pair_g150: 28 passed``; N/A:      2,733 s
                                             lock, frozen, rebuilt, levels, faults, record
stage digests, both levels                   written (21 and 17 stages)                           14, 16 s
floorplan check, top                         pass                                                 12 s
``make checks`` in the grade's copy          pass: flat timing, clocks, reset release             715 s
``make grade-classes``                       pass (tables below)                                  311 s
``make handoff``                             pass: constraints within 1 ps, insertion within 20   682 s
                                             ps; manifest names bd6ae58
scan shift, four-state check                 pass, pass                                           59, 30 s
``signoff run`` rch_top_g150 ``--record``    ``SIGNOFF PASS rch_top_g150: 30 passed``; N/A: lock, 2,617 s
                                             rebuilt, faults, record
the whole command                            ``signoff flow, grade 150: 17 passed, 0 failed``     8,651 s
``signoff run`` rch_pair_g150 ``--release``  ``SIGNOFF PASS rch_pair_g150: 30 passed``; N/A:      565 s
                                             frozen, rebuilt, levels, faults
``signoff run`` rch_top_g150 ``--release``   ``SIGNOFF PASS rch_top_g150: 32 passed``; N/A:       478 s
                                             rebuilt, faults
**Release 1.1**                              ``make signoff``, commit 35195ec
flows, ``rch_pair`` (1.0.1)                  pass                                                 2,457 s
stage digests against release 1.0.1          pass: 21 and 17 stages equal                         26, 17 s
the change (``eco-pair``, ``eco-top``)       pass                                                 575, 21 s
``test=init_freq`` at 7.5 ns (``eco-bench``) pass at RTL and on the change's netlist              815 s
flows, ``rch_top`` (1.0.1)                   pass                                                 3,223 s
``signoff run`` rch_pair-eco ``--record``    ``SIGNOFF PASS rch_pair-eco: 29 passed``; N/A: lock, 3,875 s
                                             rebuilt, levels, faults, record
floorplan check, both levels                 pass, pass                                           14, 30 s
``make checks``, ``make handoff``            pass, pass                                           1,318 s,
                                                                                                  1,257 s
scan shift, four-state check                 pass, pass                                           110, 34 s
``signoff run`` rch_top-eco ``--record``     ``SIGNOFF PASS rch_top-eco: 30 passed``; N/A: lock,  4,029 s
                                             rebuilt, faults, record
the whole command                            ``signoff flow: 15 passed, 0 failed``                11,000 s
============================================ ==================================================== ==========

``lock`` was not applicable in the two release clones, which stood where sign-off could not find the
locked files; the ``--release`` runs were made in a clone inside the workspace, where it passed, as it does
in the project's tree at all six configurations. ``record`` writes the figures and compares nothing in a
recording run. Release 1.1's recorded figures were written again unchanged (``runs/signoff.csv`` did not
change). The step lines are ``release_1_2/grade_150_make_signoff.txt`` and
``release_1_1_make_signoff.txt``, the sign-off summaries ``rch_pair_g150_signoff.txt``,
``rch_top_g150_signoff.txt``, ``rch_pair_g150_release.txt``, ``rch_top_g150_release.txt``,
``release_1_1_rch_pair_eco_signoff.txt`` and ``release_1_1_rch_top_eco_signoff.txt``, and the own checks
``grade_150_checks.txt``, ``grade_150_handoff.txt``, ``grade_150_scan_xcheck.txt``,
``grade_150_init_freq.txt``, ``release_1_1_checks.txt``, ``release_1_1_handoff.txt`` and
``release_1_1_init_freq.txt``. ``handoff_grades.txt`` compares the two packages.

Figures
-------

Sign-off's figures at the corners that it scales, and the own checks' flat figures, in ns unless named.
Release 1.1's figures of this run equal those of run ``release_1_1``.

=========================================== ================================ ================================
Figure                                      Release 1.1 (7.5 ns)             Speed grade 150 (6.667 ns)
=========================================== ================================ ================================
partition setup at slow, hold at fast       +0.696, +0.099                   +0.099, +0.074
top setup at slow, hold at fast             +0.339, +0.091                   +0.164, +0.095
flat setup at slow (cclk), hold at fast     +0.496, +0.046                   +0.098, +0.058 (sclk0)
flat skew at slow: sclk, cclk, rclk         0.163 to 0.174, 0.284, 0.262     0.329, 0.464, 0.370
flat skew at fast: sclk, cclk, rclk         0.080 to 0.085, 0.160, 0.271     0.138, 0.211, 0.184
insertion at slow, at most                  3.027 (sclk0)                    3.240 (sclk0)
reset release, 16,866 pins                  3 cycles                         3 cycles
static IR drop, partition / top             0.120% / 0.252%                  0.143% / 0.233%
power, partition / top (``test=workload``)  62.9 / 291.5 mW                  71.2 / 330.1 mW
words per 1,000 core cycles                 234.1                            234.2
stop and restart, core cycles               25,198                           25,197
partition utilization                       52.28%                           52.60%
partition cells (logic), cell area          30,524 + 25; 544,806 um2         30,524; 549,333 um2
top cell area                               442,126 um2                      442,763 um2
mutants, partition / top                    28 / 29 of 30, 20 / 20           28 / 29 of 30, 20 / 20
DRC with the extra rules, LVS, antennas     clean                            clean
=========================================== ================================ ================================

The grade's class tables, its own checks and its layout pictures are in run ``grade_150``; the class tables
and flat figures of this run equal those of the look-ahead databases line for line.

Stage digests
-------------

``runs/release_1_2/digests_rch_pair.txt`` and ``digests_rch_top.txt`` are the grade's stage digests from
this run, for ``GRADE=150 DIGESTS=runs/release_1_2 make signoff``. Against the look-ahead databases of run
``grade_150`` (built by the same flow files, on the same machine, at 8 threads, in another clone) the top's
17 stages are all equal, and the partition's 21 stages are equal except its typical timing view, in which
``write_timing_model`` wrote two arcs of one pin (to ``smp_clk`` and to ``ring_clk``) in the other order,
with the same values. A later comparison may therefore name ``views_typ`` of the partition while the
layout is the same; the cause in the tool was not looked for.

Not run or open
---------------

- The restart onto the initial values delivers every frame pair from the third sync mark after it, against
  the requirements' second (``requirements:restart_second_mark``, run ``grade_150``), at both grades.
- The stricter antenna deck of the closing notes and an LVS of the hand-off netlists were not run for
  either grade.
- Release 1.1 was not given ``signoff run --release`` in this run; its release runs are run ``release_1_1``.
