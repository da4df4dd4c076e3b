Second pass: the whole sign-off as one command
==============================================

The run is ``RECORD=1 make signoff`` on 8 threads at commit 350eaa4, from the frozen RTL (commit
7344e57) through both levels' flows, then ``signoff run`` on the partition and on the top, ``make checks``,
``tests/scan/run.sh final`` and ``tests/xcheck/run.sh final``. The flows had been brought up to date just
before by ``make LEVEL=rch_pair final views picture-final`` and ``make LEVEL=rch_top final picture-final``
with the same commit's flow, so the command's flow steps only confirmed them. The figures went to
``runs/signoff.csv``. The console output of each step is in ``second_pass/*.txt``.

Changes since the first pass
----------------------------

The first pass left slew and capacitance misses at both levels, a flat ring-clock skew of 0.740 ns and a
failing rtl check at the top (R18 to R20 in the design review).

The routed-database change (``flow/eco.tcl``) now reads the extraction at sign-off's three corners, each
a copy scaled as sign-off scales the kit's nominal rules (1.12 at slow, 0.88 at fast) with the 10% design
margin on top at slow and typical. Every net over a slew or capacitance limit there gets a
``sg13g2_buf_8`` beside its driver (2 nets in the partition, 31 in the top). The same stage takes out the
tree builder's delay buffers on the late side of each clock while the range of arrivals narrows: five of
sixteen on the top's ring registers, 0.50 ns. It also moves registers that the tree builder left on trunk
nets to the nearest leaf (3 in the partition, 4 in the top), after five of them reached 187 ps of clock
slew at the typical corner against 150.

The top is synthesized without state re-encoding, and each flop is named after its register bit. The
equivalence check holds the three partition scan inputs that the flow rewires, like the scan ports. The
own flat checks read the extraction scaled per corner as sign-off does, where the first pass read the
nominal one at both corners.

The bench gained checks in four runs (noise at 1.5 LSB in ``stop_restart``, a slot cleared alone and saved
again, a soft reset onto frozen initial values, cut frame pairs that must not arrive, and a functional
window in scan mode).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Figure
     - rch_pair
     - rch_top
   * - Verdict
     - OPEN (27 passed, mutants open)
     - FAIL (26 passed; slack and electrical failed; mutants and levels open)
   * - Sign-off slack, both modes, three corners
     - setup +0.697, hold +0.081 ns
     - setup **-0.708 ns** at 32 of 6,993 cclk endpoints (slow corner), hold +0.041 ns
   * - Electrical limits
     - met
     - **one net** over: ``wire11174/X`` 436 fF (at most 300), 2.774 ns slew at ``place9852/A`` (at most 2.507)
   * - DRC with the extra rules, LVS, antennas, routing
     - pass (DRC 44 minutes)
     - pass (DRC 60 minutes, the latch-up rules alone 56)
   * - IR drop, power
     - pass, 62.3 mW
     - pass, 289.4 mW with the four partitions
   * - rtl, equiv, gate-level runs, crossings
     - pass
     - pass; 8 of 10,850 rtl points rest on random runs
   * - Flat timing, both modes, slow and fast
     - in the flat run
     - met except func at the slow corner (cclk -0.708 ns, the same 32 endpoints); worst hold +0.074 ns (cclk, fast)
   * - Clock skew at the slow corner (flat)
     - sclk 0.356, cclk 0.116, rclk 0.033 ns
     - sclk0 to 3 0.356, cclk 0.516, rclk 0.380 ns (limit 0.6)
   * - Longest insertion at the slow corner
     - 2.784 ns
     - 2.995 ns flat (limit 5.1)
   * - Mutants
     - 19 of 30, 14 of 20 in control
     - 21 of 30, 17 of 20 in control
   * - Mutants, bench of commit 8f0188d
     - 19 of 30, 16 of 20 in control
     - 23 of 30, 19 of 20 in control
   * - Scan shift, four-state reset
     - 6 chains pass
     - 19 chains pass; no control output unknown after reset
   * - Reset release
     - in the flat run
     - 3 cycles at every one of 16,866 reset pins

Lines from the reports:

::

   PASS signoff_pair (2621 s)
   FAIL signoff_top (3597 s)
   FAIL checks (810 s)
   fail setup/func/slow_1p08V_125C: -0.70809 ns (at least 0), u_group0.u_strip_b/position[4]_reg/Q to u_group0.u_strip_b/user[2]_reg/D; 32 of 6993 endpoints miss, by 8.932 ns in all
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst wire11174/X 436.1 fF (at most 300)
   flat  slow  rclk         589     2.271     2.651   0.380  pass    u_pair0/_2362_/CLK
   PASS drc          3 of 3 items passed, 3591 s
   SIGNOFF OPEN rch_pair (not signed off): 27 passed; open: mutants
   SIGNOFF FAIL rch_top (not signed off): 26 passed; failed: slack, electrical; open: mutants, levels

Misses
------

Every miss stands in ``signoff/pending`` with its figure. The top's setup miss sits in one unit: in
``u_group0.u_strip_b`` a ``nor2_1``, a ``nand3_1`` and a ``nand2_1`` drive 90 to 190 fF of route each, with
slews of 1.3 to 1.6 ns, after global routing had estimated +0.16 ns for the same logic. The change on the
routed database repaired hold only, so nothing sized those gates. The overloaded net comes from the same
change: ``repair_design`` there judged the nets that it made on wire-load estimates, and its buffer
``wire11174`` (a ``sg13g2_buf_1``) drives a 1.6 mm route. Commit 0a4d957 drops ``repair_design`` from the
change and adds a setup repair by sizing alone on the scaled extraction. Run in a scratch build from this
run's routed top, it resized four gates, and the flow's own report at the scaled slow corner then read
+0.54 ns of setup, +0.07 ns of hold and no slew or capacitance violation. That is the flow's figure, not
sign-off's. The change also moves the partition, so both levels were rebuilt with it after this run, and
only sign-off's parasitics, corners, slack, electrical, clocks, routing and antenna checks were run on
them. The partition passed all of them, with unchanged slack. The top had no electrical violation and
passed clocks, routing and antennas, but missed setup by 0.476 ns at 4 endpoints on another path
(``u_arbiter/count[2]_reg`` to ``u_group3.u_deinterleave.full_count[1]_reg``). In that change the hold
repair that follows the setup repair allows setup misses, and the reroute comes after both.

The flat check fails on the same 32 endpoints. The mutant scores stay below 85% at both levels after three
rounds of directed checks. The top's levels check stays open while the partition's run is OPEN.

What was not run
----------------

The bench of commit 8f0188d came after this run: with it, ``signoff run --only bench,gatesim,coverage``
and ``--only mutants`` were run again on both levels' netlists of this run, and pass apart from the mutant
bars (figures above). ``runs/signoff.csv`` holds this run's figures, and was not renewed by those reruns.
DRC density was not checked by the command at either level.

.. image:: second_pass/rch_pair_final.png

.. image:: second_pass/rch_top_final.png
