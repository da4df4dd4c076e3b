Rebuilds of release 1.0: where two builds parted, and skew by design
=====================================================================

A rebuild of release 1.0 on another machine of the same kind, from a clean checkout of commit 5a90863 (the
design and flow of release 1.0) with an empty build folder and ``make signoff`` at 8 threads, gave the
same synthesized cell count (32,687 in the partition) but not release 1.0's layout: the partition's cell
area was 544,510 against 544,690 um2, its excepted endpoints 20,872 against 20,878, so that sign-off's
``record`` failed at both levels, and the flat core-clock skew at the slow corner was 0.620 ns against
0.502 (``FAIL clocks flat slow cclk``, from ``u_group3.u_buffer_b/entry[14]_reg/CLK`` at 2.067 ns to
``u_group2.u_strip_b/user[17]_reg/CLK`` at 2.687 ns). This record covers the work that followed: where two
builds part and why (runs ``rebuild`` and ``repeat``), and the skew that now has margin by design (run
``skew_trial``). The release that carries both is recorded in :doc:`release_1_0_1`.

Stage digests
-------------

``scripts/digest.py`` digests every stage output of a build: the synthesized netlist whole; each stage
database as a whole file and, written as DEF, its instances (name, master, place, orientation, status),
ports, net connectivity, net wires, supply nets and the rest (rows, tracks, vias, regions), with its global
routing guides and the order of each net's pins in the database; the parasitics without their date, the
timing views without their date and the GDS with its time stamps zeroed. ``make digest`` writes them for a
level into ``build/LEVEL/digests.txt``, and ``make digest-compare DIGESTS=folder`` compares them with a
committed ``folder/digests_LEVEL.txt`` stage by stage and names the first stage that differs. ``make
signoff`` writes them for both levels, or compares them when ``DIGESTS`` is given.
``scripts/repeat_stage.sh`` runs one stage twice on one input database at a given thread count, one run
after the other or side by side, and compares the two outputs. ``tests/digest/run.sh`` (run by CI) shows the
comparison failing on a changed netlist, a missing stage, an unparsed line, a truncated GDS and an empty
build, and passing on outputs that differ only in their dates.

Where two builds of release 1.0's flow part (run ``rebuild``)
---------------------------------------------------------------

Commit 5a90863 was built twice on this machine from empty build folders, side by side, at ``THREADS=8``
(builds a and b). Their partition digests up to the clock tree
(``rebuild/release_1_0_flow_build_a_rch_pair.txt`` and ``..._build_b_rch_pair.txt``, compared in
``rebuild/release_1_0_flow_compare.txt``):

============== =================================================================================
Stage          Builds a and b
============== =================================================================================
synthesis      same netlist
floorplan      database differs: the order of pins on nets (instances, connectivity, places equal)
power grid     differs as the floorplan
global place   instances and connectivity differ; every later stage differs
============== =================================================================================

Global placement read the two floorplans differently from its first iteration (the conjugate-gradient
residual of the initial placement was 0.00030403 in one log and 0.00036342 in the other), since its sums
over a net's pins follow their order in the database. So two builds of release 1.0's flow on one machine
give two layouts, and the layout that release 1.0 signed off cannot be rebuilt from its committed scripts.

Cause. The floorplan stage (``flow/floorplan.tcl``) connects every scan flop's SCE pin to ``scan_en`` and
removes the tie cells left without loads. It sorted those cells with ``lsort -unique`` on their object
handles, whose text holds the object's address, which differs from one run to the next. The tie cells were
therefore destroyed in a different order in each run; the database reuses the slots of destroyed objects,
and the tie cells that ``repair_tie_fanout`` creates next took other slots, which changed the order of pins
on their nets. The smallest repeat shows it: the floorplan stage alone, twice side by side on one
synthesized netlist at 8 threads, gave two databases with different pin orders
(``rebuild/repeat_floorplan_release_1_0_flow.txt``).

Fix (commit a3802d4). The tie cells are taken in name order. The same repeat then gave the same database
byte for byte, four times out of four (``rebuild/repeat_floorplan_fixed.txt``). No other step of the flow
sorts or keys on object handles; the flow's Tcl dictionaries are keyed by name and keep insertion order.

