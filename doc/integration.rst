Integration notes
=================

These notes are for the chip that instantiates ``rch_top``. The top holds four copies of the hardened
partition ``rch_pair`` and is itself handed over as a hard block. Ports and registers are specified in the
interface specification, and the structure, clocking and resets in the specification.

Hand-off package
----------------

``make handoff`` writes the package of both levels into ``build/handoff/``, one folder for each level, from
the finished databases in ``build/rch_pair/`` and ``build/rch_top/``. ``build/handoff/MANIFEST`` lists every
file with its level, kind, corner or mode, size, SHA-256 digest and the commit of the scripts that wrote it:
under ``make signoff`` the commit that the run started from, named before a recording run rewrites
``runs/signoff.csv``, and alone the checkout's commit (with ``-dirty`` when the working tree differed from
it). Each step runs in a session of its own
with its log in ``build/handoff/logs/``, and a step that fails or leaves no output fails the target.

Both grades are built anew from the RTL, so ``make signoff`` and ``GRADE=150 make signoff`` each write
their package from their own build.

======================================== =================================================================
File (LEVEL is rch_pair or rch_top)      Content and how it is made
======================================== =================================================================
``LEVEL.gds``                            the level's layout as the flow streamed it, the top's with the
                                         partition's layout in the cell ``rch_pair``
``rch_top_no_pair.gds``                  the top's layout with ``rch_pair`` left as an empty cell, for a
                                         chip that merges the partition's own GDS
``LEVEL.lef``                            abstract (see Abstracts below)
``LEVEL_slow.lib``, ``_typ``, ``_fast``  timing model, written by ``write_timing_model`` in an OpenROAD
                                         session with only that corner loaded, on that corner's SPEF
``LEVEL.v``, ``LEVEL_power.v``           netlist without fill cells, without and with supply pins
                                         (the second is for LVS)
``LEVEL_slow.spef``, ``_typ``, ``_fast`` the kit's nominal extraction scaled as sign-off scales it: every
                                         capacitance times 1.12 at slow, 1.0 at typical, 0.88 at fast
``LEVEL_MODE_CORNER.sdc``                constraints for mode ``func`` or ``shift`` at one corner, which
                                         stand alone (see Constraints below)
======================================== =================================================================

The GDS files are the flow's own, and the abstract and netlists are written from the same ``final.odb``.
The abstract step fails on an input that reaches no gate, an output without a driver or a cell without
antenna data, and the layout without partitions on a top that does not place ``rch_pair`` four times. LVS
of ``LEVEL_power.v`` against the GDS is not part of the target. Two checks run on the package, and
``tests/handoff/run.sh`` shows each of them failing on a broken copy of its input:

- Constraints. Each hand-off SDC is read back on the hand-off netlist and SPEF of its corner, and the
  worst setup and hold slack of every path group, of the paths from inputs and of the paths to outputs
  must equal those under the project's own SDC on the same netlist and SPEF within 1 ps. The table is
  ``checks/sdc_compare.txt``.
- Clock insertion. The clock tree paths of each timing model must lie within 20 ps of the earliest and
  latest clock arrival at the registers in a run of the netlists at the same corner (the partition alone,
  the top flat with its four partitions). The top's model takes its values from that flat run, so for the
  top the check only confirms that they are carried. The table is ``checks/clocks.txt``.

Speed grade 150
~~~~~~~~~~~~~~~

``GRADE=150 make signoff`` writes the grade's package into ``build/grade_150_root/build/handoff/``, from
``build/rch_pair_g150/`` and ``build/rch_top_g150/`` by way of ``make grade-root``, with the same files and
checks. Its constraints give the sample and core clocks 6.667 ns in ``func``; every budget in ns and the
whole of ``shift`` are as at 133 MHz. ``scripts/handoff_grades.py`` compares the two packages: both
levels' abstracts have the same outline, pins, pin order, pin shapes and obstructions, so the chip places
and routes to either grade alike, and only their antenna values differ. Every other file differs: the
layouts, netlists, extraction and timing views, because the grade is placed and routed anew, and the
constraints, by the clock periods and the clock latencies of each build.

