Runs
====

One row per run that decided something. Timing is at the slow corner (1.08 V, 125 C) with 5% derates and
the specification's uncertainty, mode ``func``, clocks ideal (no tree yet). Cell area is the placed standard
cells without macros.

======= ========== ============ ============= ======== ======= ========== ========= ======= ==============
Run     Level      Stage        Clock         WNS (ns) TNS     Hold (ns)  Overflow  DRC     Area (um2)
======= ========== ============ ============= ======== ======= ========== ========= ======= ==============
trial   rch_pair   placement    sclk          +0.727   0       not run    not run   not run 502,859
trial   rch_pair   placement    cclk          +0.966   0       not run    not run   not run
trial   rch_pair   placement    rclk          +20.211  0       not run    not run   not run
trial   rch_top    placement    sclk0 to 3    +2.404   0       not run    not run   not run 391,611
trial   rch_top    placement    cclk          +0.134   0       not run    not run   not run
trial   rch_top    placement    rclk          +16.639  0       not run    not run   not run
first   rch_pair   final        all           +0.698   0       +0.072     0         pass    540,417
first   rch_top    final        cclk          +0.522   0       +0.100     0         running 435,643
first   rch_top    final        rclk          +16.068  0       met        0         running
second  rch_pair   final        all           +0.697   0       +0.081     0         pass    540,551
second  rch_top    final        cclk          -0.708   -8.932  +0.041     0         pass    437,490
third   rch_pair   final        all           +0.683   0       +0.051     0         pass    546,067
third   rch_top    final        all           +0.121   0       +0.086     0         pass    443,156
release rch_pair   final        all           +0.803   0       +0.105     0         pass    544,690
release rch_top    final        all           +0.314   0       +0.101     0         pass    442,503
1.0.1   rch_pair   final        all           +0.696   0       +0.099     0         pass    544,550
1.0.1   rch_top    final        all           +0.339   0       +0.091     0         pass    442,126
eco     rch_pair   change       all           +0.696   0       +0.099     0         pass    544,806
1.1     rch_pair   change       all           +0.696   0       +0.099     0         pass    544,806
1.1     rch_top    final        all           +0.339   0       +0.091       0         pass    442,126
g150-1  rch_pair   global route all           -0.177   -0.64   +0.10      0         not run not read
g150-1  rch_top    global route all           -0.133   -0.13   +0.10      0         not run not read
g150-2  rch_pair   global route all           +0.023   0       +0.10      0         not run not read
g150-2  rch_top    global route all           +0.106   0       +0.10      0         not run not read
g150-r  rch_pair   final        all           +0.099   0       +0.074     0         not run not read
g150-r  rch_top    final        all           +0.164   0       +0.095     0         not run not read
g150    rch_pair   final        all           +0.099   0       +0.074     0         pass    549,333
g150    rch_top    final        all           +0.164   0       +0.095     0         not run not read
1.2     rch_pair   final        all           +0.099   0       +0.074     0         pass    549,333
1.2     rch_top    final        all           +0.164   0       +0.095     0         pass    442,763
1.3     rch_pair   final        all           +0.704   0       +0.076     0         pass    569,747
1.3     rch_top    final        all           +0.249   0       +0.100     0         pass    453,879
1.3-150 rch_pair   final        all           +0.302   0       +0.056     0         pass    573,320
1.3-150 rch_top    final        all           +0.162   0       +0.101     0         pass    455,028
1.4-gr  rch_top    global route all           +0.087   0       not run    not run   not run not read
1.4     rch_pair   final        all           +0.673   0       +0.086     0         pass    576,758
1.4     rch_top    final        all           +0.346   0       +0.097     0         pass    546,673
1.4-150 rch_pair   final        all           +0.148   0       +0.062     0         pass    580,376
1.4-150 rch_top    final        all           -0.167   -0.167  +0.099     0         pass    547,860
1.5     rch_pair   final        all           +0.927   0       +0.068     0         pass    578,139
1.5     rch_top    final        all           +0.241   0       +0.100     0         pass    597,774
1.5-150 rch_pair   final        all           +0.153   0       +0.098     0         pass    580,813
1.5-150 rch_top    final        all           +0.209   0       +0.097     0         pass    598,324
1.6     rch_pair   final        all           +0.861   0       +0.085     0         pass    581,403
1.6     rch_top    final        all           +0.318   0       +0.099     0         pass    605,984
1.6-150 rch_pair   final        all           +0.106   0       +0.027     0         pass    582,695
1.6-150 rch_top    final        all           +0.250   0       +0.101     0         pass    606,383
======= ========== ============ ============= ======== ======= ========== ========= ======= ==============