The other stages, each repeated on one input database at 8 threads with ``scripts/repeat_stage.sh``:

============================== ======================================================================
Stage                          Two runs on one input
============================== ======================================================================
global placement               same, one after the other and side by side; also the same at 1 thread
scan, detailed placement, tree same
global route                   one after the other: same. Side by side: the database file differs in
                               56 bytes while instances, connectivity, pin order and guides agree
                               (``rebuild/repeat_global_route_fixed.txt``); written after each step,
                               the files first part after ``repair_timing -setup`` at the global-route
                               estimate. The detailed-route database made from either is the same
                               byte for byte
detailed route                 same, run again under another load than the build's
============================== ======================================================================

The global-route difference is the one seen where a tool alone gives different results on one input at
one thread count. It lies outside every part of the database that the next stage reads (the stage after
it is identical), and the digest comparison therefore notes a database file that differs while all of its
contents agree, and fails only on contents. Which record of the file differs was not found: the nets',
instances' and pins' attributes, access points, markers and guides were compared and agree.

Two builds of the fixed flow (run ``repeat``)
-------------------------------------------------

Commit 36fee14 (the fix above and the first form of the skew work below) was built twice, side by side at
8 threads, each beside another build of the top. The partitions' digests of all 21 stage outputs, from the
netlist to the GDS and the three timing views, are the same (``rebuild/fixed_flow_compare.txt``), the global
route database noted as above. The top is compared in the release run, :doc:`release_1_0_1`, whose two
builds were made from empty build folders and compared stage by stage at both levels.

Skew by design (run ``skew_trial``)
-----------------------------------

The flat core-clock skew of 0.502 ns in release 1.0 and 0.620 ns in the rebuild came from the tree
builder's balance, which differs from build to build, and nothing in the flow acted on the core clock
after it. Which sinks come early changes with it: in the rebuild the early sink was an input buffer of
group 3 and the late one a code strip of group 2, both behind the same half of the top's register tree.
In the trial build below, before its second change round, the partitions' registers (1.994 to 2.100 ns),
725 of group 3's 737 registers and 394 of group 2's came before 2.2 ns, and registers of groups 0 and 1
up to 2.520 ns (slow corner, on the first round's extraction). A fix that names units would serve one
build only, so the flow now works from measured arrivals (``pad_clock_trees`` in
``flow/clock_balance.tcl``): in the second change round on the routed database, every sink of every clock
is timed on the extracted routes at the slow and fast corners (a partition pin as its arrival plus its
timing view's minimum to maximum insertion delay), and from each clock's root down, a tree buffer or sink
whose subtree is early and fits into the window below the latest sink at both corners gets a chain of
``sg13g2_buf_4`` ahead of it. The window is 0.30 ns in the partition and 0.40 ns at the top (the
specification's clocking section gives why). A chain's step, 0.135 ns at slow and 0.057 ns at fast, was
timed on a chain of four ahead of a partition tree buffer.

The first top built so failed its second change round (``FLW-0032``, unrouted nets): its chains' nets were
made before the incremental global route began and got no guides. They are now made after it begins
(commit a7a5ba5). The trial build is the partition of commit 36fee14 and a top whose second round ran
with that change:

================== ============================== ============================== ===================
Clock              range before the chains (slow) estimated after the chains     flat check, final
================== ============================== ============================== ===================
partition sclk     0.467 ns (one chain of 2)      (not printed in this build)    0.175 ns
top cclk           0.526 ns (3 chains, 5 buffers) 0.268 ns                       0.284 ns
top rclk           0.623 ns (2 chains, 5 buffers) 0.264 ns                       0.262 ns
================== ============================== ============================== ===================

The flat check (``make checks``) on the trial build: sclk0 to 3 0.163 to 0.174 ns, cclk 0.284 ns, rclk
0.262 ns at slow; 0.080 to 0.085, 0.160 and 0.271 ns at fast (``rebuild/skew_trial_clocks.txt``); flat
timing met in both modes at both corners. The second round's lines are ``rebuild/skew_trial_rch_pair_eco_2.txt``
and ``rebuild/skew_trial_rch_top_eco_2.txt``. From the estimate to the final extraction the ranges moved
by 0.016 ns at most at slow and 0.016 ns at fast, well inside the 0.2 ns left below the limit.
