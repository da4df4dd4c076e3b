Run grade_150_trial: speed grade 150 at global route
====================================================

Speed grade 150 is release 1.1's function with the sample clocks and the core clock at 6.667 ns (150 MHz),
setup uncertainty 0.2 ns and hold 50 ps, the ring clock and scan shift at 40 ns, inside release 1.1's
partition outline and top outline, pins and pin order. Its sign-off configurations are
``signoff/rch_pair_g150.toml`` and ``signoff/rch_top_g150.toml``. This run makes the bench serve the grade,
builds both levels of the grade through global route, finds by class what stands between the layout and
6.667 ns, and, as a look ahead, takes round 1 through routing. The grade's sign-off and its release are the
next job.

The bench at a grade's clocks
-----------------------------

Every sample period now follows ``+period_ns`` with the bench's offsets (0, -4, +4 and -2 ps, so 7.500,
7.496, 7.504 and 7.498 ns at 7.5 ns), and the sample data change is scheduled 3.4 ns after the rise as an
event of its own, since at 6.667 ns it lands past the fall. The model writes the reference plans of both
periods (``tests/cases/CASE/exact_RUN.hex`` at 7.5 ns, unchanged, and ``exact_RUN_6667ps.hex``), and the
bench fails if no plan exists for its period (seen at 7.0 ns: ``BENCH FAIL bench: no reference
tests/cases/nominal/exact_workload_7000ps.hex``). The model computes the first sample edge after power-on
(67 at 7.5 ns, 75 at 6.667 ns), and the few waits that leave room for ring accesses, which run on the 40 ns
ring clock, keep their time in ns rather than their count of samples: two leads of ``reset_save`` and
``side_by_side``, the stops of ``por_running``, ``por_stopped`` and ``reset_core``, the hold of
``side_by_side``'s first stop of group 2 and that of ``test=init_freq`` (in ``eco/init_freq/bench.patch``).
With the hold at 300 samples, ``test=init_freq`` failed at 6.667 ns (group 2 restarted before its checks
ended) and the grade's coverage lost the release sequence meeting a stop (``rch_stop_ctrl`` lines 72 to 74).
Each of these is the same number of samples at 7.5 ns.

``scripts/bench_compare.sh`` builds the bench of two commits on release 1.1's RTL as sign-off builds it,
runs the twelve sign-off runs and ``test=init_freq`` with each, and compares the logs line by line; only the
header (which must still name the same test, case and core period), the source line of ``$finish`` and the
simulator's time and memory lines may differ. Against the bench of commit e5039f0 (release 1.1's) at 7.5 ns,
all thirteen runs gave the same words, figures and BENCH lines (``runs/grade_150_trial/bench_7p5.txt``)::

    SAME workload: 47 lines, 4 of them named as varying, BENCH PASS; words_per_kcycle 234.1, cycles 18643
    SAME stop_restart: 66 lines, 4 of them named as varying, BENCH PASS; ... gate_latency_cycles 9, stop_restart_cycles 25198
    SAME init_freq: 99 lines, 4 of them named as varying, BENCH PASS; cycles 28891
    COMPARE PASS: 13 of 13 runs the same

On altered copies of the logs (a changed figure, a delivery moved by one cycle, a deleted log, a changed
period in the header, BENCH FAIL in both) the comparison reported each and ended ``COMPARE FAIL: 8 of 13``.

At 6.667 ns on release 1.1's RTL all thirteen runs pass (``PERIOD=6.667 scripts/bench_runs.sh``,
``runs/grade_150_trial/bench_6p667.txt``), ten of the twelve sign-off runs bit for bit against the plans
of their period and group 0 of ``side_by_side``, as at 7.5 ns:

=================================== ========== ============
Figure                              7.5 ns     6.667 ns
=================================== ========== ============
``words_per_kcycle`` (at least 225) 234.1      234.2
stop and restart, core cycles       25,198     25,197
gate latency, sample cycles         9          9
first aligned data at sync mark     1 1 1 2 1  1 1 1 2 1
``test=init_freq`` loaded steps     40 of 40   40 of 40
``test=init_freq`` judged starts    16 of 16   16 of 16
=================================== ========== ============

