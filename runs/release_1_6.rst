Run release_1_6: release 1.6, an overflow after a restart behind a backlog and clears written during a stop, both grades built anew
===================================================================================================================================

Release 1.6 mends two faults of release 1.5's RTL (design review F12 and F13) and builds both grades, 133
MHz and speed grade 150, anew from the RTL. Each fault's test was written from the specification and the
fault's description, run on release 1.5 (commit 6376a83, whose design is that of a419e23) to see it fail,
and run again on the mend.

Faults and their tests
----------------------

F12, an overflow after a restart behind a backlog. With ``fmt_ready`` held until the elastic buffers
overflowed and a group reset during the hold, the reset's restart words lay in the full buffer. The
overflow watch of ``rch_track_align`` started correctly from the old stream's exact place at the first
read after the hold, but every restart word that arrived killed it, and the estimated place that the
reset's restart word left held it, so the overflow's restart word 127 words behind that read was placed
from nothing. Both tracks stayed unplaced until a word reached the head, about 4,000 bits later, and
every mark found meanwhile was dropped. The watch now counts words and tape bits from its read alone
and runs on through restart words that arrive before its slot and through the places that they leave.
It still starts only on an exact place, since an estimated place overstates the fill by the bits of the
stop or the reset.

With the places right, round 5 of ``restart_overflow`` (skew 1,000 bits, a stop onto the initial values)
showed a second overflow: the track that took its reset's restart word first found a new mark 0.5 us
after the release with its buffer within 15 words of full, and held it for about 1,000 cycles while its
partner worked off the rest of its old stream. Since the buffer was full at the watch's read, the watch
gives its room exactly, and a held mark is now dropped while that room still covers what can arrive
before the reads resume. A first threshold of 64 bits passed ``restart_overflow``, but a randomized
variant written for this run (``restart_overflow_random``) overflowed again at seed 16, 6.667 ns: the
track's input buffer still held 5 words, which it works off at 2 bits a cycle before ``eb_ready`` rises,
and the buffer dropped one word 6 cycles before the first read. The threshold is 160 bits.

``restart_overflow`` of the top's unit bench runs 7 rounds at each period: one or two groups restarted
during the hold by a stop onto a saved slot, a stop onto the initial values or a sample soft reset, skews
up to 1,000 bits either way, the hold kept until every elastic buffer has overflowed, and ``fmt_ready``
then high or high in a random share of the cycles. Every frame pair from the second mark after the
overflow's restart word must come (the third after a restart onto the initial values), no pair may hold
two frames, and no buffer may overflow again. ``restart_overflow_random`` runs 4 such rounds with every
setting drawn from its range (restart points 100 to 1,500 bits after the hold's mark, stops of 32 to 2,000
cycles, holds of 0 to 5,000 cycles after the last overflow, duty 50 to 100%) from ``+seed``; ``run.sh``
runs seeds 1 to 3 at 7.5 ns and 1, 2 and 16 at 6.667 ns.

====================== ================================================================================
RTL                    Result
====================== ================================================================================
6376a83 (release 1.5)  ``restart_overflow``: FAIL, 8 failure lines at each period, lost required pairs in
                       groups of every restart kind and a second overflow in round 5
                       (``restart_overflow_1_5.txt``); ``restart_overflow_random``: FAIL at each of the
                       6 listed seeds (``restart_overflow_random_1_5.txt``)
bcc61cd                ``restart_overflow`` PASS at both periods (watch and 64-bit room)
bcc61cd, random        seed 16 at 6.667 ns FAIL (a second overflow, one word), 31 of 32 seeds pass
d584556 (release 1.6)  ``restart_overflow`` PASS at both periods (``restart_overflow.txt``);
                       ``restart_overflow_random`` seeds 1 to 40 PASS at both periods
                       (``restart_overflow_random.txt``)
====================== ================================================================================

The 24 other tests of the top's unit bench pass as before.

