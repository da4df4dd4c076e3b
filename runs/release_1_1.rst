Run release_1_1: release 1.1, the change on release 1.0.1's partition
=====================================================================

What was run
------------

Release 1.1 is commit 4b079eb. Its design, flow and change are those of commit ae1ef0b, which the run's
``make signoff`` built; the commits after it change only the top's sign-off configuration (commit fe9d8ed,
the frozen start) and add the figures that the run recorded. The run was made in a fresh clone of the
repository with ``build/`` a link to a new, empty folder, at ``THREADS=8``:

1. ``RECORD=1 THREADS=8 make signoff`` on commit 36dbc3c. Both levels of release 1.0.1 were built, the
   partition's stage digests compared with release 1.0.1's, the change applied and its bench run passed,
   but the partition's sign-off failed at ``drc`` and ``lvs``, which found no ``build/rch_pair_eco/final.gds``:
   ``make eco-pair`` did not ask for the GDS (the trial build of run ``eco_init_freq`` had made it with
   ``make eco-final``). Its other 28 groups passed, ``frozen``, ``equiv``, ``bench``, ``gatesim`` and
   ``mutants`` among them. The run was stopped, with the top's flow in its change round.
2. Commit ae1ef0b adds the GDS and the change's check to ``make eco-pair`` (and the gate-level bench run
   to ``make eco-bench``). The clone moved to it, and ``RECORD=1 THREADS=8 make signoff`` ran again in the
   same build folder. Since every stage is stamped by the content of its inputs, make reran no stage of
   release 1.0.1's partition or of the change's routing; it wrote the change's GDS, check and picture, and
   built the top from its change round on. The stage digests of both levels then matched release 1.0.1's at
   every stage, so the interrupted top is the released one.
3. The partition's recorded figures were committed as 508b24c, and ``signoff run
   signoff/rch_pair_eco.toml --release`` ran on it.
4. The top's sign-off in that command failed at ``frozen`` alone: sign-off refuses a start that equals the
   final database, and the top's database for the change is a copy of the release's, which it also took as
   equal. It was stopped; commit fe9d8ed takes the start as the released top's DEF, which the flow wrote
   from the same database, and ``signoff run signoff/rch_top_eco.toml -j 8 --record`` ran on it in the same
   clone. A ``--release`` run started beside it finished first and failed on ``record`` alone (no figures
   yet); once the figures were committed as 4b079eb, ``signoff run signoff/rch_top_eco.toml --release`` ran
   again on it.

The step lines are ``release_1_1/make_signoff.txt`` (both invocations), the sign-off summaries
``release_1_1/rch_pair_eco_signoff.txt``, ``rch_top_eco_signoff.txt``, ``rch_pair_eco_release.txt`` and
``rch_top_eco_release.txt``, and the own checks ``checks.txt``, ``scan.txt``, ``xcheck.txt`` and
``handoff_clocks.txt``. The hand-off manifest names commit ae1ef0b, clean.

Verdicts
--------

============================================ ==================================================== ==========
Step                                         Verdict                                              Time
============================================ ==================================================== ==========
flows, rch_pair (1.0.1, synthesis to views)  pass (first invocation; the second reran nothing)    2,091 s
stage digests, rch_pair and rch_top          pass: 21 and 17 stages equal to release 1.0.1's      12, 14 s
the change on the partition (``eco-pair``)   pass: 25 cells added, 51 nets reconnected, check     367 s, 35 s
                                             PASS; the GDS in the second invocation
``test=init_freq``, RTL and final netlists   pass: 40 of 40 steps as the model, 16 of 16 judged   468 s
                                             starts acquired, in both
flows, rch_top (from its change round)       pass                                                 604 s
``signoff run`` rch_pair-eco, first          ``SIGNOFF FAIL``: 28 passed; drc and lvs found no    346 s
                                             GDS