Sign-off's groups ``lock,design,bench,coverage,mutants`` passed at both grade configurations and at both
base configurations (``runs/grade_150_trial/signoff.txt``): the grade's partition 100% of lines and 99.685%
of branches (the saturating branch of ``rch_state_store``, which only ``test=init_freq`` reaches, is the one
missed), mutants 28 of 30 and 20 of 20; the grade's top 100% and 99.79%, mutants 29 of 30 and 20 of 20; the
survivors are release 1.1's three. The base configurations read ``rtl/`` (release 1.0.1's RTL, without the
saturating branch) and reach 100% of branches.

One weakness was found at 6.667 ns: in ``reset_save`` group 2 loses frame pair 8, which the run requires.
The run passes because the plan of that period predicts the same loss and the design matches it bit for
bit, and the bit-exact runs do not apply the rule of required frame pairs. The model shows that the loss
follows where on the tape the soft reset that restores the defaults lands, not the period (at 7.5 ns a reset
120 samples later loses the same pair). Two frame pairs that the run does not require arrive with 701 and
975 bit errors at 6.667 ns.

The grade's build
-----------------

``make GRADE=150 LEVEL=...`` builds the grade. Its sources are release 1.1's: ``rtl/`` with every patch of
``eco/init_freq`` applied in a copy, ``build/grade_150``, followed by any patch of ``grade/150`` (none yet).
``rtl/`` is byte-identical to release 1.1's. The grade's period comes from ``GRADE`` in both constraints
files, its flow values from ``flow/grade_150.tcl``, and its build folders are ``build/rch_pair_g150`` and
``build/rch_top_g150``. Every build of the grade in this run was made at 8 threads, the grade's pinned
count, as is every build of release 1.1.

The top of the trial is placed around the grade's partition as it stands at global route: ``make
GRADE=150 LEVEL=rch_top BLOCK_VIEW_STAGE=7_global_route`` writes the partition's abstract and timing views
(one corner a session) from ``build/rch_pair_g150/7_global_route.odb`` with parasitics estimated from its
global routes.

The grade's top keeps release 1.1's outline, rows, port pins and macro places through its frozen start,
``grade/150/rch_top_outline.def``, which ``scripts/outline_def.tcl`` wrote from release 1.1's top database.
A clean build of the grade finds it without building release 1.1. The check that sign-off makes with it was
run once against release 1.1's own top (a scratch configuration with the base files in place of the
grade's)::

    PASS  frozen       4 of 4 items passed, 18 s
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes

How the trial was timed
-----------------------

Each level was timed on the flow's own estimate of its global routes (the wire parasitics fitted to the
extraction, scaled 1.12 at slow and 10% design margin on top, the same as the flow's repair sees), and both
levels together flat in ``sta`` with the scripts of ``make checks`` (``make grade-stage-checks``): each
level's netlist and the SPEF that ``estimate_parasitics -global_routing -spef_file`` wrote from its global
routes, one corner a session. The flat figures read about 0.35 ns better than the level's own estimate on the
interpolator's worst path (5.87 against 6.22 ns of data path), because the written SPEF carries about 6% less
load on the same nets. Both are given below. ``scripts/class_paths.tcl`` names each setup path's class by its
start and end and reports the worst of each class, with its full path in a second file.

``signoff run --early`` passed its groups at both grade configurations on the global-route databases of the
first trial and again of round 1 (the same counts), the
top with the partition's views of that stage (``-D pair_views=views_7_global_route``)::

    PASS  constrained  19 of 19 items passed           (rch_pair_g150)
    PASS  sdc          22 of 22 items passed
    PASS  exceptions   3 of 3 items passed
    SIGNOFF PARTIAL rch_pair_g150 (not signed off): 4 passed; not applicable: placement
    PASS  constrained  19 of 19 items passed           (rch_top_g150)
    PASS  sdc          25 of 25 items passed
    PASS  exceptions   3 of 3 items passed
    SIGNOFF PARTIAL rch_top_g150 (not signed off): 4 passed; not applicable: placement

First trial
-----------

