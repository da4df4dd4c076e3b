Run eco_init_freq: the saturating initial step as a change on the routed partition
==================================================================================

Release 1.1 changes one expression of ``rch_state_store``: the initial timing step, 0xFAE1 + 16 x
``INIT_FREQ``, saturates at 0xFFFF where releases 1.0 and 1.0.1 wrap it modulo 2^16 (review finding R21).
The change is made on release 1.0.1's routed partition. Release 1.0.1's RTL, flow and constraints are
unchanged, ``eco/init_freq/rtl.patch`` and ``bench.patch`` are applied to a copy under
``build/eco_init_freq/``, and ``make eco`` runs the scripts of ``eco/init_freq/`` on
``build/rch_pair/final.odb`` as make builds it from 1.0.1's flow. This run was made on a new machine of the
project's kind, from an empty build folder, with the change's scripts of commit 681712c; the release run of
release 1.1 (record "Run release_1_1") repeated it from a clean checkout.

The start
---------

The start was built from the committed flow of release 1.0.1 at 8 threads and compared stage by stage with
the release's digests (``make digest-compare DIGESTS=runs/release_1_0_1``, ``make eco-start``) before the
change ran. This is the first build of release 1.0.1 on another machine, and every stage agrees::

    PASS digests: 21 stages equal        (rch_pair)
    PASS digests: 17 stages equal        (rch_top)
    SAME global_route: contents equal, database file differs

As on the release's own machine, only the global-route database files differ, with equal instances,
connectivity, pin order, wires and guides.

The patch
---------

Synthesis merged the sum into the state store's output multiplexer, so no net of the old sum exists to cut
at. The change is therefore made where the initial word leaves the state store: the frequency field of
``state_load_data`` (bits 32 to 47) is cut between each driver and its loads, and
``eco/init_freq/saturate.sv`` describes the changed logic there, the carry of the patched sum gated by the
frequency word being loaded and no slot being restored, ORed into each bit. ``eco/init_freq/derive.tcl``
synthesises it with Yosys and ABC's area mapping to the partition's cells, with the fanout held to Liberty's
8: 16 ``sg13g2_or2_2``, 2 ``sg13g2_or3_2``, 2 ``sg13g2_inv_1``, one ``sg13g2_nor4_1``, one
``sg13g2_a21oi_1`` and 2 ``sg13g2_buf_1``, 24 cells. A full resynthesis of the patched RTL gives one cell
more in the state store than 1.0.1's (355 against 354), but in a new structure that a change on the routed
database could only copy by removing the old cone.

``eco/init_freq/eco.tcl`` finds the field, control and driver nets by name query, cuts the 16 field nets,
creates the patch's cells and nets from its netlist, and starts each cell at the centre of the pins that it
joins. With every cell of the start locked it legalises only the new cells into free rows, where the fill
gives way, and stops if a cell of the start moved. Only the nets of the new cells lose their wires; global
and detailed routing run incrementally, then fill and antenna repair. One database is saved for each step
(``eco_place.odb``, ``eco_global_route.odb``, ``9_eco.odb``), and the flow's own final, GDS and view steps
(one corner a session) follow.

The change's check (``eco/init_freq/check.tcl``) times the extracted partition at slow and fast and holds
every net to Liberty's slew, capacitance and fanout limits. On the first pass it failed::

    limits: 1 violations on the 50 rerouted nets, 0 elsewhere
    FAIL: 1
    u_state_store/_259_/Y                     8      9        (VIOLATED)

``state_load_select[1]`` had 8 loads, and the patch made a ninth. The script now splits any net of the start
that the patch would take past the limit: a ``sg13g2_buf_1`` takes the patch's pins and the nearest existing
load, so that the net keeps 8. The second pass::

    patch: state_load_select\[1\] split, 1 patch pins and 1 loads behind eco_init_freq_24
    patch: 51 nets routed again
    limits: 0 violations on the 51 rerouted nets, 0 elsewhere
    PASS

Nothing else needed repair. Antenna repair found no violation, and the detailed route of the whole
partition took 435 s of the step's time.

