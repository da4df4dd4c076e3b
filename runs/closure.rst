Closure work, run third_pass and the closing run
================================================

This record follows the closure work by violation class: setup at the top, wire estimates, placement,
mutants, the partition's floorplan, scan chains, clock trees and the ring-clock skew. Run ``third_pass``
measured the state after most of it; the closing run ``release_1_0`` (``release_1_0.rst``), from an empty
build folder on commit 3fd3b96, gave SIGNOFF PASS at both levels with every own check passing. Its figures
stand beside the earlier runs' under Results.

Run ``third_pass`` is ``RECORD=1 make signoff`` on 8 threads at commit 82f036d, with the frozen RTL
(commit 7344e57). It rebuilt both levels from synthesis, since the flow's settings had changed, then ran
``signoff run`` on the partition and on the top, ``make checks``, ``make handoff``, ``tests/scan/run.sh
final`` and ``tests/xcheck/run.sh final``. The build folder held earlier builds, so this is not the closing
run from an empty folder. The step lines and the sign-off summaries are in ``third_pass/*.txt``.

Verdicts
--------

::

   FAIL signoff_pair (1782 s)
   FAIL signoff_top (2404 s)
   FAIL checks (596 s)
   PASS handoff (643 s)
   PASS scan (66 s)
   PASS xcheck (34 s)
   SIGNOFF FAIL rch_pair (not signed off): 28 passed; failed: electrical
   SIGNOFF FAIL rch_top (not signed off): 28 passed; failed: clocks, levels

Every check that failed in run ``second_pass`` passes: the top's setup (+0.121 ns) and electrical limits,
and the mutant bars at both levels. Three new misses stand, all in the clock trees:

::

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_core_clk_regs/X 16 (at most 8)
   fail slew/func/typ_1p20V_25C: 197.79 ps (at most 150), ring[38]_reg/CLK; 7 of 3318 pins over
   FAIL clocks flat slow rclk: skew 0.605 ns over 0.6 ns, u_regs.drop_seen[1]_reg/CLK to u_pair3/_2349_/CLK

The tree builder left the partition's core-clock root driving 16 buffers, and two of the top's ring leaves
spread over 0.9 and 1.5 mm. The top's levels check fails because the partition's run does. The flat
ring-clock skew of the top is 5 ps over its limit, between a top register at 1.972 ns and a partition
register at 2.578 ns. These trees came out of the rebuild that kept ``sg13g2_sdfrbp_2`` out of repair (see
Scan chains), which moved the placement. The fix for the first two follows under Clock trees; the skew is
open.

Top setup at the slow corner
----------------------------

Run ``second_pass`` missed setup at 32 cclk endpoints in ``u_group0.u_strip_b`` by up to 0.708 ns, and the
rebuild with sizing in the routed-database change (commit 0a4d957) then missed 0.476 ns at 4 endpoints:

::

   fail setup/func/slow_1p08V_125C: -0.70809 ns (at least 0), u_group0.u_strip_b/position[4]_reg/Q to u_group0.u_strip_b/user[2]_reg/D; 32 of 6993 endpoints miss, by 8.932 ns in all

Three causes were found, and each has its fix.

The routed-database change repaired hold with setup misses allowed. On the 0a4d957 rebuild the path from
``u_arbiter/count[2]_reg`` to ``u_group3.u_deinterleave.full_count[1]_reg`` had +0.913 ns on the extracted
routes before the change, and came out of it with four ``sg13g2_dlygate4sd3_1`` in series (0.61 to 0.88 ns
each) and -0.476 ns. The hold repair of the second pass's change followed ``repair_design`` on wire-load
estimates, whose buffer ``wire11174`` drove 1.6 mm, and the weak gates of ``u_group0.u_strip_b`` were left
unsized. Hold repair now keeps the setup margin in every stage (clock tree, global route and the change),
setup repair by sizing follows it, and the change runs twice, the second round on the extraction of the
first and only where a slack or a limit is still missed. The change also judges slew by Liberty's limits,
as sign-off does.

Wire estimates did not match the extraction. The platform's values give Metal2 and Metal3 5.5 and 3.3
times the extracted resistance (0.44 ohm/um on Metal2 to Metal5), vias a tenth of the extracted 20 ohm, and
Metal5 60% of its extracted capacitance. The flow now estimates with values fitted by least squares to the
nominal extraction of both levels' routed nets (59,672 nets, r2 0.957 for capacitance and 0.9999 for
resistance, ``scripts/fit_rc.py``, written to ``flow/wire_rc.tcl``), scaled per corner as sign-off scales the
extraction (1.12 at slow, 0.88 at fast), with the 10% design margin on top at slow and typical.

Long nets were found slow only after routing. Placement and global routing now hold data nets to a
transition of 0.8 ns, about a ninth of the period, so that repair buffers them there.

The slack of the top's worst endpoints at global route and on the extracted routes of the same netlist
(``make correlation``, slow corner, capacitance times 1.12; after the change the estimate carries the 10%
margin). Before is the top of the 0a4d957 build, after is run ``third_pass``; the full tables are
``third_pass/correlation_before.txt`` and ``third_pass/correlation_after.txt``.

=========================================== ============ ============
Figure                                      Before       After
=========================================== ============ ============
worst slack at global route                 +0.081 ns    +0.058 ns
worst slack extracted, same netlist         +0.212 ns    +0.243 ns
largest loss of an endpoint                 -0.748 ns    -0.088 ns
mean change over the worst endpoints        +0.149 ns    +0.378 ns
=========================================== ============ ============

The estimate is now pessimistic by the design margin and no longer optimistic on any of the worst
endpoints. After the change on the routed database, sign-off reads +0.121 ns of setup and +0.086 ns of
hold at the top, and the flat check +0.192 ns of setup at the slow corner.

Placement of the top's groups
-----------------------------

.. image:: third_pass/rch_top_units.png

The picture shows the top's cells by group (group 0 red, 1 blue, 2 green, 3 purple; darker for the input
buffers and sync detectors, lighter for the code strips and de-interleavers) and the output arbiter in
black. Each group stands between its partition's ``eb_*`` pins and its de-interleave memory, except that
part of group 0's code strip and de-interleaver stands above the stacked memories of groups 0 and 1, 1 mm
from the group's input buffers. The de-interleaver's fill count and the arbiter's grant form a one-cycle
loop, so the placer pulls that logic towards the arbiter, and the two stacked memories leave it only the
110 um corridor west of them.

Fences were tried. With each group fenced into a band below or beyond its memory (``odb`` regions, the
arbiter free between them), the placer first diverged (GPL-0305), because it counts the keep-out's
blockage into every region's fixed area; with the blockage lifted during global placement it converged,
but the worst setup slack after placement repair was -0.82 ns (total -8.53 ns) against +0.62 ns unfenced,
since repair buffers join no group and the glue logic between the groups and the arbiter was pulled apart.
Both placements mirrored group 2's memory so that its pins face the band above it. The trial is
``third_pass/regions_trial.tcl``.
The top is therefore placed without fences. The one-cycle loop meets timing on the routed top, and no register
stage at ``u_pair0``'s interface is needed.

Mutants
-------

The bench now compares every delivered word bit for bit with models of the partition and of the top
(``model/pair_model.py``, ``model/top_model.py``, references written by ``model/exact.py``) in seven of its
twelve runs, at 2.5 to 3.1 LSB of added noise, where the detector makes 1e-3 to 7e-3 bit errors. One run
drives the centre tap to its limit with a four times larger LMS step. The soft resets cut by a stop are
counted in sample edges from the ring edge of the command, not in ns.

======================= ============== ============== =================
Level                   second_pass    third_pass     Bar
======================= ============== ============== =================
rch_pair, all           19 of 30       27 of 30         26 of 30
rch_pair, control       14 of 20       20 of 20         14 of 20
rch_top, all            21 of 30       28 of 30         26 of 30
rch_top, control        17 of 20       20 of 20         14 of 20
======================= ============== ============== =================

The partition's survivors are an error history that is never reset (stale errors leave during acquisition,
while the LMS is off), the sample release condition stuck at 1 (no gated flop is clocked while it differs,
so no port shows it) and ``scan_mode`` stuck at 0 on the stop gate's test pin (the datapath starts six
edges later in scan mode, from zero taps, and converges to the same words). The top's are the core
distribution's release one cycle late in scan mode and the ``INIT_MAIN`` event's ``seen`` flag stuck at 0,
which lands the same value a few cycles earlier.

The bit-exact model found that ``INIT_FREQ`` from 0x52 to 0x7F wraps the initial step (review finding
R21), which the interface now states. Five runs are not bit-exact (reset_sample, reset_save, side_by_side,
por_stopped, backpressure), because their soft resets arrive at a sample set by the ring crossing, which the
models leave out, and backpressure needs the elastic buffer's overflow. They keep the comparison with the
data written.

Partition floorplan as built
----------------------------

The specification now describes the partition's tracks as the placer lays them out (equalizers west, track
A's detector south, track B's east), and the floorplan check holds each datapath's median in its region
within 80 um, a tolerance taken from three placements at densities 0.55 and 0.70 and without timing
weights.

Scan chains
-----------

The first build with the 0.8 ns slew limit sized 34 flops of the partition and 25 of the top to
``sg13g2_sdfrbp_2`` in global placement, ahead of scan stitching, which takes only ``sg13g2_sdfrbp_1``, and
the floorplan check failed on them (``FAIL scan: 34 of 3387 scan flops are in no chain``). The stronger
twin is now kept out of repair.

Clock trees
-----------

After the run, the change on the routed database gained a survey of the clock nets at the typical corner
alone on the nominal extraction (``flow/clock_survey.tcl``), as sign-off judges clock slew. A clock net
over the fanout limit of 8, or with a register pin over 135 ps, is split in the first round: its loads,
in order along the longer side of their spread, go to groups of at most eight behind new buffers of the
driver's kind at each group's centre, so that every load of the net passes one more buffer. The survey then
found the partition's root (16 loads) and the top's two ring leaves (198 and 151 ps), and after the split
it finds none on either level's extracted routes. The rebuild and the checks run on it are under After
the run.

After the run
-------------

Both levels were rebuilt with the clock split (commit 4166eeb): the partition from its change on the
routed database, the top from its floorplan, since the partition's views moved. The survey split the
partition's root and, on the rebuilt top, two core-clock leaves (192 and 153 ps); the ring leaves of the
run no longer exceeded the target in the new placement. Then:

- ``signoff run signoff/rch_pair.toml`` in full: ``SIGNOFF PASS rch_pair: 30 passed`` (setup +0.683 ns,
  hold +0.069 ns, 63.4 mW; ``third_pass/rch_pair_signoff_after.txt``). This run was not recorded.
- ``signoff run signoff/rch_top.toml --only parasitics,corners,slack,electrical,clocks,crossings,equiv,gatesim,antenna,routing``:
  all pass, setup +0.295 ns, hold +0.077 ns; ``--only levels`` passes on the partition's run above. DRC,
  LVS, power, IR drop and the rest of the top's checks were not run on this build.
- ``make checks``: flat timing met in both modes at both corners, reset release 3 cycles, cclk skew
  0.380 ns, but the ring clock's flat skew is **0.656 ns** against 0.6 (a top register,
  ``u_regs.locked_ring[0]_reg``, at 2.035 ns and a partition register at 2.691 ns at the slow corner).

The ring-clock skew is the miss left. The change on the routed database balances the top's registers
against the partitions' ring pins by taking delay buffers out on the late side, and here the late side is
inside the partitions, where the top can take nothing out. The top's ring registers need delay instead, or
the partitions' ring pins an earlier arrival.

Ring-clock skew
---------------

The flat clock check of ``make checks`` failed on the rebuild after the clock split::

    flat  slow  rclk         589     2.035     2.691   0.656  FAIL    u_pair3/_2349_/CLK
    FAIL clocks flat slow rclk: skew 0.656 ns over 0.6 ns, u_regs.locked_ring[0]_reg/CLK to u_pair3/_2349_/CLK

Every ring sink of that build, read at the slow corner: the top's own ring registers at 2.035 to 2.108 ns,
and the partitions' at 2.32 (``u_pair1``), 2.55 (``u_pair2``), 2.57 (``u_pair0``) and 2.69 ns
(``u_pair3``). The four partitions alone spread over 0.37 ns, although they are one hardened block. The
cause is the wire from the tree's last buffer to each partition's ``ring_clk`` pin. The tree builder ended
both partition branches at buffers in the west channel, and partitions block Metal1 to TopMetal1, so the
wire runs round them in the channels: 0.4 to 2.1 mm, unbuffered, with 0.20 to 0.61 ns of slew at the pins
(``u_pair3`` the worst). Each partition's registers then came 0.05 to 0.16 ns later than its timing view
says. The change on the routed database could not help, since it only takes delay buffers out on the late
side, and here the late side is inside the partitions (review finding R24).

Two changes, both in the top's flow:

- After the tree is built, a partition clock pin more than 800 um from its driver along the channels gets
  a repeater every 800 um and one beside the pin (``flow/block_clocks.tcl``). The core clock, which reaches
  its pins over at most 0.73 mm at 0.15 ns of slew, is left as it is.
- On the routed database, where no delay buffer can be taken out and the range of arrivals comes within
  50 ps of the limit, the clock's groups (the top's own registers, and each partition pin) are aligned to
  the latest group's centre by buffers ahead of each group's own branch, in steps of the median delay of
  the tree builder's delay buffers (``align_clock_groups`` in ``flow/clock_balance.tcl``).

On the levels of the rebuild (the partition unchanged, the top rerun from its clock tree), the repeaters
brought the partitions' pins to 0.1 ns or less of slew, and the balance then gave the top's registers 7
buffers of 0.108 ns, ``u_pair1``'s pin 6 and ``u_pair0``'s and ``u_pair2``'s 2 each. The flat check then
read:

======================================== ============== ==============
Figure (slow corner, flat)               Before         After
======================================== ============== ==============
rclk earliest and latest register        2.035, 2.691   2.713, 2.856
rclk skew                                **0.656 ns**   0.143 ns
cclk skew                                0.380 ns       0.410 ns
top setup, hold (sign-off, --only)       +0.295, +0.077 +0.348, +0.101
flat timing, both modes, both corners    met            met
======================================== ============== ==============

The top's sign-off on that build passed slack, electrical, clocks, power, IR drop, antenna, routing and
levels (``--only``). The closing run rebuilt both levels from an empty folder with these changes: there the
change on the routed database estimated the ring range at 0.545 ns, under its 0.55 ns threshold, and added
nothing, and the flat check read 0.560 ns with the repeaters alone (see Results).

Results
-------

The closing run, ``release_1_0`` (record in ``release_1_0.rst``), rebuilt both levels from an empty build
folder on commit 3fd3b96 and signed off both. The ring-clock changes above are in it.

============================================ ========================== ========================================= ===============================
Figure                                       second_pass                third_pass                                release_1_0 (closing run)
============================================ ========================== ========================================= ===============================
rch_pair verdict                             OPEN (mutants)             FAIL (electrical: clock root fanout 16)   PASS (29 passed)
rch_top verdict                              FAIL (slack, electrical)   FAIL (clocks: slew 198 ps; levels)        PASS (30 passed)
rch_pair setup, hold                         +0.697, +0.081 ns          +0.683, +0.051 ns                         +0.803, +0.105 ns
rch_top setup, hold                          -0.708, +0.041 ns          +0.121, +0.086 ns                         +0.314, +0.101 ns
rch_top electrical limits                    1 net over                 met                                       met
clock slew at registers, typical             pass                       partition pass, top 198 ps                33.7 ps, 119.9 ps
flat timing, both modes, slow and fast       cclk -0.708 ns at slow     met, setup +0.192 ns, hold +0.027 ns      met, setup +0.441 ns, hold +0.101 ns
flat skew sclk, cclk, rclk (slow)            0.356, 0.516, 0.380 ns     0.465, 0.527, **0.605** ns                0.441, 0.502, 0.560 ns
longest insertion (slow)                     2.995 ns                   3.081 ns                                  3.149 ns
mutants rch_pair, all and control            19 of 30, 14 of 20         27 of 30, 20 of 20                        27 of 30, 20 of 20
mutants rch_top, all and control             21 of 30, 17 of 20         28 of 30, 20 of 20                        28 of 30, 20 of 20
static IR drop rch_pair, rch_top             pass                       0.11%, 0.23%                              0.133%, 0.243%
power rch_pair, rch_top                      62.3, 289.4 mW             63.3, 293.3 mW                            62.9, 291.6 mW
cell area rch_pair, rch_top                  540,551, 437,490 um2       546,067, 443,156 um2                      544,690, 442,503 um2
DRC with the extra rules                     pass                       pass (rch_pair 30 min)                    pass (32 and 41 min)
scan shift, four-state check, hand-off       pass, pass, not run        pass, pass, pass                          pass, pass, pass
build folder                                 not empty                  not empty                                 empty, fresh clone
============================================ ========================== ========================================= ===============================

.. image:: release_1_0/rch_top_final.png

.. image:: release_1_0/rch_pair_final.png

What was not run
----------------

Runs ``second_pass`` and ``third_pass`` were made in a build folder that held earlier builds. The closing
run was made from an empty one; what it did not run is listed in ``release_1_0.rst``.