Both levels were built at 6.667 ns with the release's flow and settings (commit 5437021). At placement the
partition's worst setup was +0.107 ns (sclk) and +0.199 ns (cclk), the top's +0.042 ns (cclk), with the
flow's margin of 0.1 ns. At global route, after the flow's repair, the partition stood at -0.177 ns
(TNS -0.64 ns) and the top at -0.133 ns (TNS -0.13 ns), hold +0.10 ns at both.

Two classes failed, each at a few endpoints:

- The interpolator: 5 endpoints, the top bits of ``full``, the sum of the delayed coefficient and the
  product of ``horner`` and ``mu_delayed``. Synthesis made the 14 by 7 bit product an array whose sum bits
  ripple through eight ``sg13g2_xnor2_1`` in series (about 0.27 ns each, and the kit has no stronger XNOR),
  followed by the adder's carry network: 6.22 ns of data path with 0.05 ns lost to skew.
- Sync detect: ``match_late`` of group 1's track A, a population count of the 30 bits in which the window
  differs from the mark, compared with the tolerance, about thirty levels of logic.

Every other class met at both levels and flat. The scan port path of review finding G4, ``u_pair0`` to
``scan_out[1]`` in ``func``, met with +0.108 ns: 3.644 ns of the partition's clock insertion and
clock-to-output, then 1.72 ns of buffers to the north pin where release 1.1 had 2.49 ns, since the repair
at 6.667 ns buffered the 2.6 mm route. The partition-to-top core paths, about -0.31 ns in the plan's
scaling, met with more than +1.3 ns (+1.567 ns flat after round 1); the worst core-clock path at the top is
the de-interleave memory's read into ``read_data``, +0.106 ns.

Ideas tried and dropped
-----------------------

Three changes to synthesis were judged at global route on the partition alone, in a scratch checkout, and
dropped:

============================================= ============================================================
Change                                        Result
============================================= ============================================================
Booth-encoded multipliers (``synth -booth``)  placement -0.255 ns, global route -1.19 ns (TNS -19.97 ns),
                                              34 of the 37 endpoints under +0.1 ns in the interpolator
ABC with SOP balancing (``&if -g``,           30% more cell area (652,659 against 503,989 um2), global
``&synch2``) after the mapping                route stopped on congestion (GRT-0116)
A tighter delay target for ABC                no change: the project's ABC script has no ``{D}``
(``synthesis_period`` 5.5 ns)                 placeholder, so the netlist was the same byte for byte
============================================= ============================================================

Round 1: clock arrival by design
--------------------------------

Both failing classes end in registers whose own paths have room: the interpolator's ``full`` bits launch
into the rounding and saturation with 3.5 to 4.4 ns of slack and hold 0.28 to 0.35 ns at fast, and
``match_late`` launches with 1.0 to 1.6 ns. Both ends of every path are on one clock. In the grade's
global-route stage (``flow/useful_skew.tcl``, enabled by ``useful_skew_steps`` in ``flow/grade_150.tcl``),
after the flow's setup repair, each register that still misses the setup margin gets a chain of the
clock-balancing buffer (``sg13g2_buf_4``, 0.135 ns at slow and 0.057 ns at fast) ahead of its clock pin, as
many as it needs and at most two, where the paths it launches and its hold keep the margin after the delay.
The new clock nets are routed incrementally and the setup repair runs once more. The routed database's skew
balancing (``flow/clock_balance.tcl``) counts such a register at its arrival without the chain, so that the
delay is kept rather than padded away; without a chain (the base grade) it is unchanged.

The partition's global-route stage::

    useful skew: u_track_a/u_interp/_5786_ later by 2 buffers, setup -0.151, launch 3.772, hold 0.306 ns before
    useful skew: u_track_a/u_interp/_5787_ later by 2 buffers, setup -0.114, launch 4.020, hold 0.355 ns before
    useful skew: u_track_a/u_interp/_5785_ later by 2 buffers, setup -0.066, launch 3.557, hold 0.332 ns before
    useful skew: u_track_b/u_interp/_5787_ later by 2 buffers, setup -0.041, launch 4.445, hold 0.345 ns before
    useful skew: u_track_b/u_interp/_5785_ later by 1 buffers, setup 0.007, launch 4.184, hold 0.283 ns before
    useful skew: 5 of 5 late registers
    worst slack max 0.02
    worst slack min 0.10