============================== ====================================================================
Figure                         Value
============================== ====================================================================
cells added                    25 (24 of the patch, one split buffer)
cells moved, resized, removed  0, 0, 0 (sign-off's ``frozen`` figures)
nets reconnected               51: 32 halves of the cut field nets, 10 control nets, 8 inside the
                               patch, one split net
nets rerouted                  92 (sign-off's figure): the 51 and 41 neighbours whose wires the
                               detailed router moved
============================== ====================================================================

The router moved wires of nets that the change did not touch, clock nets among them (``clknet_*``,
``delaynet_*`` of the skew chains, ``smp_clk``). The clock tree's cells, places and sinks are unchanged
(sign-off's ``frozen`` item ``clock_tree``: 0 changes), and the skew and insertion below were measured
again on the result. Holding those wires would need the routes of all other nets made special wires in a
scratch database, as the flow does not offer; it was not done.

.. image:: eco_init_freq/rch_pair_eco.png
   :alt: rch_pair after the change, with the 25 new cells ringed in red

Timing, limits and layout before and after
------------------------------------------

============================================ ==================== ====================
Figure                                       1.0.1                1.1 (this run)
============================================ ==================== ====================
partition setup, slow / fast (flow's final)  +0.696 / +2.214 ns   +0.696 / +2.214 ns
partition hold, slow / fast                  +0.317 / +0.099 ns   +0.317 / +0.099 ns
through the patch, setup slow / fast         not present          +2.481 / +5.484 ns
through the patch, hold slow / fast          not present          +1.130 / +0.407 ns
top setup / hold (sign-off, partition views) +0.339 / +0.091 ns   +0.339 / +0.091 ns
flat cclk setup, slow (``make checks``)      +0.496 ns            +0.496 ns
flat cclk hold, fast                         +0.046 ns            +0.046 ns
flat skew at slow, sclk / cclk / rclk (ns)   0.163-0.174 /        0.163-0.174 /
                                             0.284 / 0.262        0.284 / 0.262
flat insertion, sclk0 at slow                3.026 ns             3.027 ns
limits, routing, antennas, LVS (partition)   clean                clean
============================================ ==================== ====================

The flat figures are from ``make checks`` on this machine's build of 1.0.1 and on the change inside the
released top (``runs/eco_init_freq/flat_checks_diff.txt`` lists every figure that moved, by 1 ps at most
but for the shift-mode ``path_delay`` group at slow, 8 ps). The partition's abstract is unchanged byte for byte, so the top's database is release 1.0.1's as it
stands; its layout is streamed again with the changed partition's GDS.

Sign-off of the change in this run
----------------------------------

Both configurations read cleanly and pass the lock, which holds them to the locked limits of their
level::

    signoff validate signoff/rch_pair_eco.toml   The keys, types and limits are valid. No check was run.
    signoff validate signoff/rch_top_eco.toml    The keys, types and limits are valid. No check was run.
    signoff run signoff/rch_pair_eco.toml --only lock    PASS  lock  1 of 1 items passed
    signoff run signoff/rch_top_eco.toml --only lock     PASS  lock  1 of 1 items passed


``signoff run signoff/rch_pair_eco.toml`` without the bench groups (the bench then had a thirteenth run,
which sign-off refuses) passed size, structure, crossings, placement, grid, parasitics, electrical, slack,
corners, routing, rtl, equiv, power, ir, lvs and drc (3,136 s, beside other runs); ``frozen`` failed on an
``except`` for fill that matched nothing, since sign-off does not count fill as placed cells, and the entry
was removed, and ``goals`` on the first ceiling for rerouted nets (51), which left out the neighbours that
the router moves. The top's configuration passed its slack, clocks, electrical and crossings on the new
views. Its ``frozen`` refused a start equal to the final database; a copy of the database was refused as
well (in the release run), so the start is the released top's DEF, written by the flow from the same
database.

The bench
---------

``eco/init_freq/bench.sh`` runs ``test=init_freq`` of ``bench.patch`` (40 starts from an unsaved slot in all
four groups, 0x00, 0x51, 0x52, 0x7F, 0x80 and 0xFF among them, each after a stop and after a soft reset with
the register written while running). The loaded step of every track is compared with the model bit for
bit, and acquisition is judged for the starts within 0.5% of the bit rate. On the patched RTL::

    INIT_FREQ 52 group 1 restart after a stop: expected step ffff, loaded ffff.00 ffff.00 (tracks A, B),
       as the model, acquired not judged (start beyond 0.5% of the bit rate)
    PASS init_freq (patched RTL) in 1.9 s

On release 1.0.1's RTL the run fails for every value from 0x52 to 0x7F that it tries::

    INIT_FREQ 52 group 1 restart after a stop: expected step ffff, loaded 0001.00 0001.00 (tracks A, B),
      DIFFERS FROM THE MODEL, acquired not judged (start beyond 0.5% of the bit rate)
    INIT_FREQ 7f group 2 restart after a stop: expected step ffff, loaded 02d1.00 02d1.00 (tracks A, B),
      DIFFERS FROM THE MODEL, acquired not judged (start beyond 0.5% of the bit rate)
    FAIL init_freq (unpatched RTL) in 2.0 s: BENCH FAIL init_freq: 8 of 40 tries load another step than the
      model or do not acquire

``eco/init_freq/bench_gates.sh`` runs the same test with all four partitions as the change's final netlist
(Verilator, cell models written from the Liberty functions, step flops found by their output nets): 40 of
40 steps as the model and 16 of 16 judged starts acquired, every line equal to the RTL run's; on release
1.0.1's netlist, 8 of 40 differ. The run needs a view into the step registers, which sign-off's bench does
not allow, and sign-off allows twelve runs, which the bench already has, so it stays outside sign-off.

The bench's ``reset_sample`` wrote 0x7F to keep group 0 from delivering, which relied on the wrap. With the
change the step saturates and the loop slips, and the run, bit-exact since this release's bench work, failed
on the patched RTL::

    BENCH FAIL group 0 frame pair 5 (reference 5, frame 9): 2002 bits differ, first in word 0: a611cfc6,
    expected a5000009

A reference from the patched model did not match either (2,103 bits in the same frame pair), since the
models do not follow a loop that slips. The run now starts group 0 at 0x80 (5% slow), which both releases
load alike, and passes on both RTLs. A first release run, started before this was found, was stopped during
the partition's flow.

Not run or open
---------------

- The router's moves of untouched wires, clock nets among them, described above.
- Acquisition is judged by the bench from ``INIT_FREQ`` 0xF0 to 0x10 only. In a trial of the bench with
  its data check made non-fatal (a scratch copy, not kept), on the nominal channel, starts from 0xE0 to
  0x30 acquired, and 0xD0, 0xD8, 0x40, 0x51, 0x52 (the saturated step, 2% fast) and 0x80 did not.
- The gate-level run is at zero delay, two-state, on one seed and the nominal case.
