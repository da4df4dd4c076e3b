Run release_1_0_1: release 1.0.1, built twice
=============================================

What was run
------------

Release 1.0.1 is commit 9e4b838. Its design, constraints and flow are those of commit 24d5061 (the RTL
frozen at commit 7344e57, as in release 1.0); 9e4b838 and the commit before it add only the figures and
stage digests that build a recorded. Two builds of commit 24d5061 were made, each in a fresh clone of the
repository with ``build/`` a link to a new, empty folder, at ``THREADS=8``, side by side on one machine:

1. Build a: ``RECORD=1 THREADS=8 make signoff``: both levels from RTL to GDS, ``signoff run`` on each level
   with ``--record``, the floorplan check of both levels, the stage digests of both levels, ``make
   checks``, ``make handoff``, ``tests/scan/run.sh final`` and ``tests/xcheck/run.sh final``.
2. Build b: in the second clone, the flow targets that ``make signoff`` runs (``make LEVEL=rch_pair final
   views picture-final``, then ``make LEVEL=rch_top final picture-final``), beside build a's flows and at a
   lower scheduling priority. Once build a had recorded the partition's figures, they and build a's stage
   digests were committed as 0e0614e; the second clone moved to it (a change to files under ``runs/``
   only, so no stage's inputs changed and make reran none) and ran ``DIGESTS=runs/release_1_0_1 THREADS=8
   make signoff``, which compares both levels' stage digests with build a's and runs sign-off without
   ``--record``, so that ``record`` compares its figures with build a's. Once build a had recorded the
   top's figures (commit 9e4b838), the second clone moved to 9e4b838, again a change to
   ``runs/signoff.csv`` only. Its top sign-off had begun 77 seconds before that commit and 4 minutes
   before the move. Its ``record`` item, which runs last, passed; against release 1.0's figures it would
   have failed on the count of excepted endpoints (13,506 against 13,558), as it failed on the rebuild of
   release 1.0, so it read build a's.
3. On commit 9e4b838, with build a's clone clean and its build: ``signoff run signoff/rch_pair.toml --release``
   and then ``signoff run signoff/rch_top.toml --release``, each with its own ``--out``.

Build a's step lines are ``release_1_0_1/make_signoff_a.txt`` and build b's
``release_1_0_1/make_signoff_b.txt``; the sign-off summaries are ``release_1_0_1/rch_pair_signoff_a.txt``,
``rch_top_signoff_a.txt``, ``rch_pair_signoff_b.txt`` and ``rch_top_signoff_b.txt``, the release runs'
``rch_pair_release.txt`` and ``rch_top_release.txt``, and the own checks of build a ``checks.txt``,
``scan.txt`` and ``xcheck.txt``.
The stage digests of build a are ``release_1_0_1/digests_rch_pair.txt`` and ``digests_rch_top.txt``, and
the comparison of build b with them ``release_1_0_1/digests_compare_b.txt``. The hand-off manifest of build
a names commit 24d5061, clean, and build b's commit 0e0614e. The two packages differ only in the dates that
their files carry: the GDS files compare equal with their time stamps zeroed, and every other file equal
without its date line.

Verdicts
--------

============================================ ==================================================== ==========
Step                                         Verdict                                              Time
============================================ ==================================================== ==========
a: flows, rch_pair (synthesis to GDS, views) pass                                                 2,064 s
a: flows, rch_top (synthesis to GDS)         pass                                                 2,978 s
a: ``signoff run`` rch_pair ``--record``     ``SIGNOFF PASS rch_pair: 29 passed``; N/A: frozen,   3,519 s
                                             rebuilt, levels, faults, record
a: ``signoff run`` rch_top ``--record``      ``SIGNOFF PASS rch_top: 30 passed``; N/A: frozen,    3,135 s
                                             rebuilt, faults, record
a: floorplan check, both levels              pass                                                 26 s
a: stage digests, both levels                written                                              27 s
a: ``make checks``                           pass: flat timing, clocks, reset release             792 s
a: ``make handoff``                          pass: constraints within 1 ps, insertion within 20   760 s
                                             ps
a: ``tests/scan/run.sh final``               pass: 7 of 7 (all 19 chains of the top, 6 of the     88 s
                                             partition)
a: ``tests/xcheck/run.sh final``             pass                                                 33 s
a: ``signoff run`` rch_pair ``--release``    ``SIGNOFF PASS rch_pair: 30 passed``; N/A: frozen,   482 s
                                             rebuilt, levels, faults
a: ``signoff run`` rch_top ``--release``     ``SIGNOFF PASS rch_top: 31 passed``; N/A: frozen,    582 s
                                             rebuilt, faults
b: flows, both levels                        pass: built from 24d5061 beside build a; under       10 s, 20 s
                                             ``make signoff`` on 0e0614e make reran no stage
b: stage digests against build a's           pass: 21 stages of rch_pair and 17 of rch_top equal  39 s
b: ``signoff run`` rch_pair                  ``SIGNOFF PASS rch_pair: 30 passed``, ``record`` 24  2,522 s
                                             of 24 figures within 2%; N/A: frozen, rebuilt,
                                             levels, faults
b: ``signoff run`` rch_top                   ``SIGNOFF PASS rch_top: 31 passed``, ``record`` 24   3,211 s
                                             of 24 figures within 2%; N/A: frozen, rebuilt,
                                             faults
b: floorplan check, both levels              pass                                                 30 s
b: ``make checks``                           pass, the same report as build a's                   796 s
b: ``make handoff``                          pass, both checks                                    784 s
b: scan shift and four-state check           pass, 7 of 7 scan cases and the four-state check     95 s
============================================ ==================================================== ==========

At a release of over 10,000 cells sign-off leaves the kit's extra DRC rules out; both recording runs of
build a and build b's sign-off ran them. The N/A items judge nothing in this project: no frozen region, no
committed view to compare with a rebuilt one, no fault of the project's own, and ``record`` on a recording
run, which writes the figures instead of comparing them. ``signoff/pending`` was empty, and the project has
no ``tb/pending``.

Stage digests
-------------

Build b's digests equal build a's at every stage of both levels: 21 stage outputs of the partition (the
synthesized netlist, every stage database, the extractions, the final netlist, the GDS and the abstract
and three timing views) and 17 of the top. At each level the global route stage's database file differed
while its instances, connectivity, pin order, wires and guides agreed, and the detailed-route database
that follows it was the same byte for byte; the comparison notes this and passes (see the record "Rebuilds
of release 1.0: where two builds parted, and skew by design").

Figures
-------

Slow is 1.08 V and 125 C, typical 1.20 V and 25 C, fast 1.32 V and -40 C, with the nominal extraction
scaled as sign-off scales it (1.12, 1.0 and 0.88 times the capacitance). From build a; build b's sign-off
gave the same figures and items at both levels (only the folder names in two items differ), and its own
checks the same report.

============================================== ========================= =========================
Figure                                         rch_pair                  rch_top
============================================== ========================= =========================
setup slack, func, slow / typical / fast       +0.696 / +1.901 / +2.216  +0.339 / +2.297 / +3.032
hold slack, func, slow / typical / fast        +0.317 / +0.163 / +0.099  +0.251 / +0.159 / +0.091
setup slack, shift, slow                       +20.237                   +16.364
hold slack, shift, fast                        +0.099                    +0.091
clock slew at registers, typical (limit 150)   42.8 ps                   133.6 ps
power (sign-off's workload)                    62.87 mW                  291.44 mW with partitions
static IR drop (limit 1.5%)                    0.120%                    0.252%
cell area                                      544,550 um2               442,126 um2
utilization of the core                        52.26%                    80.31% (partitions counted)
wire length                                    1,223,500 um              1,400,900 um
DRC with the extra rules, LVS, antennas        clean                     clean
line and branch coverage                       100%, 100%                100%, 100%
mutants, all and control                       27 of 30, 20 of 20        28 of 30, 20 of 20
============================================== ========================= =========================

The worst paths, as sign-off reported them (``release_1_0_1/*_worst_*.txt``):

- ``rch_pair`` setup, slow: +0.696 ns from ``u_track_b/u_interp/_5768_`` to ``u_track_b/u_interp/_5786_``
  in the interpolator, on sclk.
- ``rch_pair`` hold, fast: +0.099 ns from ``u_stop_ctrl/_346_`` to ``u_track_a/u_fir2d/_5106_``, on sclk.
- ``rch_top`` setup, slow: +0.339 ns from ``u_pair0`` to the port ``scan_out[1]`` in func, whose budget the
  constraints keep at 0.5 ns of the period because the chains end on the ports in func too.
- ``rch_top`` hold, fast: +0.091 ns from ``u_group2.u_sync_b/head[0]_reg`` to ``head[2]_reg``, on cclk.

Own checks (``make checks``, both levels flat, every net annotated, ``release_1_0_1/checks.txt``):

============================ ============================== ==============================
Figure                       Slow                           Fast
============================ ============================== ==============================
flat setup, func             +0.496 ns (cclk)               +3.095 ns (cclk)
flat hold, func              +0.242 ns (cclk)               +0.046 ns (cclk)
flat setup, shift            +17.277 ns                     +20.462 ns
skew sclk0..3, cclk, rclk    0.163 to 0.174, 0.284, 0.262   0.080 to 0.085, 0.160, 0.271
longest insertion            3.026 ns (sclk0)               1.325 ns (sclk0)
recovery, removal (func)     +2.210, +0.825 ns              +5.386, +0.281 ns
stop gate setup, hold (func) +3.909, +2.685 ns              +5.906, +1.061 ns
============================ ============================== ==============================

Reset release: 3 cycles at every one of 16,866 reset pins in func. Scan: every chain of both levels
shifted with no mismatch and no unknown (``release_1_0_1/scan.txt``). Four-state check: no unknown control
value after reset. Hand-off: every hand-off SDC gives the project's worst slack per path group within 1 ps
(``release_1_0_1/handoff_sdc_compare.txt``), and every timing view's clock insertion lies within 0.1 ps of
the flat run (``release_1_0_1/handoff_clocks.txt``).

Skew. In the second change round the top's core clock ranged over 0.526 ns at slow (0.278 at fast) and its
ring clock over 0.623 ns (0.354); three chains of five buffers in all went ahead of the partitions' core
clock branch (``delaybuf_0_cclk``, 2) and two early subtrees of the top's register tree
(``clkbuf_2_2_0_core_clk_regs``, 848 sinks, 2; ``clkbuf_3_7_0_core_clk_regs``, 390 sinks, 1), and two
chains ahead of the top's own ring registers (``delaybuf_0_rclk``, 2) and ``u_pair1``'s ring clock pin (3).
The estimate after the chains was 0.268 and 0.264 ns; the flat check gives 0.284 and 0.262 ns. In the
partition, one chain of two went ahead of the gated tree's root (``clkbuf_0_smp_clk``, 3,084 sinks), which
took its sample clock from 0.467 to 0.238 ns estimated and 0.175 ns in the flat check. The flat hold slack
of the core clock at fast is +0.046 ns, against +0.101 in release 1.0: the round's hold repair, which aims
at 0.1 ns, works on the first round's extraction with the chains' nets unextracted.

Stop and restart (``test=stop_restart``): 25,198 core cycles; the longest gate latency 9 sample cycles;
first aligned data at sync mark 1 for group 0 (both stops), 1 for group 1, 2 for group 2 and 1 for
group 3. The same FIGURE lines came from the RTL bench and from each level's gate-level runs on the final
netlists (``gatesim`` at both levels).

Pictures
--------

.. image:: release_1_0_1/rch_top_final.png

.. image:: release_1_0_1/rch_top_units.png

.. image:: release_1_0_1/rch_pair_final.png

What was not run
----------------

- Build b was made on the same machine as build a, beside it. A build on another machine has not been
  compared with these digests; ``make digest-compare DIGESTS=runs/release_1_0_1`` on it is the check.
- LVS of the hand-off netlists with supply pins against the hand-off GDS is not part of ``make handoff``;
  sign-off's LVS ran on each level's own layout and netlist.
- The stricter antenna deck that the sign-off notes name for IHP was not run on the top's GDS.
- Sign-off's notes list what each check left out; the release notes gather them.