The top's::

    useful skew: u_group1.u_sync_a/match_late_reg later by 1 buffers, setup 0.005, launch 0.975, hold 0.317 ns before
    useful skew: u_group0.u_sync_a/match_late_reg later by 1 buffers, setup 0.059, launch 1.604, hold 0.280 ns before
    useful skew: 2 of 2 late registers
    worst slack max 0.11
    worst slack min 0.10

Nine buffers in the partition and two at the top, ringed in the pictures
(``runs/grade_150_trial/rch_pair_7_global_route.png``, ``rch_top_7_global_route.png``; the top's units in
``rch_top_units.png``, all from ``make grade-pictures``). The partition's new worst endpoint,
``u_track_b/u_interp/_5786_`` at +0.023 ns, had met the margin after the first repair and was not taken; a
second pass after the last incremental route would reach it. A first version of the step ran ahead of the
setup repair and took registers of the ACS, LMS and timing loop that the repair mends by sizing, and its
routing stopped on an inconsistent parasitics state (EST-0104) until the new clock nets were routed
incrementally; both were fixed before the run recorded here.

Class table
-----------

Worst setup slack of each class at slow, in ns, on the flow's estimate of each level and flat across both
levels, at the first trial and after round 1 (commit b3ad8f7):

========================== ================== ================== ================== ============ =========== =============
Class                      Partition, first   Partition, round 1 Top, first         Top, round 1 Flat, first Flat, round 1
========================== ================== ================== ================== ============ =========== =============
interpolator               -0.177 (5 failing) +0.023             -                  -            +0.172      +0.334
de-interleave and its SRAM -                  -                  +0.106             +0.106       +0.111      +0.111
ACS and detector           +0.066             +0.106             -                  -            +0.380      +0.380
scan ports                 above +0.10        +1.564             +0.108             +0.108       +0.383      +0.347
sync detect                -                  -                  -0.133 (1 failing) +0.114       +0.142      +0.379
LMS                        above +0.10        +0.114             -                  -            +0.440      +0.440
timing loop                above +0.10        +0.114             -                  -            +0.446      +0.446
elastic buffer SRAM        above +0.10        +0.128             -                  -            +0.128      +0.128
formatter port             -                  -                  +0.153             +0.132       +0.252      +0.252
FIR                        above +0.10        +0.334             -                  -            +0.607      +0.607
state-store SRAM           above +0.10        +0.380             -                  -            +0.384      +0.384
code strip                 -                  -                  above +0.17        +0.484       +0.662      +0.662
EB read side and glue      above +0.10        +0.639             -                  -            -           +2.962
top other                  -                  -                  above +0.17        +0.913       -           +1.095
scan chains                above +0.10        +4.645             above +0.17        +1.350       -           +1.318
reset recovery             above +0.10        +2.151             above +0.17        +2.452       +1.347      +1.347
partition to top           -                  -                  above +0.17        +1.512       -           +1.567
alignment                  -                  -                  above +0.17        +1.638       +1.861      +1.861
sample inputs              above +0.10        +1.913             above +0.17        +4.195       +4.153      +4.153
input buffer               -                  -                  above +0.17        +1.916       +2.148      +2.071
output arbiter             -                  -                  above +0.17        +2.251       +2.359      +2.359
track other                above +0.10        +2.326             -                  -            -           +2.485
stop control               above +0.10        +2.619             -                  -            +2.755      +2.755
EB write side and glue     above +0.10        +2.814             -                  -            -           +2.931
stop gate enable           above +0.10        +2.912             -                  -            +2.912      +2.912
partition registers        above +0.10        +3.152             -                  -            +3.237      +3.237
state store                above +0.10        +3.551             -                  -            +3.578      +3.578
ring                       above +0.10        +20.043            above +0.17        +17.300      -           +17.906
========================== ================== ================== ================== ============ =========== =============

