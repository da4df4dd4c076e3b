Design review
=============

The plan was read against the requirements, apart from its writing, in three passes: ordinary
operation; limits, errors and mode changes; and budgets. A second reading added R11 to R14, the first routed
pass and its checks added R15 to R17, the first full sign-off added R18 to R20, the closure runs and the
bit-exact bench added R21 to R23, the ring-clock skew of the closure rebuild added R24, a rebuild of
release 1.0 added R25, speed grade 150 added G1 to G6, and the verification of release 1.2 added F1 to
F4. Each finding below has a failing case that was worked through the plan step by step. The specification carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The stop's group reset cleared the elastic buffer's write pointer while the core side kept reading.
       With both pointers at 85 and the buffer drained, Gray 0x7F falls to 0x00 in one cycle, the read side
       sees 171 words in a 128-word FIFO and re-reads old frames, so a duplicate frame pair reaches the
       formatter.
     - high
     - Both pointers and their synchronized copies are reset only by ``por_n``. The restart-marked word is
       written at the next address.
     - ``test=stop_restart``: no duplicate or missing frame pair in any group
   * - R2
     - A restore slot's valid flag could not survive both power-on and the group reset. After power-on,
       group 1 saves slot 0 and restores slot 1, which was never written. A flag in the SRAM is random, and
       a flag in gated flops is cleared at every stop.
     - high
     - One valid flag per slot in ``rch_stop_ctrl`` on the ungated branch, cleared only by ``por_n`` or a
       ring write, set after the last save write. An unsaved slot restores the initial values.
     - ``test=stop_restart``: first restore of an unsaved slot
   * - R3
     - Ring registers qualified by a toggle broke when only one side was reset. The LMS step is written
       twice, so the toggle is back at 0. The receiver, reset by the stop, returns to its default and sees no
       event. A ring-only reset made a false event in every running group.
     - medium
     - Sample-side copies and their toggle references are reset only by ``por_n``. The ring domain has no
       reset but ``por_n``. The restore waits until every ring transfer into the group has landed.
     - ``test=ring``: write of ``RESTORE_SLOT`` while the group is stopped
   * - R4
     - An asynchronous soft reset could corrupt another wrap slot. A save writes address 43. A soft reset
       clears the address flops in the SRAM's setup window and the word lands at 11, a valid slot.
     - medium
     - Soft resets act only with the stop gate closed (sample) or as a synchronous clear (core).
       ``rch_stop_ctrl`` defers a sample soft reset until a save or restore has finished.
     - reset run: soft reset during a save, then a restore of the saved slot
   * - R5
     - Sample-domain reset release took 6 (7) cycles, because the distribution registers were on the gated
       clock. With the clock running and the flag high, the synchronizer releases at edge 2, the flag
       synchronizer at 4, the gate enable at 5 and the first gated edge comes at 6.
     - high
     - The sample domain's distribution registers are on the ungated branch and balanced into the gated
       tree. The group reset is released with the gate still closed.
     - reset run: ``por_n`` with the flag high and low; release count at every leaf by the project's own
       reset-release script
   * - R6
     - One ``eb_ready`` for both track FIFOs deadlocked alignment. Track A's mark is 10 words ahead of B's.
       The top holds A, A's word sits in the output register, and B's mark is stuck behind it until both
       FIFOs overflow.
     - high
     - ``eb_ready[1:0]``, one per track. ``rch_eb_read`` reads only a track whose ready is high.
     - ``test=skew``: skew near the window with the held track's word next
   * - R7
     - Alignment with no skew window paired frames one apart. After a restart, A finds mark 1 and B,
       locking later, finds mark 2 first. Every later pair mixes frames k and k+1.
     - medium
     - A skew window W = 1,024 bits within a group. ``rch_track_align`` drops a held mark when the partner's
       does not follow within W.
     - ``test=stop_restart``: a restart in which one track misses its first mark
   * - R8
     - The throughput figure had no window. Counting every word of a 50,000-cycle run reads 205 against the
       goal of 225, although the design delivers 234.
     - low
     - ``words_per_kcycle`` is counted over whole frame periods, from each group's first ``fmt_last`` to its
       last.
     - ``test=workload``
   * - R9
     - The unit estimates added to 23,000 cells per partition, not 19,000, so the floorplan did not close.
       23,000 cells and two SRAMs fill 59% of a 1,500 x 760 um core.
     - high
     - Unit figures corrected to 19,000. The die height is derived from the keep-out and the three
       partitions above it (3,380 um). The first synthesis replaces the figures and sets ``OWN_TAPS``.
     - first synthesis cell count; placed utilization from the floorplan check
   * - R10
     - Group 0's de-interleave SRAM did not fit beside ``u_pair0``. The keep-out pushes ``u_pair0`` to
       x = 398 um, which leaves about 250 um of column for a 417 um SRAM.
     - medium
     - Group 0's SRAM is stacked with group 1's, level with ``u_pair1``.
     - the top's floorplan run and the floorplan check
   * - R11
     - An asynchronous soft reset cleared logic that feeds the running, power-on-only elastic-buffer
       pointers. The distribution register switches at edge n, the packer's flops clear 6 ns later, and the
       write pointer's next state changes inside the setup window of edge n+1, so the pointer can capture a
       mixed value and stay wrong until ``por_n``. Recovery checks only the release, and simulation has no
       such delay.
     - high
     - A sample soft reset runs the stop sequence without a save: the gate closes before the group reset is
       asserted and opens after it is released. The core soft reset is a synchronous clear
       (``core_clear``), so its assertion is an ordinary timed path.
     - reset runs: each soft reset in mid-traffic; timing of ``core_clear`` paths in sign-off
   * - R12
     - Registered ``eb_ready`` and ``eb_valid`` had no transfer rule. After the top lowers ready, words
       already in the read pipeline still arrive. A top that used valid-and-ready ignored them and lost
       bits, and a partition that held them blocked the shared bus and deadlocked alignment.
     - high
     - ``eb_valid`` alone is the transfer. ``eb_ready[t]`` is permission to start reads, and at most 3 words
       of a track arrive after it falls. The top keeps room for them.
     - ``test=skew`` and ``test=backpressure``; assertion of the bound in ``rch_eb_read``
   * - R13
     - A core soft reset cleared one side of the core-side ring handshakes. After an even number of writes
       the toggle is back at 0, and the reset copy runs with its default while the ring holds the programmed
       value. The partition had no power-on-only core reset for its read pointers.
     - medium
     - The core domain's asynchronous reset is power-on only (``core_rst_n`` to the partitions), and the
       core soft reset is the separate synchronous ``core_clear``, which leaves ring copies, toggle
       references, pointers and synchronizers alone.
     - reset run: core soft reset after ring writes, then traffic with the programmed ``SYNC_TOL``
   * - R14
     - A stop before the restore finished saved reset taps as a valid slot. Slot 5 holds converged taps.
       The clock returns, and the flag falls again while the restore waits. The stop writes the reset taps
       into slot 5 and sets its flag, and the next restart loads them.
     - medium
     - A stop cancels a pending restore. The stop saves and sets the flag only if taps and loop state were
       loaded since the last group reset, and otherwise leaves the slot and its flag unchanged.
     - ``test=stop_restart``: a stop during the restore wait, then a restart from that slot
   * - R15
     - ``eb_restart`` loaded the memory's bit 31 on every cycle. After power-on the elastic buffer is
       unwritten, so in a four-state simulation the partition's ``eb_restart`` was unknown for 40 cycles
       after reset, with ``eb_valid`` low.
     - low
     - ``eb_restart`` is loaded as the fetch's valid and bit 31, so it is 0 whenever no word is fetched.
     - four-state reset check (``tests/xcheck``): no control output unknown after reset
   * - R16
     - Flattening merged the replicated reset distribution registers and the core clear copies into one
       register each, so one flop drove about 3,000 reset pins in a partition and one ``core_clear`` copy
       fed all four partitions.
     - medium
     - Synthesis keeps every register of ``rch_reset_sync`` and ``rch_core_reset``.
     - the reset release check (``make check-reset``) and the crossings check, which count the stages
   * - R17
     - The first routed top overflowed global routing west of the partitions. The partitions block Metal1
       to TopMetal1, so the north pins above ``u_pair3`` and the sample ports' buffers had only the 17 um
       margin and a 7 um strip above ``u_pair3``.
     - medium
     - A 40 um channel above ``u_pair3``, a 20 um strip of rows along the west edge, and the north pins
       above the top's own column.
     - top global route without overflow (run ``first_pass``)
   * - R18
     - The routed-database repair read the nominal extraction at the slow and fast corners only. Sign-off
       takes 1.12 times that capacitance at the slow corner, and the memories' inputs allow 0.476 ns of
       slew at the typical corner against 0.595 ns at the slow one. The repair also sized each new net on
       wire-load estimates. One memory input in the partition and 18 pins and 3 drivers in the top were
       over their limits (up to 3.0 ns against 2.51).
     - medium
     - The repair reads sign-off's three corners on scaled copies of the extraction, with the design
       margin on top, and first puts a strong buffer beside the driver of every net over a limit.
     - sign-off electrical check at both levels (run ``second_pass``)
   * - R19
     - The tree builder balanced the top's ring registers against the partitions' ring pins on placement
       estimates, which make the long wires to the partitions far slower than routed, and placed 19 delay
       buffers on the registers' branch. Once routed, the top's ring registers stood 0.5 to 0.7 ns after
       the partitions' (flat rclk skew 0.740 ns).
     - medium
     - On the extracted routes, the delay buffers on the late side of each clock are taken out while the
       range of arrivals narrows, the partitions' registers counted at their pin plus the insertion delay
       of their slow timing view.
     - flat clock check (``make checks``), rclk skew 0.344 ns (run ``second_pass``)
   * - R20
     - Synthesis re-encoded the eight sync-detector state machines of the top, and the comparison of the
       top's netlist with its RTL failed in and after them (2,591 of 3,158 registers), while the same
       netlists passed every gate-level bench run.
     - low
     - The top is synthesized without state re-encoding, and each flop is named after its register bit.
     - sign-off rtl check of the top (run ``second_pass``)
   * - R21
     - ``INIT_FREQ`` from 0x52 to 0x7F wraps the 16-bit initial step. At 0x52 the sum 0xFAE1 + 0x520 is
       0x10001 and the loop starts at a step of 0x0001, about 1/65,000 of the nominal rate, and does not
       acquire.
     - low
     - Releases 1.0 and 1.0.1 restrict ``INIT_FREQ`` to 0x80 to 0x51 (-128 to +81), as their interface
       states. Release 1.1 makes the sum saturate at 0xFFFF, by a change on 1.0.1's routed partition
       (``eco/init_freq``).
     - bench run ``test=init_freq`` (0x00, 0x51, 0x52, 0x7F, 0x80 and 0xFF in a running and a restarted
       group, the loaded step against the model), at RTL and on the changed partition's netlist (run
       ``eco_init_freq``)
   * - R22
     - The change on the routed database repaired hold with setup misses allowed. On the top it put four
       delay cells (2.8 ns) on the path from ``u_arbiter/count[2]_reg`` to
       ``u_group3.u_deinterleave.full_count[1]_reg``, which had +0.39 ns before and then missed by 0.476 ns.
     - high
     - Hold repair everywhere in the flow keeps the setup margin, setup repair by sizing follows it, and the
       change runs a second round on the first round's extraction.
     - flow's final report at sign-off's scaled corners, sign-off slack check (run ``third_pass``)
   * - R23
     - The flow estimated wires with the platform's correlation values, which give Metal2 and Metal3 a
       resistance 5.5 and 3.3 times the extracted 0.44 ohm/um, vias a tenth of the extracted 20 ohm, and
       Metal5 60% of its extracted capacitance. One top endpoint lost 0.75 ns from global route to
       extraction.
     - medium
     - The flow estimates with per-layer values fitted to the extraction of both levels
       (``scripts/fit_rc.py``), scaled per corner as sign-off scales the extraction, with the design margin
       on top at slow and typical, and a 0.8 ns data slew limit until routing.
     - ``make correlation``: the top's worst loss from global route to extraction is 0.17 ns (run
       ``third_pass``)
   * - R24
     - The tree builder ended each partition's ring branch at a buffer in the west channel and left the
       wire on to the pin unbuffered. Partitions block Metal1 to TopMetal1, so the wire ran 0.4 to 2.1 mm
       round them, at 0.20 to 0.61 ns of slew at the slow corner. Each partition's registers then came 0.05
       to 0.16 ns later than its timing view says, by a different amount. On the rebuild after the clock
       split the flat rclk skew was 0.656 ns, with the top's ring registers early and no delay buffer to
       take out on the late side.
     - medium
     - After the tree is built, a partition clock pin more than 800 um from its driver along the channels
       gets a repeater every 800 um and one beside the pin. On the routed top, where no delay buffer can
       be taken out and the range of arrivals is within 50 ps of the limit, each early group (the top's
       own registers, or one partition pin) gets buffers until its centre meets the latest group's centre.
     - flat clock check (``make checks``), rclk skew 0.560 ns (run ``release_1_0``)
   * - R25
     - A rebuild of release 1.0 from its commit gave another layout: two builds of one commit on one machine
       parted at the floorplan, where spare tie cells were removed in the order of their object handles,
       which hold addresses, so the database reused their slots differently in each run and global
       placement read another pin order. The rebuild's flat core-clock skew was 0.620 ns against
       release 1.0's 0.502: no step of the flow acted on the core clock after the tree builder, whose
       balance varies with the build.
     - high
     - The tie cells go in name order, and stage digests of every build are committed with a release and
       compared by ``make digest-compare``. On the routed database every clock's sinks are timed at slow
       and fast, and early subtrees get buffer chains until every sink lies within 0.30 ns (partition)
       or 0.40 ns (top) of the latest.
     - two builds compared stage by stage (run ``release_1_0_1``); flat clock check, cclk 0.284 and
       rclk 0.262 ns at slow (run ``skew_trial``)