F13, clears written while a group is stopped. ``rch_clear_send`` sent the first clear of ``SLOT_VALID`` or
``STATUS`` and collected later ones until the sample side's acknowledgement came back, which cannot
happen while the group's clock is stopped, so a second clear written during a stop landed some ring
cycles after the clock returned, after the restore had read the flags. Each flag now has a clear toggle
of its own. The first mend sent a flag cleared again while its clear was crossing once that one was
seen, but such a clear lands 25 to 30 sample cycles after the clock returns, where it could clear the
flag of a save made by a stop that follows at once, so such a clear is merged into the crossing one
(commit b619e56).

``clears_while_stopped`` of the partition's unit bench runs six stops at 7.5 and 6.667 ns: two to four
``SLOT_VALID`` clears of different slots written while the clock is stopped, at least 6 ring cycles apart
and mixed with other ring writes, the last of the slot that ``RESTORE_SLOT`` names, a control case, and
``STATUS`` overflow clears after real overflows. The restore must load the initial values, ``STATUS`` bit
3 must read 0, every cleared flag must read cleared and no clear may be taken in the 40 sample cycles
after the restore starts. A checker bound to the sender fails a toggle that flips while its own transfer
is outstanding or without a write, and a merged clear that is sent later.

====================== ================================================================================
RTL                    ``clears_while_stopped`` at 7.5 ns and 6.667 ns
====================== ================================================================================
6376a83 (release 1.5)  FAIL, 24 and 32 failure lines: slot 0 restored after its clear (``restore started
                       with flags 21, expected 20``), and so for slots 7, 2 and 4, and an overflow flag
                       cleared after the restore (``clears_while_stopped_1_5.txt``)
314eebb (first mend)   with the sender resending merged clears, the checker and the late-clear watch fail
                       (``merged clear of flag 3 sent after its transfer was seen``)
b619e56 (release 1.6)  PASS at both periods (``clears_while_stopped.txt``)
====================== ================================================================================

Neither model carries a change: the model of the top leaves out the elastic buffer's overflow, and that
of the partition the ring's clear crossing, so the bench's bit-exact plans are release 1.5's, and
``make model-check`` finds them current. The top's sign-off bench at RTL gave the same figures as release
1.5 (234.1 words per 1,000 cycles, 18,643 and 25,198 cycles, gate latency 9).

Sign-off's mutants of the new sender: mutant 15 of the partition's draw and 26 of the top's invert one bit
of ``write_data & ~outstanding`` in ``rch_clear_send``, so that every ``SLOT_VALID`` write clears that slot
as well. Sign-off's locked bench never reads the slot's flag after such a write, so both survive there.
The partition's unit bench kills the same change in every run (``flag 4 sent with no clear written``,
from its clear checker).

The grade's partition and the area recovery
-------------------------------------------

The grade's partition of the first build came out at 55.18% utilization (``FAIL utilization 55.2%, the
target is 52.0% within 3.0``; cells 585,478 um2), against 54.89% at 133 MHz and 54.84% in release 1.5.
Synthesis had grown by 2,804 um2 (the register block's clear toggles: 60 flops where the held masks had
32), and the grade's timing-driven placement and global-route setup repair added about 4,000 um2 more than
at 133 MHz: 258 buffers and 149 upsized cells at global route, chasing a 0.1 ns margin that one path did
not reach (+0.077 ns after it). A trial of ``repair_timing -recover_power 100`` on the first ECO round's
input recovered 2,996 um2 and left setup at +0.039 ns on the flow's margin-scaled slow extraction, so the
grade's partition now runs that recovery in its first ECO round (commit 8850987), which gave 54.98%.

Its top then missed setup at global route by 0.286 ns at ``scan_out[2]`` and 0.092 ns at ``scan_out[3]``:
the recovery had sized a wire buffer on the partition's ``scan_out[2]`` path down to
``sg13g2_dlygate4sd3_1`` (0.923 ns) and one on ``scan_out[3]`` to ``sg13g2_buf_1`` (0.803 ns), which the
partition's own budget for scan outputs (3.0 ns outside) allowed, and the partition's timing view gave
4.404 ns from the clock pin to ``scan_out[2]``. That top flow was stopped at global route. The recovery now
leaves the 110 cells from each output back through buffers to its driver alone (commit d134edd); the
partition's ``scan_out[2]`` then arrives at 4.015 ns at slow against 4.806, at 54.98% utilization.

Release run
-----------