The level columns at the first trial come from the path lists of that build: the partition listed every
endpoint under +0.10 ns and the top the ten worst of each clock under +0.30 ns, so a class that neither list
reached is given as a bound. The flat column of the first trial was read before the rules that separate the
scan chains, the ring, the partitions' own logic and the partition-to-top paths were added, so those
classes are left blank there (the first trial's partition-to-top figure of +1.318 ns was a scan chain path
into ``u_pair0``). Hold met at global route at both levels with the flow's 0.1 ns margin, +0.10 ns at both.

Flat across both levels at global route after round 1 (``make grade-stage-checks``, every net annotated),
worst slack in ns, the sample clocks giving the worst of the four:

================= ========= ========= ========== ==========
Clock and check   func slow func fast shift slow shift fast
================= ========= ========= ========== ==========
sclk0 to 3 setup  +0.334    +3.653    +17.180    +20.597
sclk0 to 3 hold   +0.337    +0.102    +0.337     +0.102
cclk setup        +0.111    +2.210    +19.158    +21.490
cclk hold         +0.326    +0.094    +0.326     +0.094
rclk setup        +17.906   +20.996   +17.906    +20.996
rclk hold         +0.388    +0.093    +0.388     +0.093
================= ========= ========= ========== ==========

Recovery at every one of the 16,866 reset pins met by +1.347 ns (slow, ``func``) and removal by +0.275 ns
(fast), and the four stop gates' enables by +2.912 ns setup and +1.126 ns hold.

Routed look-ahead
-----------------

To see the useful-skew chains through the routed database's clock balancing, the grade's partition of
round 1 was taken on through detailed routing, the flow's two rounds of change on the extracted routes and
the final steps (``make GRADE=150 LEVEL=rch_pair final``, 8 threads). The first attempt showed that the
balancing's move of registers off trunk nets took every leaf net that fed a chain for a trunk, and a chain's
last net for a leaf with room: 22 registers were moved onto the chains' nets, which would have given them
the intended delay too. The move now leaves the chains and their nets alone; the run was repeated from
global route (the stage reads the same file) and gave::

    eco round 1 on 8_route: setup 0.078 ns, hold 0.079 ns, 3 nets over a limit
    eco round 2 on 9_eco_1: setup 0.070 ns, hold 0.071 ns, 0 nets over a limit
    skew sclk: 0.442 ns at slow, 0.197 ns at fast
    pad sclk: 2 buffers of sg13g2_buf_4 in 1 chains
    final slow: setup 0.099 ns, hold 0.281 ns
    final fast: setup 1.457 ns, hold 0.074 ns
    Design area 738780 um^2 53% utilization.

The skew lines count each chained register at its arrival without its chain. Measured on the final
extraction at slow, the sample clock's 3,140 sinks arrive within 0.329 ns, and within 0.149 ns with the five
chained registers counted without their chains. Sign-off's timing groups on this database (``signoff run
signoff/rch_pair_g150.toml --only parasitics,slack,clocks,electrical``)::

    PASS  parasitics   3 of 3 items passed, 49 s
    PASS  electrical   19 of 19 items passed, 49 s
    PASS  slack        39 of 39 items passed, 49 s
    PASS  clocks       22 of 22 items passed, 95 s
    figures: period_ns=6.667 setup_slack_ns=0.09867 hold_slack_ns=0.074023

The grade's top was then built on the routed partition's final views, through detailed routing, the two
rounds of change and the final steps (``make GRADE=150 LEVEL=rch_top final``, 8 threads;
``runs/grade_150_trial/lookahead_rch_top_flow.txt``, picture ``rch_top_lookahead_final.png``)::

    eco round 1 on 8_route: setup 0.099 ns, hold 0.072 ns, 3 nets over a limit
    eco round 2 on 9_eco_1: setup 0.131 ns, hold 0.095 ns, 0 nets over a limit
    final slow: setup 0.164 ns, hold 0.281 ns
    final fast: setup 2.311 ns, hold 0.095 ns

Sign-off's groups ``frozen,parasitics,slack,clocks,electrical`` on it, with the committed frozen start of
release 1.1's outline (``lookahead_rch_top_signoff.txt``)::

    PASS  frozen       4 of 4 items passed, 30 s
    PASS  parasitics   3 of 3 items passed, 65 s
    PASS  electrical   19 of 19 items passed, 65 s
    PASS  slack        39 of 39 items passed, 65 s
    PASS  clocks       16 of 16 items passed, 122 s
    figures: period_ns=6.667 setup_slack_ns=0.16372 hold_slack_ns=0.094939

