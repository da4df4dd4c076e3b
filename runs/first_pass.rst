First full pass to GDS
======================

The run took both levels from the frozen RTL (commit 7344e57) through scan stitching, clock trees, routing,
the routed-database change, fill and GDS with ``make LEVEL=rch_pair final views picture-final`` and
``make LEVEL=rch_top final picture-final`` on 8 threads, with the flow of commit 03c377d. The partition
takes about 20 minutes and the top about 25. Then ``signoff run`` ran on each level, and ``make checks``,
``tests/scan/run.sh final`` and ``tests/xcheck/run.sh final`` ran on both finals.

Flow
----

Scan is stitched after global placement in ``flow/scan.tcl``: the sample flops are split by x into four
chains, each chain is ordered in a serpentine, and a chain that would end on a synchronizer's first stage
or on a flop loading a memory output ends on the nearest clean flop. The partition has chains of 785, 785,
784, 785, 114 and 134 flops, and the top's core segments and ring segment lead chains 16 to 18 into the
partitions. The clock trees are built with leaf clusters of 8 (the Liberty fanout limit) and no dummy
loads, since the tree builder finds no master for them here. The top's de-interleave memories were first
clocked 0.6 ns ahead of its registers on the tree builder's macro tree, so their clock pins are now cut
before the tree and joined to the nearest register leaf after it. Hold and capacitance are repaired once
more on the extracted routes (``flow/eco.tcl``), with the wires of every touched net rerouted.

Two faults of the first attempt shaped the floorplan. The first routed partition measured 54.1% on its
core of 1,776 um, so the core is now 1,848.48 um wide and measures 51.97%. The first top overflowed global
routing west of the partitions (1,051 overflows, all in gcells of no capacity over the partitions), because
the north pins stood above ``u_pair3`` with 7 um to the core edge and the sample ports' buffers had no row
west of the partitions. The top now has a 40 um channel above ``u_pair3``, a 20 um strip of rows along the
west edge and its north pins above its own column, and routes with no overflow.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Figure
     - rch_pair
     - rch_top
   * - Utilization (cells and macros over the core)
     - 51.97%
     - 80.2%, partitions counted as macros
   * - Setup and hold, flow's own extraction
     - +0.86 / +0.09 ns
     - +0.31 / +0.10 ns
   * - Sign-off slack, both modes, three corners
     - met
     - met
   * - Flat timing, both modes, slow and fast
     - in the flat run
     - met; worst cclk setup +0.522 ns, worst hold +0.100 ns
   * - Clock skew at the slow corner
     - sclk 0.489, cclk 0.114, rclk 0.031 ns
     - flat: sclk0 to 3 0.488, cclk 0.420, rclk 0.740 ns (limit 0.6)
   * - Longest insertion at the slow corner
     - 2.745 ns
     - 2.953 ns flat (limit 5.1)
   * - Reset release
     - in the flat run
     - 3 cycles at every one of 16,874 reset pins
   * - Scan shift
     - 6 chains pass
     - 19 chains pass
   * - Four-state reset
     - in the flat run
     - no control output unknown after reset
   * - Routing, antenna, IR drop, power
     - pass
     - pass
   * - LVS
     - pass
     - pass
   * - Electrical
     - 1 slew miss
     - 18 slew and 3 capacitance misses

Lines from the reports:

::

   flat  slow  cclk        3733     1.829     2.249   0.420  pass    u_group1.u_sync_b/_1827_/CLK
   flat  slow  rclk         589     2.213     2.953   0.740  FAIL    _2240_/CLK
   pair  slow  sclk        3142     2.256     2.745   0.489  pass    _2372_/CLK
   PASS reset func: every reset pin is released within 3 cycles of the rise of por_n
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_state_store/u_sram/u_sram/A_DIN[24] 0.6103 ns (at most 0.5952)

Sign-off
--------

The partition's run ends ``SIGNOFF FAIL`` with 26 checks passed, among them DRC with the extra rules
(46 minutes), LVS, routing, antennas, IR drop, power (62.3 mW), crossings, equivalence, gate-level runs and
slack (setup +0.698 ns, hold +0.072 ns over both modes and three corners). It fails on electrical (one
slew) and record (no recorded run yet), and is open on mutants. The top's run passes the bench, crossings,
routing, antennas, IR drop, power, slack, clocks and the constraint checks, and fails on equivalence
(three rewired partition scan inputs), electrical, rtl and, at first, the gate-level runs and LVS. The
gate-level runs failed at 4 ns on the partition RTL's assertion, which the bench now arms at the first
reset; run again with ``--only gatesim``, all 24 pass. LVS of the top waits for the partition's run, which
had not finished when the top's run reached it. Run again with ``--only lvs,levels``, the top's LVS passes
(11 of 11), and levels fails because the partition's run is not PASS. The console
output of each run is in ``first_pass/*.txt``.

Misses
------

Every miss stands in ``signoff/pending`` with its figure. The slew and capacitance misses at both levels come
from the routed-database repair, which works on the flow's nominal extraction with a 10% margin, while
sign-off's slow corner carries 1.12 times the capacitance. The flat ring-clock skew comes from a tree that
spans the die from the top's ring node to each partition's north-west pins. The top's equivalence check
cannot list the three partition scan inputs that the flow rewires. The top's rtl check finds 2,591
registers whose next states differ from the RTL, all in or after the eight re-encoded ``rch_sync_detect``
state machines, while the same netlists pass every bench run at gate level and equal each other. The
likely cause, not yet confirmed, is the comparison from random start states on re-encoded states.

What was not run
----------------

``make signoff`` was written in this pass and its steps were run one by one as listed above, not as one
command from a clean checkout. The top's DRC with the extra rules was still running when this record was
written. No run was recorded with ``--record``.

.. image:: first_pass/rch_pair_final.png

.. image:: first_pass/rch_top_final.png