Both release commands ran on this machine (15 cores), each in its own clone of the repository inside the
workspace, whose ``build/`` was a link to a new, empty folder, at 8 threads, side by side. The partitions
were built first with ``make LEVEL=rch_pair final views picture-final`` (``GRADE=150`` for the grade),
then ``RECORD=1 THREADS=8 make signoff`` and ``RECORD=1 GRADE=150 make signoff`` ran on those builds, and
each level's ``signoff run --release`` ran on its recorded figures, committed in its clone:

=========== ======= ===============================================================================
Commit      Start   What happened
=========== ======= ===============================================================================
314eebb     06:21   both partitions started; stopped at 06:24 for the merge rule
b619e56     06:25   both partitions built anew from synthesis (the top's RTL changed meanwhile, which
                    the partition does not read)
d584556     06:54   133 MHz: ``make signoff``; the partition's stages kept their stamps
d584556     06:55   the grade: ``make signoff`` stopped at 07:15 after ``floorplan_pair`` failed at
                    55.18% (above)
8850987     07:26   the grade's partition rebuilt with the recovery (the grade's settings are an input
                    of every stage, so from synthesis), 54.98%
8850987     08:14   the grade: ``make signoff``; stopped at 08:50 when its top missed setup at global
                    route at ``scan_out[2]`` (above)
d134edd     08:50   the grade's partition from its first ECO round, keeping the output cells
d134edd     09:07   the grade: ``make signoff``; after its top's flow (09:57) the remaining steps ran
                    by hand with the script's own commands, so that the top's sign-off could start
                    before the partition's ended. That first recording run of the grade's top
                    started while the partition's sign-off still ran and failed on the missing
                    partition report (``error run: macro.report: there is no file
                    build/signoff/rch_pair_g150/report.json`` at power, ir, drc, lvs and levels), so
                    it ran again once the partition's sign-off had ended
=========== ======= ===============================================================================

The 133 MHz build was not made again at later commits: 8850987 and d134edd change only the grade's
settings and the ECO stage, whose new steps run only where the grade's partition sets them. A rebuild of
both 133 MHz levels at d134edd, in a copy of the build folder, ran their ECO stages again (their stamps
had changed) and gave the same stage digests as the d584556 build (``PASS digests: 21 stages equal`` and
``PASS digests: 17 stages equal``).

============================================ ==================================================== ==========
Step                                         Verdict                                              Time
============================================ ==================================================== ==========
**133 MHz**                                  ``RECORD=1 THREADS=8 make signoff`` (d584556)
flows, ``rch_pair``, to views                pass (built before the command)                      about
                                                                                                  1,600 s
floorplan check, partition                   pass, utilization 54.89%                             10 s
``test=init_freq`` at 7.5 ns, RTL and final  pass, pass                                           174 s,
netlist                                                                                           383 s
``signoff run`` rch_pair ``--record``        ``SIGNOFF PASS rch_pair: 29 passed``                 3,888 s
flows, ``rch_top``                           pass                                                 3,018 s
floorplan check, top; stage digests          pass (channels 41.58 um); written                    80 s
``signoff run`` rch_top ``--record``         ``SIGNOFF PASS rch_top: 30 passed``                  3,574 s
``make checks``, ``make handoff``            pass, pass                                           1,809 s,
                                                                                                  1,213 s
scan shift, four-state check                 pass, pass                                           97, 40 s
``signoff run`` rch_pair ``--release``       first ``SIGNOFF FAIL rch_pair (not signed off): 29
                                             passed; failed: mutants``; again
                                             ``SIGNOFF PASS rch_pair: 30 passed``
``signoff run`` rch_top ``--release``        first, beside the recording run: ``SIGNOFF FAIL
                                             rch_top (not signed off): 30 passed; failed:
                                             record``; again ``SIGNOFF PASS rch_top: 31 passed``
**Speed grade 150**                          ``RECORD=1 GRADE=150 make signoff`` (d134edd)
flows, ``rch_pair_g150``, to views           pass (built before the command, from its ECO)
floorplan check, partition                   pass, utilization 54.98%                             8 s
``test=init_freq`` at 6.667 ns, RTL and      pass, pass                                           174 s,
final netlist                                                                                     509 s
``signoff run`` rch_pair_g150 ``--record``   ``SIGNOFF PASS rch_pair_g150: 29 passed``            about
                                                                                                  3,700 s