Abstracts
~~~~~~~~~

Each abstract has the outline, every signal pin on its layer, the supply pins and one obstruction for
each layer that the level occupies, over the whole outline. The partition obstructs Metal1 to TopMetal1
and the top Metal1 to TopMetal2, except over the southwest keep-out (see Floorplan).

Each signal pin carries the antenna areas of the cells on its net inside the level, summed from the cell
LEF: ``ANTENNAGATEAREA`` for the gates that an input reaches, and ``ANTENNADIFFAREA`` for the drivers on
an output and for the diode that the flow places beside the first load of every input. The clock inputs
have no such diode. The areas are not given per layer, and the metal inside the level
(``ANTENNAPARTIALMETALAREA``) is not given. ``checks/LEVEL_antenna.txt`` lists the areas of each pin with
its pin layer and the highest layer that its net uses inside the level.

Constraints
~~~~~~~~~~~

The project's SDC counts most port budgets from the mean clock arrival at the registers, through a
helper of the sign-off tool that names a reference register. The hand-off SDC is the project's SDC as OpenSTA
reads it (``write_sdc``) with each such delay resolved to a number: an input delay is the budget plus the
latency of the reference register, and an output delay the budget less that latency. OpenSTA takes the
late latency for ``-max`` and the early one for ``-min`` at inputs and outputs alike, and the hand-off SDC
does the same. Since the latencies differ from corner to corner, there is one file for each mode and
corner. Its first lines name the build that it was taken from (the digest and date of ``final.odb``) and
the reference registers with their latencies. Clocks are propagated.

Pins
----

Pins are 0.2 um wide on Metal3 for the west and east edges and on Metal4 for the north and south edges, at
a pitch of 0.84 um on Metal3 and 0.96 um on Metal4. Positions are the pin centres along the edge, from the
south or the west corner.

=================== ===== ======== ========================================================== ==================
Level               Edge  Layer    Pins, in order                                             Span (um)
=================== ===== ======== ========================================================== ==================
``rch_top``         west  Metal3   ``s0_clk``, ``s0_clk_stable``, ``s0_data[0:23]``           866.04 to 887.04
``rch_top``         west  Metal3   the same for group 1                                       1482.60 to 1503.60
``rch_top``         west  Metal3   the same for group 2                                       2321.76 to 2342.76
``rch_top``         west  Metal3   the same for group 3                                       3160.92 to 3181.92
``rch_top``         east  Metal3   ``core_clk``, ``fmt_ready``, ``fmt_valid``, ``fmt_last``,  1711.08 to 1742.16
                                   ``fmt_group[0:1]``, ``fmt_data[0:31]``
``rch_top``         north Metal4   ``ring_clk``, ``ring_in[0:7]``, ``ring_out[0:7]``,         1944.00 to 1998.72
                                   ``por_n``, ``scan_en``, ``scan_mode``, ``scan_in[0:18]``,
                                   ``scan_out[0:18]``
``rch_pair``        west  Metal3   ``smp_clk``, ``smp_clk_stable``, ``smp_data[0:23]``        584.64 to 605.64
``rch_pair``        east  Metal3   ``core_clk``, ``core_rst_n``, ``core_clear``,              343.56 to 375.48
                                   ``eb_ready[0:1]``, ``eb_valid``, ``eb_track``,
                                   ``eb_restart``, ``eb_word[0:30]``
``rch_pair``        north Metal4   ``ring_clk``, ``ring_rst_n``, ``ring_in[0:7]``,            388.80 to 413.76
                                   ``grp_id[0:1]``, ``por_n``, ``scan_en``, ``scan_mode``,
                                   ``scan_in[0:5]``, ``scan_out[0:5]``
``rch_pair``        south Metal4   ``ring_out[0:7]``                                          402.24 to 408.96
=================== ===== ======== ========================================================== ==================

