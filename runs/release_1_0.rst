Run release_1_0: closing run and release 1.0
============================================

What was run
------------

The closing run of the closure work and the release run of release 1.0 are one run, made in a fresh clone
of the repository, with ``build/`` a link to a new, empty folder. Release 1.0 is commit 17447a1, which
holds the design and flow of commit 3fd3b96 and the figures recorded here:

1. ``RECORD=1 THREADS=8 make signoff``: both levels from RTL to GDS (synthesis, floorplan, power grid,
   placement, scan, clock trees, routing, the two-round change on the routed database, extraction, GDS,
   the partition's timing views), then ``signoff run`` on each level with ``--record``, the floorplan
   check of both levels, ``make checks``, ``make handoff``, ``tests/scan/run.sh final`` and
   ``tests/xcheck/run.sh final``. The partition's sign-off ran beside the top's flow, and the own checks,
   hand-off, scan shift and four-state check beside the top's sign-off.
2. The figures that step 1 recorded were committed as 17447a1, which differs from 3fd3b96 only in
   ``runs/signoff.csv``.
3. On 17447a1, with the clone's tree clean and the same build folder, ``signoff run
   signoff/rch_pair.toml --release`` and then ``signoff run signoff/rch_top.toml --release``.

The step lines of step 1 are ``release_1_0/make_signoff.txt``, the sign-off summaries
``release_1_0/rch_pair_signoff.txt`` and ``release_1_0/rch_top_signoff.txt``, the release runs'
``release_1_0/rch_pair_release.txt`` and ``release_1_0/rch_top_release.txt``, and the own checks
``release_1_0/checks.txt``, ``scan.txt`` and ``xcheck.txt``. The hand-off's manifest names commit 3fd3b96
with ``-dirty``, because the recording had already rewritten ``runs/signoff.csv`` in the clone when the
hand-off step ran.

Verdicts
--------

================================================== =============================================== ========
Step                                               Verdict                                         Time
================================================== =============================================== ========
flows, rch_pair (synthesis to GDS and views)       pass                                            1,148 s
flows, rch_top (synthesis to GDS)                  pass                                            1,290 s
``signoff run signoff/rch_pair.toml --record``     ``SIGNOFF PASS rch_pair: 29 passed``; N/A:      1,921 s
                                                   frozen, rebuilt, levels, faults, record
``signoff run signoff/rch_top.toml --record``      ``SIGNOFF PASS rch_top: 30 passed``; N/A:       2,457 s
                                                   frozen, rebuilt, faults, record
floorplan check, both levels                       pass                                            22 s
``make checks``                                    pass: flat timing, clocks, reset release        639 s
``make handoff``                                   pass: 33 files, constraints and insertion       650 s
                                                   checks
``tests/scan/run.sh final``                        pass: 7 of 7 (all 19 chains of the top, 6 of    56 s
                                                   the partition)
``tests/xcheck/run.sh final``                      pass                                            28 s
``signoff run signoff/rch_pair.toml --release``    ``SIGNOFF PASS rch_pair: 30 passed``; N/A:      7 min
                                                   frozen, rebuilt, levels, faults
``signoff run signoff/rch_top.toml --release``     ``SIGNOFF PASS rch_top: 31 passed``; N/A:       9 min
                                                   frozen, rebuilt, faults
================================================== =============================================== ========

The release runs apply the release bars, under which nothing may be open, and compare the figures with
``runs/signoff.csv`` (``record`` passed at both levels). At a release of over 10,000 cells sign-off leaves
the kit's extra DRC rules out; the recording runs of step 1 ran them and passed. The N/A items judge nothing
in this project: no frozen region, no committed view to compare with a rebuilt one, no fault of the
project's own, and ``record``, which writes the figures instead of comparing them on a recording run. The
partition has no hardened block below it, so its ``levels`` is N/A; the top's passes on the partition's run.
``signoff/pending`` was empty, and the project has no ``tb/pending``.

Figures
-------

Slow is 1.08 V and 125 C, typical 1.20 V and 25 C, fast 1.32 V and -40 C, with the nominal extraction
scaled as sign-off scales it (1.12, 1.0 and 0.88 times the capacitance).

============================================== ========================= =========================
Figure                                         rch_pair                  rch_top
============================================== ========================= =========================
setup slack, func, slow / typical / fast       +0.803 / +1.906 / +2.221  +0.314 / +2.263 / +2.995
hold slack, func, slow / typical / fast        +0.337 / +0.205 / +0.105  +0.271 / +0.166 / +0.101
setup slack, shift, slow                       +20.336                   +16.339
hold slack, shift, fast                        +0.105                    +0.101
clock slew at registers, typical (limit 150)   33.7 ps                   119.9 ps
power (sign-off's workload)                    62.87 mW                  291.58 mW with partitions
static IR drop (limit 1.5%)                    0.133%                    0.243%
logic cells after synthesis, registers         30,524, 3,387             19,435, 3,318
placed cells, cell area                        35,217, 544,690 um2       25,189, 442,503 um2
utilization of the core                        52.27%                    80.31% (partitions counted)
die                                            1,883.04 x 797.58 um      2,475.84 x 3,428.46 um
wire length                                    1,225,299 um              1,426,720 um
DRC with the extra rules, LVS, antennas        clean                     clean
line and branch coverage                       100%, 100%                100%, 100%
mutants, all and control                       27 of 30, 20 of 20        28 of 30, 20 of 20
============================================== ========================= =========================

The worst paths, as sign-off reported them (``release_1_0/*_worst_*.txt``):

- ``rch_pair`` setup, slow: +0.803 ns from ``u_track_a/u_interp/_5752_`` in the interpolator, on sclk.
- ``rch_pair`` hold, fast: +0.105 ns from ``_2467_`` to the elastic buffer memory ``u_eb_sram/u_sram``.
- ``rch_top`` setup, slow: +0.314 ns from ``u_pair0`` to the port ``scan_out[1]`` in func, whose budget
  the constraints keep at 0.5 ns of the period because the chains end on the ports in func too.
- ``rch_top`` hold, fast: +0.101 ns from ``u_group0.u_strip_a/word[21]_reg``, on cclk.

Own checks (``make checks``, both levels flat, every net annotated):

============================ ============================== ==============================
Figure                       Slow                           Fast
============================ ============================== ==============================
flat setup, func             +0.441 ns (cclk)               +2.964 ns
flat hold, func              +0.271 ns                      +0.101 ns (cclk)
flat setup and hold, shift   +17.569, +0.271 ns             +20.682, +0.101 ns
skew sclk0..3, cclk, rclk    0.441, 0.502, 0.560 ns         0.196, 0.277, 0.386 ns
longest insertion            3.149 ns (sclk0)               1.371 ns
recovery, removal (func)     +2.687, +0.647 ns              +5.538, +0.214 ns
stop gate setup, hold (func) +3.881, +2.761 ns              +5.846, +1.137 ns
============================ ============================== ==============================

Reset release: 3 cycles at every one of 16,866 reset pins in func. Scan: every chain of both levels
shifted with no mismatch and no unknown (``release_1_0/scan.txt``). Four-state check: no unknown control
value after reset. Hand-off: every hand-off SDC gives the project's worst slack per path group within 1 ps
(``release_1_0/handoff_sdc_compare.txt``), and every timing view's clock insertion lies within 0.1 ps of the
flat run (``release_1_0/handoff_clocks.txt``).

The ring-clock skew of 0.560 ns has 40 ps of margin. The change on the routed database estimated the ring
range at 0.545 ns (the partitions' pins plus their slow view's insertion, against the top's registers),
which is under its threshold of 0.55 ns for aligning the groups, so it added no delay on this build.
Its threshold rests on an estimate that misses the flat figure by 15 ps here and by up to 0.2 ns on earlier
builds; see the release notes.

Stop and restart (``test=stop_restart``): 25,198 core cycles; the longest gate latency 9 sample cycles;
first aligned data at sync mark 1 for group 0 (both stops), 1 for group 1, 2 for group 2 and 1 for
group 3. The same FIGURE lines came from the RTL bench and from each level's gate-level runs on the final
netlists, four seeds each (``gatesim`` at both levels).

Pictures
--------

.. image:: release_1_0/rch_top_final.png

.. image:: release_1_0/rch_top_units.png

.. image:: release_1_0/rch_pair_final.png

What was not run
----------------

- LVS of the hand-off netlists with supply pins against the hand-off GDS is not part of ``make handoff``;
  sign-off's LVS ran on each level's own layout and netlist.
- The stricter antenna deck that the sign-off notes name for IHP (diodes that only a higher metal joins)
  was not run on the top's GDS. Sign-off's antenna check of the top could not see the partition's inputs,
  whose flow abstract has no antenna areas; the flow places a diode beside each of them.
- Sign-off's notes list what each check left out; ``doc/release_notes.rst`` gathers them.