Records: :doc:`trial` (the first full-size synthesis and placement of both levels), :doc:`first_pass`
(``first`` in the table: both levels routed to GDS and signed off with every miss listed),
:doc:`second_pass` (``second``: the whole sign-off as one command, ``make signoff``) and :doc:`closure`
(``third``: run ``third_pass`` after the closure work on setup, wire estimates, the routed-database change,
the bit-exact bench and the hand-off package; both levels fail on clock trees) and :doc:`release_1_0`
(``release``: the closing run from an empty build folder and the release runs of release 1.0; SIGNOFF PASS
at both levels), :doc:`rebuild` (runs ``rebuild``, ``repeat`` and ``skew_trial``: two builds of release
1.0's commit that parted at the floorplan, the stage repeats that found why, two builds of the fixed flow,
and the first build with skew closed by design) and :doc:`release_1_0_1` (``1.0.1``: build a of the release
run of release 1.0.1, built twice to the same stage digests; SIGNOFF PASS at both levels), :doc:`eco_init_freq`
(``eco``: the change of release 1.1 on release 1.0.1's routed partition, its patch, checks and bench run)
and :doc:`release_1_1` (``1.1``: the release run of release 1.1; SIGNOFF PASS at both levels), and
:doc:`grade_150_trial` (``g150-1`` and ``g150-2``: speed grade 150 at 6.667 ns, the first trial and round 1,
each level on the flow's own estimate of its global routes with the clock trees built; ``g150-r``: round 1
routed as a look ahead, sign-off's slack; the bench at the grade's clocks), :doc:`grade_150` (``g150``:
every sign-off group and own check on the look-ahead databases, the fix of the top's partition layout, the
class tables on the final extraction and the soft reset onto the initial values) and :doc:`release_1_2`
(``1.2``: the release run of release 1.2, speed grade 150 from a clean checkout beside release 1.1's
command; the grade's figures are sign-off's at 6.667 ns) and :doc:`release_1_3` (``1.3`` and ``1.3-150``:
the release run of release 1.3, both grades built anew from the RTL after four faults of release 1.2 were
mended; sign-off's figures at 7.5 and 6.667 ns) and :doc:`release_1_4` (``1.4-gr``: the grade's top at
global route with the new track alignment, on the partition's global-route views, after repair;
``1.4`` and ``1.4-150``: the release run of release 1.4, both grades built anew after three faults of
release 1.3 were mended; the grade's top misses one output budget, ``scan_out[2]``, by 0.167 ns) and
:doc:`release_1_5` (``1.5`` and ``1.5-150``: the release run of release 1.5, both grades built anew after
two faults of release 1.4 and one of the first mend were mended; SIGNOFF PASS at both levels at both
grades, the tops without ``--release``) and :doc:`release_1_6` (``1.6`` and ``1.6-150``: the release run
of release 1.6, both grades built anew after two faults of release 1.5 were mended, the grade's partition
with area recovery; SIGNOFF PASS at both levels at both grades, recorded and with ``--release``). For ``first``, ``second``, ``third``, ``release``, ``1.0.1``, ``eco`` and ``1.1``, clocks are propagated and DRC is the
kit's deck with the extra rules. The top's figures are the flat timing across both levels for ``first`` and
sign-off's for ``second``, ``third``, ``release``, ``1.0.1`` and ``1.1``.
