Trial netlist, synthesis and placement
======================================

The run synthesized both levels at full size from commit 5ab2bfa with ``OWN_TAPS`` = 3 and placed them with
``make ci-place`` and ``make LEVEL=rch_top place check-place check-floorplan`` on 8 threads. The partition
takes about 7 minutes from a clean build to placement.

Size
----

The first synthesis of the partition at ``OWN_TAPS`` = 5 gave 36,195 cells (33,797 without buffers, ties
and memories, 3,634 flops) and 553,000 um2 of cells. That is 1.8 times the planned 19,000 cells. The
per-track units came out at about 13,100 cells against the planned 8,200, mostly in the FIR and LMS
multiplier arrays, the six-sample interpolator and the detector's branch metrics. At the planned core of
1,500 x 760 um the partition placed at 64.8%.

``OWN_TAPS`` = 3 comes nearest the planned size. It gave 32,683 cells (30,542 without buffers) and
504,000 um2. The acceptance bench passes all ten runs at 3 and at 5. The core was then widened, keeping its
height so that the top's die height stays near the plan, to 1,776 x 759.8 um, which places at 51.3%
(cells, taps and macros over the core). The top's own logic came to 20,796 cells (19,549 without buffers,
3,322 flops). The top's die follows from the partition outline: 2,389 x 3,376 um.

Timing after placement
----------------------

Lines from the reports (``runs/trial/*_place_*.txt``):

::

   rch_pair  func  cclk   0.966  0.000  0
   rch_pair  func  sclk   0.727  0.000  0
   rch_top   func  cclk   0.134  0.000  0
   rch_top   func  sclk3  2.404  0.000  0

Every clock meets the placement goal of -0.375 ns (5% of the period) with margin, so no RTL path was changed for timing. The
partition's worst path is inside ``u_track_a/u_interp``, and its core path is the elastic buffer's SRAM read
into ``eb_word``. The top's worst ``cclk`` path is in ``rch_sync_detect`` (about 34 gates, 2-bit step). It
is the first risk once the tree and routing add their delay, since setup reads about 0.6 ns worse at global
route. Hold is not repaired yet. The first top placement, made at ``OWN_TAPS`` = 5 with ideal clocks, showed
-0.155 ns at the fast corner from ``u_strip_a`` into the de-interleave SRAM's clock pin.

What was not run
----------------

Clock trees, routing, hold repair, scan stitching, IR drop, DRC and LVS were not run. The placer did not
keep track A in the south half and track B in the north half: inclusive regions were ignored and exclusive
fences diverged, so the timing-driven placer split the tracks west and east instead.

.. image:: trial/rch_pair_placed.png