``signoff run`` rch_pair-eco ``--record``    ``SIGNOFF PASS rch_pair-eco: 30 passed``; N/A:       2,019 s
                                             rebuilt, levels, faults, record
the top with the changed partition           pass: abstract unchanged, layout streamed again      16 s
floorplan check, both levels                 pass                                                 7, 12 s
``make checks``                              pass: flat timing, clocks, reset release             642 s
``make handoff``                             pass: constraints within 1 ps, insertion within 20   691 s
                                             ps; manifest names ae1ef0b
``tests/scan/run.sh final``                  pass: 7 of 7                                         65 s
``tests/xcheck/run.sh final``                pass                                                 31 s
``signoff run`` rch_top-eco in the command   stopped after ``frozen`` failed (start equal to the  838 s
                                             final database); every other group that ended passed
``signoff run`` rch_pair-eco ``--release``   ``SIGNOFF PASS rch_pair-eco: 31 passed``; N/A:       about
                                             rebuilt, levels, faults                              17 min
``signoff run`` rch_top-eco ``--record``     ``SIGNOFF PASS rch_top-eco: 31 passed``; N/A:        about
                                             rebuilt, faults, record                              45 min
first ``--release`` of rch_top-eco           ``SIGNOFF FAIL``: 31 passed, ``record`` failed (no   about
                                             figures committed yet)                               29 min
``signoff run`` rch_top-eco ``--release``    ``SIGNOFF PASS rch_top-eco: 32 passed``; N/A:        about
                                             rebuilt, faults                                      22 min
============================================ ==================================================== ==========

Figures
-------

Every figure is from the sign-off runs named above, at the corners that sign-off scales (slow 1.12, fast
0.88 times the nominal extraction), and from ``make checks`` on the changed design inside the released
top.

============================================ =============================== ===============================
Figure                                       Release 1.0.1                   Release 1.1 (this run)
============================================ =============================== ===============================
partition setup, func slow / typ / fast      +0.696 / +1.901 / +2.216 ns     +0.696 / +1.902 / +2.216 ns
partition hold, func slow / typ / fast       +0.317 / +0.163 / +0.099 ns     +0.317 / +0.164 / +0.099 ns
partition setup, shift slow / typ / fast     +20.237 / +21.253 / +21.812 ns  the same
top setup / hold (partition views)           +0.339 / +0.091 ns              +0.339 / +0.091 ns
flat cclk setup slow / hold fast             +0.496 / +0.046 ns              +0.496 / +0.046 ns
flat skew slow: sclk, cclk, rclk             0.163-0.174, 0.284, 0.262 ns    the same
insertion (sclk0, slow)                      3.026 ns                        3.027 ns
electrical limits, both levels               met                             met
IR drop, partition / top                     0.120% / 0.252%                 0.120% / 0.252%
DRC with the extra rules, LVS, both levels   clean                           clean
partition cells (logic), area                30,524; 544,550 um2             30,524 + 25; 544,806 um2
partition utilization                        52.26%                          52.28%
mutants all, partition / top                 27 / 28 of 30                   28 / 29 of 30
coverage, partition lines / branches         100% / 100%                     100% / 99.7%
power, partition / top                       62.9 / 291.4 mW                 62.9 / 291.5 mW
============================================ =============================== ===============================

The release 1.0.1 column is from run ``release_1_0_1``, but its per-corner slacks are from ``signoff run signoff/rch_pair.toml --only
slack,electrical,clocks`` on this machine's build of release 1.0.1, whose digests equal the release's. The
partition's one missed branch is the saturating one, which only ``test=init_freq`` reaches.

Not run or open
---------------

- The top's sign-off inside ``make signoff`` failed on its frozen start, and its passing runs were made
  after it with the same command lines, as described above; ``make signoff`` now runs the fixed
  configuration.
- The change's router moves, the acquisition range and the other items of the release notes' list for
  release 1.1.
- The stricter antenna deck of the closing notes and an LVS of the hand-off package were not run.