The top's outline is 2,475.84 x 3,428.46 um and the partition's 1,883.04 x 797.58 um. The partitions stand
at (452.64, 49.14) for ``u_pair0`` and at x = 37.44 with y = 888.30, 1,727.46 and 2,566.62 um for
``u_pair1`` to ``u_pair3``, all unrotated.

Clocks
------

============ ============ ========== =========== ========================================================
Clock (SDC)  Top port     Func (ns)  Shift (ns)  Reaches
============ ============ ========== =========== ========================================================
``sclk0``..3 ``sN_clk``   7.5        40          the sample domain of ``u_pairN`` only, through its stop gate
``cclk``     ``core_clk`` 7.5        40          the top's core domain and every partition's read side
``rclk``     ``ring_clk`` 40         40          the ring nodes of the top and of every partition
============ ============ ========== =========== ========================================================

The clocks are asynchronous to each other. The top has no clock buffer on ``sN_clk``: the pin drives the
root buffer of ``u_pairN`` directly, over 0.19 pF of wire at the slow corner.

Each timing model carries the level's clock insertion as ``min_clock_tree_path`` and ``max_clock_tree_path``
on every clock pin: the earliest and latest arrival at any register or memory clock pin, counted from an
ideal edge at the pin, without the chip's driver and without derates. The partition's values are
``write_timing_model``'s own. That command stops at a partition's clock pin, and the partition's values,
taken with an ideal edge at its pin, miss the slew that the top's tree delivers there, which added up to
0.17 ns at ``ring_clk`` (slow corner) on a build before the top put repeaters on the wires to those pins.
The top's values are therefore those of a flat run of both netlists at each corner. The table gives them
with the skew within each domain (latest less earliest arrival on the late path), from ``make handoff`` of
the 133 MHz build in run ``release_1_6`` (``checks/clocks.txt``; the grade's package has its own):

============ ============== ============== ============== ============== =================
Level        Clock pin      Slow (ns)      Typical (ns)   Fast (ns)      Skew, slow (ns)
============ ============== ============== ============== ============== =================
``rch_pair`` ``smp_clk``    2.259 to 2.438 1.459 to 1.567 1.013 to 1.110 0.179
``rch_pair`` ``core_clk``   0.500 to 0.608 0.325 to 0.395 0.233 to 0.278 0.107
``rch_pair`` ``ring_clk``   0.584 to 0.627 0.381 to 0.414 0.271 to 0.297 0.043
``rch_top``  ``s0_clk``     2.378 to 2.558 1.559 to 1.669 1.096 to 1.193 0.180
``rch_top``  ``s1_clk``..3  2.273 to 2.451 1.471 to 1.579 1.023 to 1.120 0.179
``rch_top``  ``core_clk``   2.169 to 2.478 1.396 to 1.612 0.979 to 1.160 0.308
``rch_top``  ``ring_clk``   2.009 to 2.274 1.317 to 1.538 0.928 to 1.134 0.265
============ ============== ============== ============== ============== =================

The chip's driver comes on top. With the ``sg13g2_buf_4`` that the constraints assume at every input, the
slow corner adds about 0.3 ns at ``sN_clk``: 0.21 ns in the driver and about 0.1 ns more in the partition's
first buffer, since the slew at the pin is 0.31 ns. The chip must balance its own registers that talk to the
top against the mean arrival at the top's registers, which the hand-off SDC of each build names with its
latency, with the driver and the 5% derates counted.

Resets
------

``por_n`` is asynchronous, active low and at least 100 ns long. It needs no running clock. Each domain is
released 3 cycles after the rise of ``por_n`` (4 when the first synchronizer stage goes metastable), so
the chip sees the top's ports come out of reset within 4 cycles of each clock. ``core_rst_n`` and
``ring_rst_n`` of the partitions come from the top's own synchronizers and are not chip ports.

In simulation, pulse ``por_n`` twice, each time after at least 3 cycles of every clock with ``por_n`` high.
Flops behind a closed stop gate see their asynchronous reset only when the reset distribution register
falls, and in an event-driven simulator a distribution register that starts at 0 never falls. A two-state
simulator that starts every flop at a random value can start a stop controller in a save or a restore with
its gate closed and its group reset asserted, which holds those registers at 0. The first pulse resets the
stop controllers, whose reset releases the group tree for the second. Silicon, where the reset pin is
level-sensitive, needs no such sequence.

Stop and restart
----------------

A group's front end requests a stop by lowering ``sN_clk_stable``. It must keep ``sN_clk`` running for at
least 32 cycles after the fall at the pin. The flag stays low while the clock is stopped, for any time, and
a low pulse shorter than 2 sample cycles may be missed. The partition synchronizes the flag, saves its
state and closes the stop gate at most 11 cycles after the fall, so the 32 cycles hold a margin of 21.

To restart, the front end starts ``sN_clk`` and then raises ``sN_clk_stable``. The flag passes a two-flop
synchronizer on the ungated branch, so it may rise once the clock has run for one cycle. The first gated
edge comes 5 cycles after the synchronized rise, the saved state is restored 4 gated cycles later, and the
group delivers aligned data from the second sync mark after the restart. A new fall of the flag before the
restore ends cancels the restore and skips that stop's save. The other groups are not affected.

Port budgets
------------

The top's ports are timed against the mean clock arrival at the top's registers, except the sample data,
which is timed against the clock at the pin. Every input is assumed to be driven by a
``sg13g2_buf_4`` and every output loaded with 20 fF.

=================================== ========== =========== ==========================================================
Ports                               Min (ns)   Max (ns)    What the chip must provide
=================================== ========== =========== ==========================================================
``sN_data``                         3.4        3.4         data that changes 3.4 ns after the rise of ``sN_clk`` at
                                                           the top's pins, so the chip routes the clock and data of
                                                           a group with matched delays
``fmt_ready``                       0.0        3.0         a register on ``core_clk`` clocked at the top's mean
                                                           arrival, at most 3.0 ns from the pin
``fmt_*`` outputs                   0.0        3.0         the formatter's registers clocked at the mean arrival,
                                                           with at most 3.0 ns of wire and setup after the pin
``ring_in``, ``ring_out``           0.0        16.0        the chip's ring node on ``ring_clk`` at the mean arrival
``scan_in``, ``scan_out``, shift    0.0        16.0        the tester at 25 MHz
``scan_in``, ``scan_out``, func     0.0        0.5         nothing, since the chains end on the ports unread
``por_n``, ``sN_clk_stable``        none       none        nothing, since both are asynchronous and synchronized inside
=================================== ========== =========== ==========================================================

In ``shift`` the sample clocks reach no register of the top itself, so ``sN_data`` is timed against the
clock at the pin in both modes. The input delays of the asynchronous inputs only make their paths timed,
and a ``set_max_delay`` of one sample period bounds them inside.

The partition's ports have budgets of their own against the mean arrival at its registers. The top's
floorplan keeps each partition's logic next to the pins that serve it, so that the top's share of each path
fits in the rest of the period.

=================================== ========== =========== =============================================
Ports                               Min (ns)   Max (ns)    Reason
=================================== ========== =========== =============================================
``smp_data``                        1.0        3.6         the top pin's 3.4 ns plus the west channel
``core_rst_n``, ``core_clear``,     0.0        4.5         top registers in the group's column
``eb_ready``
``eb_*`` outputs                    0.0        4.5         registered both sides
``ring_in``, ``ring_rst_n``,        0.0        16.0        40 ns ring period, five nodes in a chain
``grp_id``, ``ring_out``
``scan_in``, ``scan_out``           0.0        16.0        25 MHz shift
``scan_in``, ``scan_out`` in func   0.0        3.0         the chains end on the ports in func too
=================================== ========== =========== =============================================

Power
-----

There is one supply, ``VDD`` and ``VSS``. The partition's grid is Metal1 rails, Metal5 straps over its
memories and TopMetal1 straps 2.2 um wide at a pitch of 75.6 um, which are its supply pins (24 ``VDD`` and
25 ``VSS``). The top's grid is Metal1 rails, TopMetal1 straps in its own area and TopMetal2 straps of the
same width and pitch across the die, which join the partitions' TopMetal1 pins and are the top's supply
pins (47 ``VDD`` and 46 ``VSS``, running east to west from x = 17.28 to 1,959.78 um).

The static IR-drop limit of 3% is shared as 1.5% to the partition's grid and 1.5% to the top's, since their
drops add. Both were met in run ``release_1_0_1`` with the supply held ideal over every pin shape: 0.120%
in the partition and 0.252% in the top. The chip's
grid must therefore reach every TopMetal2 strap of the top, and its own drop comes on top of the 3%.

Floorplan
---------

The southwest keep-out is 412.64 x 857.12 um at the top's origin, for the chip's process and temperature
monitor. It holds no cell of the top and no shape on Metal1 to Metal5, and the top's abstract leaves it
open on those layers and cuts it from the outline on the ``OVERLAP`` layer. TopMetal1 and TopMetal2 over
it carry the top's supply straps (5 ``VDD`` and 6 ``VSS`` on TopMetal1, 11 of each on TopMetal2), which the
monitor can tap. The monitor's sense lines may use Metal1 to Metal5 inside the keep-out and must leave it
across the die's west or south edge, because the top's area beyond it is blocked on every layer and the
partitions block Metal1 to TopMetal1.

Scan
----

Each chain holds one clock domain and shifts at 25 MHz with ``scan_mode`` and ``scan_en`` high. The lengths
are those traced in the hand-off netlists.

============ ================ ========= ===============================================================
Chains       Clock            Length    Order
============ ================ ========= ===============================================================
0 to 3       ``s0_clk``       822, 821  chains 0 to 3 of ``u_pair0``
4 to 7       ``s1_clk``       822, 821  chains 0 to 3 of ``u_pair1``
8 to 11      ``s2_clk``       822, 821  chains 0 to 3 of ``u_pair2``
12 to 15     ``s3_clk``       822, 821  chains 0 to 3 of ``u_pair3``
16           ``core_clk``     2,244     the top's first core segment, then chain 4 of ``u_pair0`` and ``u_pair1``
17           ``core_clk``     2,243     the top's second core segment, then chain 4 of ``u_pair2`` and ``u_pair3``
18           ``ring_clk``     1,137     the top's ring segment, then chain 5 of ``u_pair3`` down to ``u_pair0``
============ ================ ========= ===============================================================

Within each group of four, the even chains hold 822 flops and the odd ones 821. The partition alone has
chains 0 to 3 of 822, 821, 822 and 821 flops on ``smp_clk``, chain 4 of 113 on ``core_clk`` and chain 5 of
267 on ``ring_clk``, 3,666 in all. The top holds 18,768 scan flops with its partitions. The lengths are
those of both grades' builds in run ``release_1_6``.

Status of the hand-off
----------------------

Release 1.6 (the design, flow and constraints of commit d134edd) is signed off at both levels at both
grades: run ``release_1_6`` built both grades from the RTL and gave ``SIGNOFF PASS`` at ``rch_pair``,
``rch_top``, ``rch_pair_g150`` and ``rch_top_g150``, by the recording runs and by ``--release`` runs on
the recorded figures, and ``make handoff`` passed both of its checks on each build (record "Run
release_1_6"). The packages of that run, ``build/handoff/`` of each grade, are the ones to hand over; their
manifests name d584556 (133 MHz) and d134edd (the grade), whose design files are those of the release.
Every layout, netlist, extraction and timing view is new against release 1.5, and the abstracts keep
release 1.3's outline, pins and pin order, so the chip must take each package whole. A package made from a
build that differs must be checked again by the same command, since clock insertion moves between builds;
``checks/clocks.txt`` of each package gives its own. Earlier releases' packages are replaced by these.

The hand-off abstracts carry antenna areas. The flow still places its own diodes beside the partitions'
inputs, because it reads the flow's abstract, which has none.
