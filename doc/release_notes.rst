Release notes: Djerba-RCH
=========================

Release 1.6
-----------

Release 1.6 of Djerba-RCH holds the design, flow and constraints of commit d134edd; the commits after it
add the recorded figures, records and documents. Its 133 MHz build ran at d584556, since the two commits
after it change only the area recovery of the grade's partition. It holds the design at 133 MHz and as
speed grade 150, both built anew from the RTL in release 1.3's outlines, pins and pin order, and signed off
at both levels at both grades, by recording runs and by ``--release`` runs. It mends two faults of release 1.5 (design review F12 and F13):

- The overflow watch of the track alignment starts only on an exact place, as before, but then counts
  words and tape bits from its read alone and runs on through restart words that arrive before its slot
  and through the estimated or unknown places that they leave. An overflow's restart word is therefore
  placed from the first read of the full buffer whatever reset came before, so a group reset while its
  buffers fill behind a held formatter no longer loses the frame pairs after the overflow.
- While the watch runs, a held mark is dropped once the buffer's room falls below 160 bits, so that a
  hold right after such an overflow cannot overflow the buffer a second time.
- Each flag of ``SLOT_VALID`` and ``STATUS`` is cleared through a toggle of its own, so clears of
  different flags written while a group is stopped all land before the restore reads the flags, and a
  clear of a flag whose last clear is still crossing is merged into it.
- The first change on the routed database of the grade's partition sizes cells down on paths with slack,
  which keeps that partition within its utilization target.