Also checked and found sound: the output rate (0.234 words per core cycle), the SRAM read path at the slow
corner with about 0.4 ns to spare, the one-cycle ACS and the 8-cycle timing loop (no margin left), the port
budgets, reset recovery and removal across the die, insertion delay (about 3 to 3.5 ns estimated for the
longest tree), the IR-drop split, pin counts per edge and the 40 um channels.

Speed grade 150
---------------

The plan's derivative at 150 MHz (sample and core clocks at 6.667 ns, release 1.1's function, outline and
pins) was read against the requirements, the grade's limits and release 1.1's records, bench and
constraints.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The bench took only the core period from ``+period_ns``. At the grade's 6.667 ns the sample clocks
       stayed at 7.496 to 7.504 ns, 12.5% off the stated period, ``words_per_kcycle`` fell to about 208
       against 225, and the sample data change 3.4 ns after the rise landed past the fall, so a locked
       bench could never pass the grade.
     - high
     - Every sample period follows ``+period_ns`` with the bench's offsets (0, -4, +4 and -2 ps), the data
       change is scheduled 3.4 ns after the rise on its own, and the model writes reference plans for each
       period the bench runs at.
     - all twelve runs and ``test=init_freq`` at 7.5 ns compared line by line with release 1.1's bench,
       and all passing at 6.667 ns on release 1.1's RTL (run ``grade_150_trial``); sign-off's bench,
       coverage and mutants at both grades' configurations; the grade's sign-off bench and gatesim at
       6.667 ns and ``test=init_freq`` at RTL and on its final netlists (run ``release_1_2``)
   * - G2
     - The release run's thread budget could push release 1.1 off the count its stage digests were made
       at: its ``make signoff`` runs two levels side by side, and fitted beside the grade in 15 cores it
       would fall under 8 threads, where its detailed route was never shown to repeat.
     - high
     - Release 1.1 is always built at 8 threads. The grade's builds pin their own count (8), and the two
       release commands run one after the other or side by side, each whole.
     - ``make digest-compare DIGESTS=runs/release_1_0_1`` of a base build at 8 threads after the grade's
       changes to shared files, 21 and 17 stages equal (run ``grade_150_trial``); release 1.1's release
       command at 8 threads beside the grade's (run ``release_1_2``)
   * - G3
     - Both ways offered to keep the base RTL reached the base build. The base designs and the Makefile
       read every ``*.sv`` under ``rtl/``: a grade copy of a module there is a duplicate, a new module
       changes the base's synthesis, mutants and coverage, and a parameter edits frozen files and renames
       objects of the netlist, so every later digest changes.
     - high
     - ``rtl/`` stays byte-identical. ``GRADE=150`` builds from a copy in ``build/grade_150`` with the
       ``INIT_FREQ`` change applied and then any patch of ``grade/150``, named by the grade's own designs.
     - base digests equal after the grade's changes (run ``grade_150_trial``); the grade's equivalence and
       bench on the copy (run ``release_1_2``)
   * - G4
     - The budget left out the top's worst sign-off path, ``u_pair0`` to ``scan_out[1]`` in ``func``
       against the project's 0.5 ns functional budget for the scan ports: +0.339 ns at 7.5 ns, about
       -0.47 ns scaled to 6.667 ns, with 3.64 ns of partition insertion and clock-to-output and 2.49 ns of
       buffers from the south partition to the north pins.
     - high
     - The class is timed in the grade's trial and the route is buffered by the flow's repair at the
       grade's period. The functional budget of the scan ports was derived again for the grade and kept
       at 0.5 ns, since the buffered route meets it (run ``grade_150_trial``).
     - the trial's class table, +0.108 ns at global route, and sign-off's slack on the routed look-ahead of
       the grade's top (run ``grade_150_trial``); the grade's top sign-off (run ``release_1_2``)
   * - G5
     - The grade's top had no frozen start in a clean build. A ``[frozen]`` start naming release 1.1's top
       database is made only by a build of release 1.1 in the same tree, so ``frozen`` could not run, as
       the same item had stopped release 1.1's top sign-off.
     - medium
     - The start is ``grade/150/rch_top_outline.def``, release 1.1's outline, rows, port pins and macro
       places written from its database by ``scripts/outline_def.tcl`` and committed.
     - ``frozen`` passed 4 of 4 with this start against release 1.1's top and against the grade's own
       routed top (run ``grade_150_trial``); the grade's top sign-off from a clean checkout (run
       ``release_1_2``)
   * - G6
     - ``reset_save`` loses group 2's frame pair 8 at 6.667 ns, which the rule that every frame pair from
       the second sync mark after a disturbance is delivered requires. Its reset onto the initial values
       lands 132 bits ahead of track B's mark 7. The detector finds mark 7 before the timing loop tracks,
       the loop slips one bit inside frame pair 7, the flywheel check of mark 8 fails and frame pair 8 is
       lost. The plan loses it too, and bit-exact runs do not apply the rule, so the run passes. The same
       reset 120 samples later loses it at 7.5 ns.
     - medium
     - No RTL or bench change. The specification states that a restart onto the initial values delivers
       every frame pair from the third sync mark after it, and that a restart from a saved slot delivers
       from the second. The miss of the requirements' figure stands as the open item
       ``requirements:restart_second_mark``.
     - ``model/reset_trace.py`` on both periods' plans, and its sweep of the reset across one frame period
       (run ``grade_150``)
   * - F1
     - A restart onto the initial values in random data, 0.2% off the tape's rate: the timing loop changed
       to level decisions at a fixed 256 bits while still pulling in, the LMS moved the centre tap from
       0x2000 to 0x0B17 and the group delivered no frame pair until its next reset.
     - high
     - A lock detector sets ``tracking`` (specification, Timing loop), and the LMS adapts only in tracking.
       Release 1.3.
     - ``model/initial_restart.py``; the sweep of ``model/reset_trace.py`` (run ``release_1_3``)
   * - F2
     - Track 5 700 bits behind track 4, marks of frames 3, 7 and 11 missed by track 4: frame pair 4 was lost
       as well, because W counted the partner's consumed bits while it worked off the backlog of its own
       hold. With 872 bits of skew and restarts from a slot, a group delivered nothing after its third
       restart.
     - high
     - W is measured along the tape (specification, Sync, alignment and de-interleave). Release 1.3 did so
       by time while the partner worked off a backlog, which F6 and F7 showed to be incomplete.
     - ``skew_marks`` and ``skew_restart`` of the top's unit bench
   * - F3
     - A second ring write to ``INIT_FREQ`` less than one sample period before the gated edge that loads the
       first changed the held byte while it crossed, so the sample side could load 0x78 from 0xF8 and 0x08.
     - high
     - Mailboxes of four entries with a Gray index; the entry of an outstanding transfer is never written
       (specification, Clocks and modes). Release 1.3.
     - ``+test=held`` of the partition's unit bench and ``sync_tol_hold`` of the top's, with checkers bound
       to every mailbox
   * - F4
     - The top's channel between ``u_pair0`` and ``u_pair1`` was 71.82 um against the requirements' 50, and
       the floorplan check measured only the channels within the column.
     - medium
     - ``u_pair0`` is raised to face ``u_pair1`` across 41.58 um, and the check measures every channel
       between two partitions that face each other. Release 1.3.
     - ``make check-floorplan``, seen failing at 71.82 um (run ``release_1_3``)
   * - F5
     - A restart onto the initial values at 6.667 ns, 0.2% above 0.98 bit per sample: track 5 entered
       tracking on one block that scored 30 while its step was 0.14% below the tape's rate. Its blocks then
       scored between -8 and 72, never four in a row below 0, and the group delivered no frame pair until
       the end of the run. Three of 96 runs of about 25 restarts each lost pairs from the third mark, and
       the model lost them in two of about 2,150 restarts.
     - high
     - A block enters tracking on its score only while the timing error summed over it lies within -96
       to 96, so a loop that still pulls in does not, and tracking is left after 4 blocks in a row below
       12 (specification, Timing loop). Release 1.4.
     - ``model/initial_restart.py``, and the ``lock`` case of the track's unit bench (run ``release_1_4``)
   * - F6
     - Track 1 1,012 bits behind track 0 at 6.667 ns and 0.9777 bit per sample, marks 3, 7 and 11 missed by
       track 0: frame pair 4 was lost as well, because W, advanced with time while the partner worked off a
       backlog, fell some bits short of 1,024 bits along the tape. Losses began at 1,011 bits.
     - high
     - Each track's place along the tape is kept from its consumed bits and set whenever a word arrives
       at the head, and two marks pair when their places lie within W = 1,032 bits (specification, Sync,
       alignment and de-interleave). Release 1.4.
     - ``skew_sweep`` of the top's unit bench at both periods
   * - F7
     - ``fmt_ready`` held until the elastic buffers held about 2,650 bits, then track 2 missed mark 6: it
       found mark 7 while working off its backlog, before it counted as caught up, and group 1 sent a frame
       pair of track 3's frame 6 and track 2's frame 7. Overflows with skews up to 500 bits did the same.
     - high
     - As F6. A restart word after an overflow is placed from the first read of the full elastic buffer,
       and a mark that lies more than W behind its partner's is dropped. Release 1.4.
     - ``backpressure_marks`` and ``overflow_marks`` of the top's unit bench at both periods
   * - F8
     - A restart onto the initial values at 7.5 ns, 0.9776 bit per sample cycle: track 3 entered tracking on
       a block that scored 48 with a drift of -77 (the block before: -354) while its step was 0.09% above
       the tape's rate. Its blocks then scored between -19 and 33, never four in a row below 12, and frame
       pairs 2 to 4 were lost or wrong. At 0.45% above 0.98 a track did the same after a sample soft reset.
     - high
     - Tracking that a block of data starts is on trial for 2 blocks, which must each show lock by the
       entry rule. In tracking a block below 12 counts a loss and a block of 24 or more takes one back, and
       4 losses leave tracking (specification, Timing loop). Release 1.5.
     - ``model/lock_stress.py``
   * - F9
     - ``fmt_ready`` held until the elastic buffers held about 2,500 bits, and a stop restored a saved slot
       meanwhile: both tracks read their restart words behind the backlog and neither was placed, so marks
       6 and 7, the first two after the restart, were dropped and frame pair 7 was lost. A sample soft
       reset did the same.
     - high
     - The first restart word of a group reset keeps its track's place as an estimate, and the partner's
       restart word of the same reset takes its place (specification, Sync, alignment and de-interleave).
       Release 1.5.
     - ``restart_backlog`` of the top's unit bench at both periods
   * - F10
     - The same hold with a stop of 900 cycles and 3,300 bits buffered: the tape clock ran on through the
       stop, the buffer counted as full, and the reset's restart word was placed from that read, so the
       group sent frame pairs of two frames until the end of the run.
     - high
     - An overflow's restart word is placed from the read only when it arrives 124 to 128 words after it.
       Release 1.5.
     - round 8 of ``restart_backlog``
   * - F11
     - On F9's first mend, ``fmt_ready`` held until the elastic buffers overflowed after a stop had landed in
       the hold: the overflow's restart word, on a place that the stop had left estimated, was placed as if
       it followed its old stream, short by the dropped words, and at 1,000 bits of skew the group paired
       frame n with frame n+1 until its next restart.
     - high
     - A restart word on an estimated place is placed only from the partner's restart word of the same
       reset; otherwise its track waits for a word at the head. Release 1.5. The losses that remained are
       F12.
     - ``restart_overflow`` of the top's unit bench
   * - F12
     - The same hold with a stop onto a saved slot, a stop onto the initial values or a sample soft reset of
       group 1 during it: the reset's restart words, taken behind the backlog, left both places estimated
       and killed the overflow watch, so the overflow's restart words were placed from nothing, both
       tracks stayed unplaced until the head, and the second mark's frame pair after the overflow's restart
       word was lost. With that mended, at 1,000 bits of skew a held mark found soon after the release kept
       a buffer within 15 words of full for 1,000 cycles, and it overflowed a second time.
     - high
     - The overflow watch starts only on an exact place and then runs on through restart words before its
       slot and the places that they leave. While it runs, a held mark is dropped once the buffer's room
       falls below 160 bits (specification, Sync, alignment and de-interleave). Release 1.6.
     - ``restart_overflow`` and ``restart_overflow_random`` of the top's unit bench at both periods
   * - F13
     - A stop saved slot 0. While the clock was stopped the ring cleared slot 3's flag and then slot 0's,
       with ``RESTORE_SLOT`` at 0. The first clear crossed, the second waited for the first one's
       acknowledgement, which a stopped clock cannot give, and landed after the restore had read the flags,
       so slot 0 was restored and ``STATUS`` bit 3 read 1. ``STATUS`` overflow clears used the same sender.
     - medium
     - Each flag of ``SLOT_VALID`` and ``STATUS`` is cleared through a toggle of its own, and a clear of a
       flag whose last clear is still crossing is merged into it (specification, Ring). Release 1.6.
     - ``clears_while_stopped`` of the partition's unit bench at both periods

Also noted: sign-off's bench never reaches the saturating ``INIT_FREQ`` branch, so a grade built without the
change would still pass it. The grade runs ``test=init_freq`` at RTL at both periods (run
``grade_150_trial``) and at 6.667 ns on its final netlists (run ``release_1_2``).


Architecture changes since the plan
-----------------------------------

The partition gained the input ``core_clear`` (R11, R13), and ``core_rst_n`` is the power-on reset of the
core domain only. The ring registers live in ``rch_pair_regs`` and ``rch_top_regs`` behind one shared ring
stage, ``rch_ring_node``. The core soft reset sequence is the top unit ``rch_core_reset``. These changes were
worked through the same cases as the plan.