flows, ``rch_top_g150``                      pass                                                 3,004 s
stage digests, floorplan check, top          written, pass                                        46 s
``signoff run`` rch_top_g150 ``--record``    first ``SIGNOFF FAIL rch_top_g150 (not signed off):
                                             26 passed; failed: power, ir, drc, lvs, levels``
                                             (above); again ``SIGNOFF PASS rch_top_g150: 31
                                             passed``
``make checks``, ``make grade-classes``,     pass, pass, pass                                     921 s,
``make handoff`` (by hand)                                                                        394 s,
                                                                                                  1,117 s
scan shift, four-state check (by hand)       pass, pass                                           154, 61 s
``signoff run`` rch_pair_g150 ``--release``  ``SIGNOFF PASS rch_pair_g150: 30 passed``
``signoff run`` rch_top_g150 ``--release``   ``SIGNOFF PASS rch_top_g150: 32 passed``
============================================ ==================================================== ==========

The first ``--release`` of the 133 MHz partition ran beside five other runs. Its mutants check counted 25
of 30 (83.3%, at least 85): mutant 5 (bit 4 of ``horner * mu_delayed`` inverted in ``rch_interp``), which
the recording run had proved equivalent in 8.3 s, reached the proof's 20-second CPU limit with no
verdict, and so counted as a survivor. It passed when run again at a lower load. The first ``--release``
of the 133 MHz top was started beside its recording run to save time and compared its figures with
release 1.5's rows of ``runs/signoff.csv``: ``fail synth_cells: 32109, recorded as 30933`` and ``fail
excepted_endpoints: 16664, recorded as 16632``, with every other check passed; it passed when run again on
the recorded rows.

Figures
-------

Sign-off's figures of the four levels (``runs/signoff.csv`` holds them as recorded), setup at slow and hold
at fast:

=================== ========= ======== ========= ======= ======== ======================== ==============
Level               Setup ns  Hold ns  Slew ps   IR %    Power mW Coverage lines, branches Mutants
=================== ========= ======== ========= ======= ======== ======================== ==============
``rch_pair``        +0.861    +0.085   35.2      0.128   65.5     99.47%, 99.08%           26/30, 20/20
``rch_top``         +0.318    +0.099   93.5      0.245   318.8    98.86%, 97.66%           27/30, 15/20
``rch_pair_g150``   +0.106    +0.027   35.9      0.171   73.7     99.47%, 98.78%           26/30, 20/20
``rch_top_g150``    +0.250    +0.101   115.0     0.276   358.8    99.02%, 98.02%           27/30, 16/20
=================== ========= ======== ========= ======= ======== ======================== ==============

Each level's mutants count one mutant that sign-off proved equivalent (the partition's mutant 5 above).
Flat timing across both levels (``make checks``): setup +0.673 ns (``cclk``, slow) and hold +0.068 ns
(``sclk0``, fast) at 133 MHz; at the grade setup +0.063 ns (the recovery bound from ``por_n`` at
``u_pair0``, slow; +0.103 ns for ``cclk``) and hold +0.011 ns (``sclk0``, fast), the grade's thinnest
figures, with the partition's own hold at +0.027 ns (release 1.5: +0.090 and +0.098 ns). Insertion at most
3.087 and 3.148 ns (``sclk0``, slow); skew at most 0.334 and 0.355 ns; 3 cycles of reset release at each of
18,768 pins. The partition holds 3,666 flops in chains of 822, 821, 822, 821, 113 and 267 (28 more than
release 1.5, all in the clear crossing), and the top's own logic 30,080 synthesized cells (29,078 in
release 1.5), which the specification takes as its planned size, 30,100. The hand-off packages' manifests
name d584556 and d134edd. The stage digests are ``digests_*.txt`` and ``grade_150/``, and the pictures
``*_final.png``.

Not run: the stricter antenna deck of the closing notes and an LVS of the hand-off netlists. No test
makes an overflow whose buffer fills after its track has taken a restart word behind a backlog (the
README's open items).