The new tests are ``restart_overflow`` (now without a listed miss) and ``restart_overflow_random`` of the
top's unit bench and ``clears_while_stopped`` of the partition's unit bench; each fails on release 1.5.
The models carry neither change (the model of the top leaves out the elastic buffer's overflow, and that
of the partition the ring's clear crossing), so the bench's bit-exact plans are unchanged.

The release run, ``release_1_6`` (record "Run release_1_6"), made both release commands side by side, each
in a fresh clone at 8 threads, and the ``--release`` runs on the recorded figures:

- 133 MHz (commit d584556): ``SIGNOFF PASS rch_pair: 29 passed`` and ``SIGNOFF PASS rch_top: 30 passed``;
  ``--release``: ``SIGNOFF PASS rch_pair: 30 passed`` and ``SIGNOFF PASS rch_top: 31 passed``. The floorplan
  checks, ``make checks``, the hand-off, the scan shift, the four-state check and ``test=init_freq``
  passed.
- Speed grade 150 (commit d134edd): ``SIGNOFF PASS rch_pair_g150: 29 passed`` and ``SIGNOFF PASS
  rch_top_g150: 31 passed``; ``--release``: ``SIGNOFF PASS rch_pair_g150: 30 passed`` and ``SIGNOFF PASS
  rch_top_g150: 32 passed``.
  The floorplan checks, ``make checks``, ``make grade-classes``, the hand-off, the scan shift, the
  four-state check and ``test=init_freq`` passed.
- The first ``--release`` runs of both 133 MHz levels failed and passed when run again. The partition's
  failed on mutants, because an equivalence proof ran out of its CPU limit under load. The top's, started
  beside its recording run, failed the record check against release 1.5's figures.

Measured in run ``release_1_6``:

=========================================== ===================== ============================ ==========================
Target                                      Specification         133 MHz                      Speed grade 150
=========================================== ===================== ============================ ==========================
sample and core clocks                      7.5 or 6.667 ns,      setup +0.861 (partition),    setup +0.106, +0.250 (top),
                                            three corners         +0.318 (top), +0.673 ns      +0.063 ns; hold +0.027,
                                                                  flat; hold +0.085, +0.099,   +0.101, +0.011 ns
                                                                  +0.068 ns
ring clock                                  40 ns                 met, +18.486 ns flat         met, +18.079 ns flat
flat clock skew, slow                       0.6 ns per domain     sclk 0.193, cclk 0.334,      sclk 0.330, cclk 0.353,
                                                                  rclk 0.278 ns                rclk 0.355 ns
insertion delay                             5.1 ns                3.087 ns (sclk0, slow)       3.148 ns (sclk0, slow)
reset release                               4 cycles              3 cycles, 18,768 pins        3 cycles, 18,768 pins
static IR drop                              1.5% per level        0.128%, 0.245%               0.171%, 0.276%
power, ``test=workload``                    none given            65.5 mW, 318.8 mW            73.7 mW, 358.8 mW
output rate                                 225 words per kcycle  234.1                        234.2
partition utilization                       52% within 3          54.89%                       54.98%
channels between partitions                 50 um                 41.58 um                     41.58 um
=========================================== ===================== ============================ ==========================

Open: ``requirements:restart_second_mark``; an overflow whose buffer fills only after its track has taken a
restart word behind a backlog still leaves that restart word unplaced until a word reaches the head (no
test makes it); the grade's thin flat hold (+0.011 ns) and partition utilization (54.98%); the stricter
antenna deck and an LVS of the hand-off netlists were not run.

Release 1.5
-----------

Release 1.5 of Djerba-RCH holds the design, flow and constraints of commit fb6f0e4 (a419e23's design); the commits after it
add the recorded figures, records and documents. It holds the design at 133 MHz and as speed grade 150,
both built anew from the RTL in release 1.3's outlines, pins and pin order, and signed off at both levels
at both grades (the tops' ``--release`` runs were not made). It mends two faults of release 1.4 and one of its own first mend (design review
F8 to F11):

- Tracking that a block of data starts is on trial for 2 blocks, which must each score 24 or more with the
  drift within -96 to 96, or the loop acquires again, so a loop that still pulls in, or slips 0.5% off the
  tape's rate, no longer keeps level decisions and the LMS off the rate. In tracking a block below 12
  counts a loss and a block of 24 or more takes one back, and 4 losses leave tracking, so a loop whose
  scores lie on both sides of 12 returns to acquisition as well.
- A restart word taken behind a backlog, after a stop or a sample soft reset while ``fmt_ready`` was low or
  a track was held, is placed: the first of a group reset keeps its track's place as an estimate and the
  partner's takes that place, and both are corrected when a word reaches the head. An overflow's restart
  word is placed from the first read of the full buffer only when it arrives 124 to 128 words after it,
  since a stop made a buffer look full. A restart word on an estimated place takes only the partner's
  place, since it may follow an overflow's dropped words.
- The top's flow puts a buffer, kept from repair, at each partition output that reaches a port more than
  200 um away through buffers, which takes the wire to the north edge off ``u_pair0``'s ``scan_out[2]``.
- The alignment compares the restart places one cycle ahead of their use, which keeps the comparison off
  the placement path.

The bench's bit-exact plans were regenerated from the models: no frame pair is lost or gained against
release 1.4, and bit errors from the bench's added noise changed in 86 pairs (record "Run release_1_5").
The Performance table's restart rows and the sweep of ``reset_save``'s reset were measured again on the
shipped lock rule. The new tests are ``model/lock_stress.py`` (in CI) and ``restart_backlog`` of the top's
unit bench; ``restart_overflow`` stays in that bench as a listed miss.

The release run, ``release_1_5`` (record "Run release_1_5"), made both release commands side by side, each
in a fresh clone at 8 threads. It was stopped and resumed as the faults of the first mends were found, and
its last steps ran by hand with the commands' own steps:

- 133 MHz: ``SIGNOFF PASS rch_pair: 29 passed`` (``--release``: ``SIGNOFF PASS rch_pair: 30 passed``) and
  ``SIGNOFF PASS rch_top: 30 passed``; the floorplan checks, ``make checks``, the hand-off, the scan shift, the four-state check and
  ``test=init_freq`` passed.
- Speed grade 150: ``SIGNOFF PASS rch_pair_g150: 29 passed`` (``--release``: 30 passed) and ``SIGNOFF PASS rch_top_g150: 31 passed``;
  every other step passed.
- The tops' ``--release`` runs were not made in this run.

Measured in run ``release_1_5``:

=========================================== ===================== ============================ ==========================
Target                                      Specification         133 MHz                      Speed grade 150
=========================================== ===================== ============================ ==========================
sample and core clocks                      7.5 or 6.667 ns,      setup +0.927 (partition),    setup +0.153, +0.209 (top),
                                            three corners         +0.241 (top), +0.588 ns      +0.151 ns; hold +0.098,
                                                                  flat; hold +0.068, +0.100,   +0.097, +0.090 ns
                                                                  +0.052 ns
ring clock                                  40 ns                 met, +18.094 ns flat         met, +18.266 ns flat
flat clock skew, slow                       0.6 ns per domain     sclk 0.165, cclk 0.331,      sclk 0.309, cclk 0.488,
                                                                  rclk 0.336 ns                rclk 0.250 ns
insertion delay                             5.1 ns                3.178 ns (sclk0, slow)       3.316 ns (sclk0, slow)
reset release                               4 cycles              3 cycles, 18,648 pins        3 cycles, 18,648 pins
static IR drop                              1.5% per level        0.112%, 0.238%               0.162%, 0.337%
power, ``test=workload``                    none given            65.3 mW, 318.0 mW            73.5 mW, 358.3 mW
output rate                                 225 words per kcycle  234.1                        234.2
partition utilization                       52% within 3          54.65%                       54.84%
channels between partitions                 50 um                 41.58 um                     41.58 um
=========================================== ===================== ============================ ==========================

Open: the tops' ``--release`` runs; ``restart_overflow`` of the top's unit bench, a listed miss (an overflow
after a restart behind a backlog can lose frame pairs until a word reaches the head); and
``requirements:restart_second_mark``.

Release 1.4
-----------

Release 1.4 of Djerba-RCH holds the design, flow and constraints of commit 0aef9fe; the commits after it
add the recorded figures, records and documents. It holds the design at 133 MHz and as speed grade 150,
both built anew from the RTL in release 1.3's outlines, pins and pin order, and signed off at both levels
at 133 MHz and at the partition at speed grade 150. It mends three faults of release 1.3 (design review F5 to F7):

- The timing loop enters tracking on a block's score only when the timing error summed over the block
  shows that the loop no longer pulls in, and leaves tracking after 4 blocks in a row below a score of 12,
  so a restart onto the initial values no longer starts level decisions and the LMS while the loop is
  0.1% to 0.15% off the tape's rate.
- The track alignment keeps each track's place along the tape from its consumed bits and from the words
  that arrive at the head, and pairs two marks when their places lie within W = 1,032 bits. W therefore
  covers 1,024 bits of skew whatever the backlogs of the two tracks, after holds, backpressure and
  overflows alike, and a group never sends a frame pair of two different frames.

The timing loop's block sum of the timing error takes each error from its register, which keeps the sum
off the partition's critical path. The flow's useful-skew step finds its registers through the timing engine, since register names
with indexed bits failed the database lookup. The bench's bit-exact plans were regenerated from
the models: no frame pair is lost or gained against release 1.3, and bit errors from the bench's added
noise changed in 32 pairs (record "Run release_1_4"). The Performance table of the specification is
measured again on the shipped track.

The release run, ``release_1_4`` (record "Run release_1_4"), made both release commands side by side, each
in a fresh clone at 8 threads, on commit 0aef9fe after a first start on commit d93eef9 was stopped when the
grade's partition came out at 55.42% utilization:

- ``RECORD=1 THREADS=8 make signoff``: ``SIGNOFF PASS rch_pair: 29 passed`` and ``SIGNOFF PASS rch_top: 30
  passed``, 13 of 14 steps passing (the partition's floorplan check failed on one datapath median).
  ``signoff run --release``: ``SIGNOFF PASS rch_pair: 30 passed``; the top's ``--release`` run had not
  finished when the release was recorded.
- ``RECORD=1 GRADE=150 make signoff``: ``SIGNOFF PASS rch_pair_g150: 29 passed`` (``--release``: 30
  passed) and ``SIGNOFF FAIL rch_top_g150 (not signed off): 30 passed; failed: slack``, 15 of 17 steps
  passing. The grade's top misses the output budget of ``scan_out[2]`` in mode ``func`` at slow by 0.167 ns.

Measured in run ``release_1_4``:

=========================================== ===================== ============================ ==========================
Target                                      Specification         133 MHz                      Speed grade 150
=========================================== ===================== ============================ ==========================
sample and core clocks                      7.5 or 6.667 ns,      setup +0.673 (partition),    setup +0.148, -0.167
                                            three corners         +0.346 (top), +0.542 ns      (top, ``scan_out[2]``),
                                                                  flat; hold +0.086, +0.097,   +0.151 ns; hold +0.062,
                                                                  +0.072 ns                    +0.099, +0.048 ns
ring clock                                  40 ns                 met, +18.294 ns flat         met, +18.300 ns flat
flat clock skew, slow                       0.6 ns per domain     sclk 0.169, cclk 0.333,      sclk 0.308, cclk 0.295,
                                                                  rclk 0.382 ns                rclk 0.245 ns
insertion delay                             5.1 ns                3.093 ns (sclk0, slow)       3.234 ns (sclk0, slow)
reset release                               4 cycles              3 cycles, 18,484 pins        3 cycles, 18,484 pins
static IR drop                              1.5% per level        0.107%, 0.281%               0.164%, 0.339%
power, ``test=workload``                    none given            65.2 mW, 312.5 mW            73.7 mW, 353.2 mW
output rate                                 225 words per kcycle  234.1                        234.2
partition utilization                       52% within 3          54.56%                       54.81%
channels between partitions                 50 um                 41.58 um                     41.58 um
=========================================== ===================== ============================ ==========================

Open in release 1.4: speed grade 150's top, whose ``scan_out[2]`` port budget misses by 0.167 ns because
``u_pair0``'s pin drives 135 fF of wire to the north edge (a buffer beside the pin is the planned change);
the partition's floorplan check, which lists track A's equalizer median as open (90.0 um and 82.4 um above
its region against 80); the restart onto the initial values, assured from the third sync mark; the new
tests run in the unit benches and the model, outside sign-off's locked bench; and the items of release
1.3's list that this release does not close.

Release 1.3
-----------

Release 1.3 of Djerba-RCH holds the design, flow and constraints of commit d954acf; the commits after it
add the recorded figures, records and documents. It holds the design at 133 MHz and as speed grade 150,
both built anew from the RTL in release 1.2's outlines, pins and pin order, and signed off at both levels.
It mends four faults of release 1.2 (design review F1 to F4):

- A lock detector starts the timing loop's level decisions and the LMS, which a fixed count of 256 bits did
  before, so a restart onto the initial values no longer trains the taps while the loop is off the tape's
  rate. Four blocks out of lock return the loop to acquisition.
- The pairing window W is measured along the tape while the partner works off a backlog, so a missed mark
  loses only its own frame pair and a restart from a saved slot pairs from the second mark, for skews up to
  1,024 bits.
- The configuration registers and ``SYNC_TOL`` cross through mailboxes of four entries with a Gray index,
  so the destination always loads a whole value and a register written several times while stopped still
  delivers its last value.
- ``u_pair0`` faces ``u_pair1`` across 41.58 um (71.82 um before), and the floorplan check measures every
  channel between facing partitions.

Release 1.1's saturating initial step is now in ``rtl/``, so ``make signoff`` builds the 133 MHz design
from the RTL as ``GRADE=150 make signoff`` builds the grade, and ``eco/init_freq`` runs at release 1.2's
commit. The top's synthesis maps the eight sync detectors once, since one of eight copies came out
1 ns slower. The bench's bit-exact plans were regenerated from the models: two frame pairs are gained and
two mended after mid-data resets, ``por_running`` at 7.5 ns loses group 1's first-mark pair after ``por_n``,
and bit errors from the added noise moved in 67 pairs (record "Run release_1_3").

The release run, ``release_1_3`` (record "Run release_1_3"), made both release commands side by side, each
in a fresh clone at 8 threads. Their first start was stopped once the grade's top missed setup by 0.842 ns
on one sync detector that synthesis had mapped unlike the other seven; after commit d954acf both commands
ran again in the same build folders:

- ``RECORD=1 THREADS=8 make signoff``, in 2 hours 43 minutes: ``SIGNOFF PASS rch_pair: 29 passed`` and
  ``SIGNOFF PASS rch_top: 30 passed``, and 14 of 14 steps passing. ``signoff run --release``: ``SIGNOFF
  PASS rch_pair: 30 passed`` and ``SIGNOFF PASS rch_top: 31 passed``.
- ``RECORD=1 GRADE=150 make signoff``, in 2 hours 45 minutes: ``SIGNOFF PASS rch_pair_g150: 29 passed`` and
  ``SIGNOFF PASS rch_top_g150: 31 passed``, and 17 of 17 steps passing. ``signoff run --release``:
  ``SIGNOFF PASS rch_pair_g150: 30 passed`` and ``SIGNOFF PASS rch_top_g150: 32 passed``.

Measured in run ``release_1_3``:

=========================================== ===================== ============================ ==========================
Target                                      Specification         133 MHz                      Speed grade 150
=========================================== ===================== ============================ ==========================
sample and core clocks                      7.5 or 6.667 ns,      setup +0.704 (partition),    setup +0.302, +0.162,
                                            three corners         +0.249 (top), +0.233 ns      +0.162 ns; hold +0.056,
                                                                  flat; hold +0.076, +0.100,   +0.101, +0.044 ns
                                                                  +0.059 ns
ring clock                                  40 ns                 met, +18.555 ns flat         met, +18.279 ns flat
flat clock skew, slow                       0.6 ns per domain     sclk 0.128, cclk 0.373,      sclk 0.306, cclk 0.359,
                                                                  rclk 0.287 ns                rclk 0.261 ns
insertion delay                             5.1 ns                3.236 ns (sclk0, slow)       3.231 ns (sclk0, slow)
reset release                               4 cycles              3 cycles, 17,704 pins        3 cycles, 17,704 pins
static IR drop                              1.5% per level        0.142%, 0.306%               0.197%, 0.323%
power, ``test=workload``                    none given            64.3 mW, 298.9 mW            72.7 mW, 337.1 mW
output rate                                 225 words per kcycle  234.1                        234.2
partition utilization                       52% within 3          54.06%                       54.31%
channels between partitions                 50 um                 41.58 um                     41.58 um
=========================================== ===================== ============================ ==========================

Open in release 1.3: the restart onto the initial values is assured from the third sync mark (the second
mark's pair was lost at 1 of 274 positions in the model at 7.5 ns); the new tests run in the unit benches
and the model, outside sign-off's locked bench; the Performance table's restart rows are release 1.2's;
and the items of release 1.2's list that the faults above do not close.

Release 1.2
-----------

Release 1.2 of Djerba-RCH is commit 77f0fbe, whose design, flow and constraints are those of commit
bd6ae58. It adds speed grade 150: release 1.1's design with the four sample clocks and the
core clock at 6.667 ns (150 MHz), in release 1.1's outlines, pins, pin order and macro places, with the same
ring clock, scan and port budgets. The grade is built anew from the RTL at its own period and has its own
sign-off configurations (``signoff/rch_pair_g150.toml``, ``signoff/rch_top_g150.toml``), build folders,
stage digests (``runs/release_1_2``) and hand-off package, whose abstracts equal release 1.1's in outline,
pins, pin order, shapes and obstructions. Release 1.1 itself is unchanged and was built again in the same
release run. What differs from release 1.1:

- The flow synthesizes for 6.667 ns and, at global route only, delays the clock of a register that still
  misses setup by up to two ``sg13g2_buf_4`` where its launch and hold have room (useful skew). These
  chains are intended skew, which the clock balancing and the flat clock check count.
- The top streams its partition's layout from the partition's build of its own grade (``flow/gds.tcl``),
  which the grade's first top sign-off showed to be missing.
- ``GRADE=150 make signoff`` builds and signs off the grade whole, with the own checks and the hand-off.
- ``eco/init_freq/bench_gates.sh`` takes the period as ``bench.sh`` does.

The specification now states what a restart onto the initial values assures: every frame pair from the
third sync mark after it (review finding G6). This misses the requirements' second sync mark for such a
restart, at both grades, and stands as the open item ``requirements:restart_second_mark``.

The release run, ``release_1_2`` (record "Run release_1_2"):

- ``RECORD=1 GRADE=150 make signoff`` on commit bd6ae58 in a fresh clone with an empty build folder, in
  2 hours 24 minutes: ``SIGNOFF PASS rch_pair_g150: 28 passed`` and ``SIGNOFF PASS rch_top_g150: 30
  passed``, the floorplan check, ``make checks``, the hand-off, the scan shift, the four-state check and
  ``test=init_freq`` at 6.667 ns at RTL and on the final netlist all passing (17 of 17 steps).
- ``signoff run --release`` on the recorded figures (commits 1cf74e4 and 77f0fbe): ``SIGNOFF PASS
  rch_pair_g150: 30 passed`` and ``SIGNOFF PASS rch_top_g150: 32 passed``.
- ``RECORD=1 make signoff`` of release 1.1 on commit 35195ec beside it, at 8 threads in its own clone and
  build folder, in 3 hours 3 minutes: release 1.0.1's stage digests at every stage (21 and 17),
  ``SIGNOFF PASS rch_pair-eco: 29 passed``, ``SIGNOFF PASS rch_top-eco: 30 passed`` and every own check
  passing (15 of 15 steps).
- The grade's hand-off package names commit bd6ae58, clean. Its stage digests are ``runs/release_1_2``.

Measured in run ``release_1_2``, speed grade 150:

=========================================== ===================== ==============================================
Target                                      Specification         Measured
=========================================== ===================== ==============================================
sample and core clocks                      6.667 ns, three       met: setup +0.099 (partition), +0.164 (top),
                                            corners               +0.098 ns flat; hold +0.074, +0.095, +0.058 ns
ring clock                                  40 ns                 met, +17.939 ns flat at slow
flat clock skew, slow                       0.6 ns per domain     sclk 0.329, cclk 0.464, rclk 0.370 ns
flat clock skew, fast                       0.6 ns per domain     sclk 0.138, cclk 0.211, rclk 0.184 ns
insertion delay                             5.1 ns                3.240 ns (sclk0, slow)
reset release                               4 cycles              3 cycles at all 16,866 reset pins
static IR drop                              1.5% per level        partition 0.143%, top 0.233% (1.1: 0.120%,
                                                                  0.252%)
power, ``test=workload``                    none given            partition 71.2 mW, top 330.1 mW (1.1: 62.9,
                                                                  291.5 mW)
output rate                                 225 words per kcycle  234.2
partition utilization                       52%                   52.60%
=========================================== ===================== ==============================================

Open in release 1.2, besides the list of release 1.1: the restart onto the initial values above; the
grade's thinnest figures, the flat hold of a scan shift path inside the partition (+0.058 ns at fast) and
the elastic buffer SRAM's read path (+0.098 ns at slow); and the partition's typical timing view, whose two
arcs of one pin came out in the other order in the release build than in the look-ahead build of the same
flow, so that a digest comparison can name that stage while the layout is the same.

Release 1.1
-----------

Release 1.1 of Djerba-RCH is commit 4b079eb. It changes one expression of the partition, as a change on
release 1.0.1's routed database: the initial timing step that a group loads from ``INIT_FREQ`` saturates at
0xFFFF, where releases 1.0 and 1.0.1 wrap it modulo 2^16 for ``INIT_FREQ`` 0x52 to 0x7F (review finding
R21). ``INIT_FREQ`` can now be programmed over its whole range; the interface's table gives the step for
each part of it. The change is ``eco/init_freq`` (record "Run eco_init_freq"):

- Release 1.0.1's RTL, flow and constraints are unchanged, and make still builds its databases, which are
  checked against release 1.0.1's stage digests before the change runs. The RTL change and the bench's
  run for it are patches that make applies to a copy under ``build/eco_init_freq/``.
- The changed logic is synthesised on its own and placed beside the state store's outputs: 24 cells and
  one buffer that keeps a net of the start at the fanout limit, 25 cells added, none moved, resized or
  removed, the clock tree's cells unchanged. Only the nets of the new cells were unrouted; the router
  rerouted them and moved the wires of 41 neighbours (92 nets in sign-off's count).
- The partition's abstract is unchanged, and the top is release 1.0.1's database, streamed again with the
  changed partition's layout and read with its new timing views.
- Sign-off configurations ``rch_pair-eco`` and ``rch_top-eco`` (``signoff/rch_pair_eco.toml`` and
  ``rch_top_eco.toml``) carry the same locked limits, a ``[frozen]`` table against release 1.0.1's
  databases and the change's own ceilings: no cell moved or resized, at most 76 cells added and 102 nets
  rerouted. The 1.0.1 configurations stay as they were and describe release 1.0.1.
- The bench's run ``test=init_freq`` (``eco/init_freq/bench.sh``, and ``bench_gates.sh`` on the final
  netlists) starts groups from 40 values, among them 0x00, 0x51, 0x52, 0x7F, 0x80 and 0xFF, and compares the
  loaded step with the model bit for bit. It passes on the patched RTL and on the change's netlist, and
  fails on release 1.0.1's for every value from 0x52 to 0x7F. It stays outside sign-off, which allows no
  view into the design and twelve runs, both of which the bench already uses.

The bench also changed for both releases: ten of its twelve runs are now compared bit for bit (por_stopped,
reset_sample and reset_save joined, and group 0 of side_by_side), two more mutant survivors are caught, and
``reset_sample`` starts group 0 at 0x80 in place of 0x7F, whose wrap it relied on.

The release run, ``release_1_1`` (record "Run release_1_1"), built commit ae1ef0b at 8 threads in a fresh
clone with an empty build folder:

- ``RECORD=1 make signoff``, first on commit 36dbc3c and then, with the GDS step added to ``make eco-pair``,
  on commit ae1ef0b in the same build folder: the stage digests of both levels equal release 1.0.1's at every
  stage, ``SIGNOFF PASS rch_pair-eco: 30 passed``, and the own checks (floorplan check, ``make checks``,
  scan shift, four-state check), the hand-off and the bench's ``test=init_freq`` at RTL and on the final
  netlists passing. The top's sign-off in that command failed at ``frozen`` alone, whose start was then the
  final database itself; with the start taken as the released top's DEF (commit fe9d8ed) it was run again
  with ``--record``: ``SIGNOFF PASS rch_top-eco: 31 passed``.
- ``signoff run --release``: ``SIGNOFF PASS rch_pair-eco: 31 passed`` and ``SIGNOFF PASS rch_top-eco: 32 passed``.
- The hand-off package (``build/eco_root/build/handoff/``) names commit ae1ef0b, clean.

Measured in run ``release_1_1``:

=========================================== ===================== ==============================================
Target                                      Specification         Measured
=========================================== ===================== ==============================================
sample and core clocks                      7.5 ns, three corners met: setup +0.696 (partition), +0.339 (top),
                                                                  +0.496 ns flat; hold +0.099, +0.091, +0.046 ns
ring clock                                  40 ns                 met, +18.092 ns flat at slow
flat clock skew, slow                       0.6 ns per domain     sclk 0.163 to 0.174, cclk 0.284, rclk 0.262 ns
flat clock skew, fast                       0.6 ns per domain     sclk 0.080 to 0.085, cclk 0.160, rclk 0.271 ns
insertion delay                             5.1 ns                3.027 ns (sclk0, slow)
reset release                               4 cycles              3 cycles at all 16,866 reset pins
static IR drop                              1.5% per level        0.120% (partition), 0.252% (top)
mutants, all and control                    85% of 30, 70% of 20  28 and 29 of 30; 20 of 20 at both levels
code coverage                               90%                   lines 100%, branches 99.7% (partition; the
                                                                  saturating branch is reached only by
                                                                  ``test=init_freq``, outside sign-off)
the change                                  no cell moved         25 cells added, 0 moved, resized or removed;
                                                                  92 nets rerouted
power                                       none                  62.9 mW (partition), 291.5 mW (top)
=========================================== ===================== ==============================================

Open in release 1.1:

- The detailed router of the change moved the wires of 41 nets that the change did not touch, among them
  clock nets and the skew chains' nets. The clock tree's cells, places and sinks are unchanged, and skew and
  insertion were measured again. Holding those wires needs them made special wires in a scratch database,
  which was not done.
- In a trial on the bench's nominal channel the timing loop acquired from ``INIT_FREQ`` 0xE0 to 0x30 (the
  bench judges 0xF0 to 0x10), which covers the front end's 0.5% (0xEC to 0x14). The saturated step, 2%
  fast, is defined but did not acquire.
- The top checks sync marks, not the data between them, so a track whose loop slips delivers a frame pair
  with wrong data; the interface now says so.
- Three mutant survivors stay, which no sequence at the ports can show: the partition's error history that
  is never reset, its sample release condition stuck at 1, and the top's core reset distribution released
  one cycle late in scan mode. The specification's section Testbench gives the reasons.
- ``backpressure`` and groups 1 to 3 of ``side_by_side`` are still compared with the data written, not bit
  for bit: the models leave out the elastic buffer's flow control and the shared ring traffic of the four
  sequences.
- ``STATUS.stopped`` reads 1 in scan mode while the group keeps delivering, since it only shows the gate's
  enable. A second write to a partition register while the first still crosses lands 15 to 20 sample edges
  later, so an ``INIT_MAIN`` or ``INIT_FREQ`` written just after a restart misses that restore.

Release 1.0.1
-------------

Release 1.0.1 of Djerba-RCH is commit 9e4b838. It is a new build of release 1.0's design: the RTL is release
1.0's (frozen at commit 7344e57), and the constraints are release 1.0's. The flow and the project's scripts
changed, for two reasons found on a rebuild of release 1.0 (record "Rebuilds of release 1.0: where two
builds parted, and skew by design"):

- Builds repeat. The floorplan stage removed spare tie cells in the order of their object handles, whose
  text holds an address, so the database reused their slots differently in each run and two builds of one
  commit parted at global placement. The cells now go in name order. Every build's stage outputs are
  digested (``make digest``), a release commits its digests (``runs/release_1_0_1/digests_*.txt``), and
  ``make digest-compare`` names the first stage where a build differs from them. ``make signoff`` writes the
  digests of both levels, or compares them when ``DIGESTS`` names a run's folder.
- Every clock's skew has margin by design. In the second round of the change on the routed database, each
  clock's sinks are timed on the extracted routes at slow and fast (at the top, each partition pin with its
  timing view's insertion delay), and early subtrees get chains of ``sg13g2_buf_4`` until every sink is
  within 0.30 ns (partition) or 0.40 ns (top) of the latest; the 0.2 ns below the 0.6 ns limit covers the
  estimate's error, 0.016 ns at most on this build. This replaces release 1.0's alignment of the ring
  clock's groups, which acted only near the limit, and reaches the core clock, on which nothing acted after
  the tree builder.
- The hand-off manifest names the commit that the run started from, before a recording run rewrites
  ``runs/signoff.csv`` (release 1.0's read ``3fd3b96-dirty``).

The release run, ``release_1_0_1`` (record "Run release_1_0_1: release 1.0.1, built twice"), made two
builds of commit 24d5061 at 8 threads, each in a fresh clone with an empty build folder:

- Build a, ``RECORD=1 make signoff``: ``SIGNOFF PASS rch_pair: 29 passed`` and ``SIGNOFF PASS rch_top:
  30 passed``, with the floorplan check, the stage digests, ``make checks``, ``make handoff``, the scan
  shift and the four-state check all passing (12 of 12 steps).
- ``signoff run --release`` on commit 9e4b838 and build a: ``SIGNOFF PASS rch_pair: 30
  passed`` and ``SIGNOFF PASS rch_top: 31 passed``.
- Build b, ``DIGESTS=runs/release_1_0_1 make signoff`` without ``RECORD``, on the commits that hold build
  a's recorded figures: ``SIGNOFF PASS rch_pair: 30 passed`` and ``SIGNOFF PASS rch_top: 31 passed``, with
  ``record`` passing against build a's figures, the same sign-off figures and items as build a, and every
  own check passing with the same reports (12 of 12 steps). Its flows were built from commit 24d5061 beside
  build a, and its clone moved to those commits (files under ``runs/`` only) for sign-off.
- The hand-off package is made as for release 1.0 (below), by ``make handoff`` in build a; its manifest
  names commit 24d5061, clean.
- The stage digests of the two builds are the same at every stage of both levels, from the synthesized
  netlist to the GDS and the partition's timing views. The global route stage's database file differed
  while all of its contents agreed, and the next stage's file was the same (see the record).

Measured on build a (and, where sign-off and the own checks give them, the same on build b):

=========================================== ===================== ==============================================
Target                                      Specification         Measured
=========================================== ===================== ==============================================
sample and core clocks                      7.5 ns, three corners met: setup +0.696 (partition), +0.339 (top),
                                                                  +0.496 ns flat; hold +0.099, +0.091, +0.046 ns
ring clock                                  40 ns                 met, +18.092 ns flat at slow
flat clock skew, slow                       0.6 ns per domain     sclk 0.163 to 0.174, cclk 0.284, rclk 0.262 ns
flat clock skew, fast                       0.6 ns per domain     sclk 0.080 to 0.085, cclk 0.160, rclk 0.271 ns
insertion delay                             5.1 ns                3.026 ns (sclk0, slow)
reset release                               4 cycles              3 cycles at all 16,866 reset pins
static IR drop                              1.5% per level        0.120% (partition), 0.252% (top)
mutants, all and control                    85% of 30, 70% of 20  27 and 28 of 30; 20 of 20 at both levels
power                                       none                  62.9 mW (partition), 291.4 mW (top)
=========================================== ===================== ==============================================

Open in release 1.0.1, beyond what release 1.0 lists below:

- The flat hold slack of the core clock at the fast corner is +0.046 ns (release 1.0: +0.101). The second
  change round's hold repair works on the first round's extraction with the skew chains' nets unextracted,
  and its 0.1 ns margin did not survive to the final extraction. It is met, with less room than before.
- The global route stage's database file can differ between two runs on one input when they run side by
  side, in data outside every part that the digests read; which record differs was not found. The next
  stage's file was the same in every case seen, and the comparison notes such a file rather than failing.
- A build on another machine was not compared with these digests in this work; ``make digest-compare`` on
  a later machine is the check.
- The ring clock's group alignment and its 40 ps margin, listed open in release 1.0, are closed: the ring
  clock's flat skew is 0.262 ns.

Release 1.0
-----------

Release 1.0 does not rebuild to its signed-off layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two builds of commit 5a90863 (release 1.0's design and flow) on one machine, at 8 threads from empty build
folders, parted at the floorplan's database and placed differently from global placement on (run
``rebuild``, record "Rebuilds of release 1.0: where two builds parted, and skew by design"). A rebuild of
the same commit on another machine of the same kind gave 544,510 um2 of partition cell area against
544,690, failed sign-off's ``record`` at both levels (excepted endpoints 20,872 against the recorded
20,878 in the partition, 13,506 against 13,558 in the top), and failed the flat clock check with a
core-clock skew of 0.620 ns at slow, from ``u_group3.u_buffer_b/entry[14]_reg/CLK`` (2.067 ns) to
``u_group2.u_strip_b/user[17]_reg/CLK`` (2.687 ns). The layout and verdicts below are those of the one
build that release 1.0 recorded; its committed scripts do not rebuild that layout. The cause in the flow
(spare tie cells removed in the order of their object handles) is fixed for release 1.0.1.

Release
~~~~~~~

Release 1.0 of Djerba-RCH, the eight-track read channel (``rch_top`` with four copies of the hardened
partition ``rch_pair``), is commit 17447a1. Its RTL (frozen at commit 7344e57), constraints, flow and
checks are those of commit 3fd3b96, on which the release build was made; 17447a1 adds only the figures that
the run recorded in ``runs/signoff.csv``. The release run, ``release_1_0`` (its record: "Run release_1_0:
closing run and release 1.0"), was made from a fresh clone with an empty build folder:

- ``RECORD=1 make signoff`` on commit 3fd3b96: ``SIGNOFF PASS rch_pair: 29 passed`` and ``SIGNOFF PASS
  rch_top: 30 passed``, with the floorplan check, ``make checks``, ``make handoff``, the scan shift and the
  four-state check all passing.
- ``signoff run --release`` on commit 17447a1 and the same build, partition first: ``SIGNOFF PASS
  rch_pair: 30 passed`` and ``SIGNOFF PASS rch_top: 31 passed``. At a release of this size sign-off leaves
  the kit's extra DRC rules out; the recording runs ran them and passed.

Nothing is listed as pending: ``signoff/pending`` is empty, and the project has no ``tb/pending``.

What is handed over
~~~~~~~~~~~~~~~~~~~

``make handoff`` writes the package into ``build/handoff/`` from the signed-off databases, with a manifest
of every file, its level, kind, corner or mode, size, SHA-256 digest and commit. For each level:

- GDS (the top with the partition's layout merged in, and a copy with ``rch_pair`` as an empty cell);
- the LEF abstract with antenna gate and diffusion areas on every signal pin;
- Liberty timing views at the slow, typical and fast corners, with clock insertion on each clock pin;
- Verilog netlists with and without supply pins;
- SPEF at the three corners, scaled as sign-off scales the kit's nominal extraction;
- stand-alone SDC for modes ``func`` and ``shift`` at each corner, checked against the project's SDC to 1 ps.

The run records under ``runs/``, the specification, the interface specification and the integration notes
(``doc/integration.rst``) go with it.

Measured against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All from run ``release_1_0``; slow is 1.08 V and 125 C, fast 1.32 V and -40 C.

=========================================== ===================== ==============================================
Target                                      Specification         Measured
=========================================== ===================== ==============================================
sample and core clocks                      7.5 ns, three corners met: setup +0.803 (partition), +0.314 (top),
                                                                  +0.441 ns flat; hold +0.105, +0.101, +0.101 ns
ring clock                                  40 ns                 met, +17.569 ns flat at slow
output rate                                 225 words per 1,000   234.1
stop and restart                            gate within 32 sample 9 sample cycles; aligned data from sync mark 1
                                            cycles, aligned from  or 2; 25,198 cycles; at RTL and on the final
                                            the second sync mark  netlists
flat clock skew                             0.6 ns per domain     sclk 0.441, cclk 0.502, rclk 0.560 ns (slow)
insertion delay                             5.1 ns                3.149 ns
clock slew, typical                         150 ps                33.7 ps (partition), 119.9 ps (top)
reset release                               4 cycles              3 cycles at all 16,866 reset pins
static IR drop                              1.5% per level        0.133% (partition), 0.243% (top)
DRC with extra rules, LVS, antennas         clean                 clean
coverage, lines and branches                90%                   100% at both levels (sign-off's count)
mutants, all and control                    85% of 30, 70% of 20  27 and 28 of 30; 20 of 20 at both levels
partition utilization                       52% once routed       52.27%
channels between partitions                 50 um                 40 um
power                                       none                  62.9 mW (partition), 291.6 mW (top)
=========================================== ===================== ==============================================

What is closed
~~~~~~~~~~~~~~

The closure work (record "Closure work, run third_pass and the closing run") closed, each at its cause: the
top's setup misses of the second pass (wire estimates fitted to the extraction, a data slew limit before
routing, hold repair that keeps the setup margin), the mutant bars (a bit-exact comparison of every
delivered word against models of both levels), the partition's floorplan section (rewritten to the placement
as built and held by the floorplan check), scan flops left out of chains by repair, the clock tree's fanout
and slew misses at both levels (clock nets split on the routed database), and the flat ring-clock skew
(repeaters on the channel wires to the partitions' clock pins, review finding R24).

What is open
~~~~~~~~~~~~

- The flat ring-clock skew has 40 ps of margin (0.560 ns against 0.6). On the routed database the flow adds
  delay to a clock's early groups only where its estimate of the range comes within 50 ps of the limit.
  The estimate counts each partition at its pin plus its timing view's insertion, and has missed the flat
  figure by up to 0.2 ns on earlier builds (15 ps on this one). It read 0.545 ns here, so the flow added
  nothing. A rule that aligns wherever alignment narrows the range by a third of the limit or more would
  have aligned here, but it was not run through a full build before the release and is not in it.
- The top is placed without group fences: they cost 1.4 ns of setup at placement. Part of group 0's code
  strip stands 1 mm from its input buffers, and timing is met without the fences.
- ``INIT_FREQ`` from 0x52 to 0x7F wraps the initial timing step (R21). The RTL is frozen; the interface
  specification gives the usable range (0x80 to 0x51).
- Five of the bench's twelve runs compare only decoded data with the data written, not every word bit for
  bit, because their soft resets land on a sample that the ring crossing sets and the models leave out.
- Mutant survivors, which no port shows in the bench's runs: in the partition, the error history that is
  never reset, the sample release condition stuck at 1 and ``scan_mode`` stuck at 0 at the stop gate's test
  pin; in the top, ``scan_mode`` stuck at 0 in a core reset distribution and an ``INIT_MAIN`` event flag
  stuck at 0.

Known limits of the checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

From the sign-off notes of run ``release_1_0``:

- Equivalence and the RTL comparison were made with ``scan_en`` at 0 and without the ``scan_out`` ports;
  in the top, 8 of 10,850 compare points (the sync detectors' ``match_late``) rest on 20,000 random cycles,
  not a proof. The scan shift is covered by ``tests/scan/run.sh`` instead.
- Crossings: structure only (Gray coding, pulse widths and data stability are left to the bench); mode
  ``shift`` was not searched; ``por_n`` and the ``sN_clk_stable`` inputs are listed with a reason and not
  verified; crossings inside the memories and, from the top, inside ``rch_pair`` are not seen.
- The top is timed with the partition's Liberty views, not flat; the project's ``make checks`` times both
  levels flat.
- Antennas: the top could not check the partition's inputs, whose flow abstract has no antenna areas; the
  flow places a diode beside each. The stricter antenna deck that sign-off's notes give for IHP was not run.
- DRC and LVS treat the kit's memories as black boxes, and the top treats ``rch_pair`` as one, passed in
  its own run. Density was not checked.
- The router's checker skips some LEF58_ENCLOSURE rules, and nets with a non-default rule were held to the
  LEF's spacing, not to that rule's.
- Power: activity from a run without cell delays, so glitch power is left out. IR drop: static, with ideal
  supplies over every pin shape (TopMetal1 at the partition, TopMetal2 at the top).
- The extraction rules are nominal only; the slow and fast corners scale capacitance by 1.12 and 0.88.
- Electrical limits count antenna diodes as capacitance, not as fanout.
- Coverage leaves out 4 points in constant functions.