The own checks of ``make checks`` on both routed levels (``make grade-checks``, ``lookahead_checks.txt``)
all passed. Flat worst slack in ns:

================= ========= ========= ========== ==========
Clock and check   func slow func fast shift slow shift fast
================= ========= ========= ========== ==========
sclk0 to 3 setup  +0.402    +3.633    +17.235    +20.466
sclk0 to 3 hold   +0.247    +0.058    +0.247     +0.058
cclk setup        +0.098    +2.308    +19.147    +21.327
cclk hold         +0.281    +0.095    +0.281     +0.095
rclk setup        +17.939   +20.940   +17.939    +20.940
rclk hold         +0.366    +0.139    +0.366     +0.139
================= ========= ========= ========== ==========

Clock insertion and skew flat across both levels, at slow (fast): the sample clocks 0.329 ns (0.138) of
skew, the latest sink an interpolator register with its chain; the core clock 0.464 ns (0.211), the latest
sink ``match_late`` of group 1 with its chain; the ring clock 0.370 ns (0.184); insertion at most 3.240 ns,
against 0.6 ns and 5.1 ns. Reset release within 3 cycles of ``por_n`` in ``func``, recovery +1.358 ns and
removal +0.179 ns. The flat hold of the sample clocks at fast, +0.058 ns, is the thinnest figure.

This is a look ahead, not the grade's sign-off: equivalence, gatesim, DRC, LVS, antenna, IR drop, power and
the goals were not run on these databases.

The base grade
--------------

The grade changed files that the base grade shares: the Makefile, both constraints files, ``flow/load.tcl``,
``platform.tcl``, ``rch_pair.tcl``, ``rch_top.tcl``, ``synth.tcl``, ``views.tcl``, ``global_route.tcl`` and
``clock_balance.tcl``. Each change is inert without ``GRADE``. Release 1.0.1, the start of release 1.1, was
built again in the same tree at 8 threads beside the trial, every stage of both levels rerun since
synthesis and the later stages read the changed files, and compared with the release's stage digests
(``runs/grade_150_trial/base_digests.txt``)::

    SAME global_route: contents equal, database file differs (145e6c968bc8db7a/f503f739ef94bf48)
    PASS digests: 21 stages equal        (rch_pair)
    SAME global_route: contents equal, database file differs (26ec4a8f2f4d7467/ec370b79b3589b91)
    PASS digests: 17 stages equal        (rch_top)

The flow and constraints are those of commit 23aa192, unchanged since, and ``make`` found nothing to rerun
after the comparison. The top's first comparison failed on four stages missing from the reference, since
this build also wrote the top's timing views, which release 1.0.1's release run never made; with them set
aside every reference stage is equal.

RTL changes for the next job
----------------------------

None. Every class meets at global route after round 1 without an RTL change: the ACS recursion stays in
one sample cycle, the timing loop's latency and the cycle figures at the ports (gate within 32, reset
release within 4, aligned data from the second sync mark) are unchanged.

What was not run
----------------

- Neither grade configuration was signed off: equivalence, gatesim, DRC, LVS, antenna, IR drop, power and
  the goals were not run. The routed look-ahead ran only the sign-off groups named there.
- The class table comes from global route; the look-ahead's routed paths were read only as the worst
  figures above, not by class.
- Gatesim at 6.667 ns and ``test=init_freq`` on the final netlists at 6.667 ns were not run
  (``eco/init_freq/bench_gates.sh`` takes no period yet).
- The bench comparisons used one seed and one Verilator build for both sides.
- The first trial's level figures of classes that neither path list reached are bounds, and its flat column
  predates the rules that separate scan chains, the ring and the partitions' own logic.
- The flat figures read the SPEF written from the global routes, about 6% lighter on the nets of the
  interpolator's worst path than the flow's own estimate; they were not correlated with an extraction.
- A second pass of the useful-skew step, after the last incremental route, was not tried; it would take the
  partition's worst endpoint at global route (+0.023 ns).
