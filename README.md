# Djerba-RCH

Djerba-RCH is the eight-track read channel of a tape drive controller in IHP SG13G2 at 133 MHz. Four
hardened two-track partitions (`rch_pair`) each equalize, recover timing and detect bits on their own ADC
group's sample clock, and write into an elastic buffer. A top (`rch_top`) on the core clock finds sync marks,
aligns the tracks, strips the modulation code, de-interleaves each frame pair and streams 32-bit words to the
formatter. Every sample clock can stop and restart on its own while the other groups stay bit-exact.

![rch_top after routing, speed grade 150 (run release_1_6)](runs/release_1_6/rch_top_g150_final.png)

**Status: release 1.6, built anew from the RTL at 133 MHz and as speed grade 150 (150 MHz), and signed off
at both levels at both grades, by recording runs and by `--release` runs.**
Release 1.6's design, flow and constraints are those of commit d134edd. The 133 MHz build ran at commit
d584556, and the two commits after it change only the area recovery of the grade's partition, which the
133 MHz flow does not run: rebuilt at d134edd from the ECO stages on, both 133 MHz levels give the same
stage digests as the d584556 build. The commits after d134edd add the recorded figures, records and
documents. Release 1.6 mends two faults found in the verification of release 1.5 (design review F12 and
F13), each with tests that fail on release 1.5 and pass now:

- An overflow's restart word is placed from the first read of the full buffer even when a group reset
  came before it in the backlog: the overflow watch starts only on an exact place, as before, but runs on
  through restart words that arrive before its slot and through the estimated or unknown places that they
  leave. While it runs, a held mark is dropped once the buffer's room falls below 160 bits, so that the
  drain after the overflow cannot overflow it a second time (`restart_overflow` of the top's unit bench,
  which release 1.5 listed as a miss: 8 failure lines at each period on release 1.5, now none; and
  `restart_overflow_random`, which fails at each of its 6 listed seeds on release 1.5, and passes seeds 1
  to 40 at both periods now).
- Each flag of `SLOT_VALID` and `STATUS` is cleared through a toggle of its own, so every clear written
  while a group is stopped lands before the restore reads the flags, and a clear of a flag whose last
  clear is still crossing is merged into it (`clears_while_stopped` of the partition's unit bench: 24 and
  32 failure lines on release 1.5, at 7.5 and 6.667 ns, now none).
- The first change on the routed database of the grade's partition sizes cells down on paths with slack,
  which brings that partition from 55.18% to 54.98% utilization, inside its target.

The models carry neither change, so the bench's bit-exact plans are unchanged. Run `release_1_6`
(`runs/release_1_6.rst`) built both grades side by side, each in a fresh clone:

- 133 MHz, `RECORD=1 THREADS=8 make signoff` at commit d584556: `SIGNOFF PASS rch_pair: 29 passed` and
  `SIGNOFF PASS rch_top: 30 passed`, then on the recorded figures `signoff run --release`: `SIGNOFF PASS
  rch_pair: 30 passed` and `SIGNOFF PASS rch_top: 31 passed`. The floorplan checks of both levels, `make
  checks`, the hand-off, the scan shift, the four-state check and `test=init_freq` at RTL and on the final
  partition netlist passed (`signoff flow: 14 passed, 0 failed`). A first `--release` of each level
  failed and was run again (record "Run release_1_6"). The partition's failed on mutants, where an
  equivalence proof that the recording run had finished in 8.3 s hit its 20-second limit beside five other
  runs. The top's, started beside its recording run, failed the record check against release 1.5's
  figures.
- Speed grade 150, `RECORD=1 GRADE=150 make signoff` at commit d134edd, its steps after the top's flow run
  by hand with the same commands: `SIGNOFF PASS rch_pair_g150: 29 passed` and `SIGNOFF PASS
  rch_top_g150: 31 passed`, then `--release`: `SIGNOFF PASS rch_pair_g150: 30 passed` and `SIGNOFF PASS rch_top_g150: 32 passed`. The
  floorplan checks, `make checks`, `make grade-classes`, the hand-off, the scan shift, the four-state check
  and `test=init_freq` at 6.667 ns passed. The first recording run of its top, started before the
  partition's sign-off had ended, failed on the missing partition report and was run again.

Open after this run (below): the project's own pending item, a restart onto the initial values assured
from the third sync mark, not the second, though no position of the model's sweep lost the second mark's
frame pair; and an overflow whose buffer fills only after its track has taken a restart word behind a
backlog, which still leaves that restart word unplaced until a word reaches the head.

Earlier releases: release 1.5 (commit fb6f0e4, record `runs/release_1_5.rst`) mended two faults of
release 1.4 and left the tops without `--release` verdicts; release 1.4 (commit 0aef9fe, record
`runs/release_1_4.rst`) mended three faults of
release 1.3 and left the grade's top unsigned; release 1.3 (commit d954acf, record `runs/release_1_3.rst`)
mended four faults of release 1.2 (commit 77f0fbe, record `runs/release_1_2.rst`), which added speed grade 150 to release 1.1 (commit
4b079eb). Release 1.1 placed the saturating initial step on release 1.0.1's routed partition
(`eco/init_freq`, record `runs/eco_init_freq.rst`). Release 1.0.1 (commit 9e4b838, record
`runs/release_1_0_1.rst`) rebuilds to its stage digests; release 1.0 (commit 17447a1) does not (run
`rebuild`). Their commands run at their own commits.

## Targets and measured results

Both columns are from run `release_1_6` (`runs/release_1_6.rst`). Slow is 1.08 V and 125 C, typical 1.20 V
and 25 C, fast 1.32 V and -40 C, with the extraction scaled as sign-off scales it (1.12, 1.0 and 0.88 times
the nominal capacitance). Targets are the same for both grades except the clock.

| Target | Specification | 133 MHz | Speed grade 150 | Source |
|---|---|---|---|---|
| Sample and core clocks | 133 MHz (7.5 ns), or 150 MHz (6.667 ns) for the grade; slow corner, OCV | partition setup +0.861, hold +0.085 ns; top setup +0.318, hold +0.099 ns; flat across both levels setup +0.673 (cclk, slow), hold +0.068 ns (sclk0, fast) | partition setup +0.106, hold +0.027 ns; top setup +0.250, hold +0.101 ns, the output budget of `scan_out[2]` met; flat setup +0.063 (the recovery bound from `por_n`, slow; cclk +0.103), hold +0.011 ns (sclk0, fast) | sign-off; `make checks` |
| Ring clock | 25 MHz | met at both levels and flat (setup +18.486 ns flat at slow) | met (setup +18.079 ns flat at slow) | sign-off; `make checks` |
| Output rate | at least 225 words per 1,000 core cycles | 234.1 | 234.2 | `test=workload` |
| Stop and restart | running groups bit-exact, gate within 32 sample cycles, aligned data from the second sync mark, in a sustained read of under 50,000 cycles | `test=stop_restart` of `tb/rch_tb.sv`: 25,198 core cycles, every group compared bit for bit with the models; longest gate latency 9 sample cycles; first aligned data at sync mark 1 (group 0, both stops), 1 (group 1), 2 (group 2) and 1 (group 3). The same at RTL and on the final netlists of both levels (sign-off's `gatesim`). A restart onto the initial values is assured only from the third sync mark (open item below) | 25,197 core cycles, bit for bit; gate latency 9; sync marks 1, 1, 1, 2 and 1; the same on the final netlists. A restart onto the initial values is assured only from the third sync mark (open item below) | sign-off bench and gatesim |
| Clock skew within a domain | at most 0.6 ns, flat across levels | sclk0 to 3 0.179 to 0.193, cclk 0.334, rclk 0.278 ns at slow; 0.095 to 0.101, 0.191, 0.230 ns at fast | sclk0 to 3 0.330, cclk 0.353, rclk 0.355 ns at slow; 0.140, 0.189, 0.261 ns at fast, the useful-skew chains counted | `make checks` |
| Clock slew | 150 ps at the typical corner | partition 35.2 ps, top 93.5 ps | partition 35.9 ps, top 115.0 ps | sign-off |
| Insertion delay | at most 5.1 ns from the top pin | 3.087 ns at most (sclk0, slow) | 3.148 ns at most (sclk0, slow) | `make checks` |
| Reset release | within 4 cycles at every leaf | 3 cycles at every one of 18,768 reset pins | 3 cycles at every one of 18,768 | `make checks` |
| Partition utilization | 52% once routed (within 3) | 54.89% (cells, taps and macros over the core of 1,848.48 x 759.78 um) | 54.98%, with area recovery in the partition's first ECO round (55.18% without it) | sign-off; `make check-floorplan` |
| Channels between partitions | at most 50 um | 41.58 um between each two partitions that face each other | 41.58 um | `make check-floorplan` |
| Static IR drop | 1.5% per level | partition 0.128%, top 0.245% | partition 0.171%, top 0.276% | sign-off |
| Routing, antennas, LVS, DRC with the extra rules | clean | clean at both levels | clean at both levels | sign-off |
| Electrical limits | Liberty's | met at both levels | met at both levels | sign-off |
| Code coverage | 90% of lines and branches | partition 99.47% of lines and 99.08% of branches, top 98.86% and 97.66% | partition 99.47% and 98.78%, top 99.02% and 98.02% | sign-off |
| Mutants | 85% of 30 and 70% of 20 in control | partition 26 of 30 and 20 of 20; top 27 of 30 and 15 of 20 | partition 26 of 30 and 20 of 20; top 27 of 30 and 16 of 20 | sign-off |
| Power | none given | partition 65.5 mW, top 318.8 mW with its partitions | partition 73.7 mW, top 358.8 mW, from `test=workload` at 6.667 ns | sign-off |
| Planned size | 19,000 cells per partition, 12,000 in the top, corrected after trial synthesis | corrected to 30,500 per partition at `OWN_TAPS` = 3 and 30,100 in the top; synthesized 32,426 and 30,080 logic cells | the same netlists' sizes | sign-off |
| `INIT_FREQ` over its whole range | step 0xFAE1 + 16 x `INIT_FREQ`, saturating at 0xFFFF | loaded step as the model for 40 values in all four groups, after stops and soft resets, and 16 of 16 judged starts acquired, at RTL and on the final partition netlist | the same at 6.667 ns | the bench's `test=init_freq` in `make signoff` |

The flat timing of `make checks` also gives the worst recovery and removal slack over every asynchronous
reset pin of both levels (18,768 pins) and the setup and hold slack at the enable of each partition's stop
gate (`u_pairN/u_stop_gate.u_gate/GATE`), in ns (run `release_1_6`):

| Grade | Mode | Corner | Recovery | Removal | Stop gate setup | Stop gate hold |
|---|---|---|---|---|---|---|
| 133 MHz | func | slow | 2.159 | 0.847 | 4.111 | 2.542 |
| 133 MHz | func | fast | 5.375 | 0.281 | 5.925 | 1.059 |
| 133 MHz | shift | slow | 31.438 | not timed | 35.636 | 2.542 |
| 133 MHz | shift | fast | 36.693 | not timed | 37.450 | 1.059 |
| 150 | func | slow | 0.063 | 0.604 | 1.545 | 4.175 |
| 150 | func | fast | 4.105 | 0.176 | 4.464 | 1.664 |
| 150 | shift | slow | 29.838 | not timed | 33.878 | 4.175 |
| 150 | shift | fast | 36.076 | not timed | 36.797 | 1.664 |

Removal is not timed where `por_n` clears a flop directly, because the constraints make its hold paths
false. In func these are the 54 flops of the reset tree, which `por_n` clears from its port. In shift the
scan bypass drives every reset pin from `por_n`, so no removal is timed, and recovery is held only by the
maximum delay of one 40 ns period from `por_n`. The four stop gates agree within 0.04 ns, and the table
gives the worst.

## Using it

The test command, which CI runs on every landing:

    make ci

It runs the unit benches, the reference model check, the model's trace of `reset_save`'s soft reset
against both periods' plans (`model/reset_trace.py --step 0`), the model's restarts onto the initial values
at random positions at 0.98 and up to 0.45% either side (`model/initial_restart.py`, beside the other steps),
about 3,000 restarts of one track onto the initial values at rates up to 0.5% either side of 0.98
(`model/lock_stress.py`, likewise), line and branch coverage (`scripts/coverage.sh`),
`signoff run --only lock,design,bench,mutants` at both levels, the partition flow through placement with
its constraint and supply checks, `signoff run --early` at both levels and the floorplan check, the same
early run on the synthesized netlists of both levels of speed grade 150, and closes with a count of passed
and failed steps.

The whole sign-off at 133 MHz: both levels from RTL to GDS, the `signoff` command on
`signoff/rch_pair.toml` and `signoff/rch_top.toml`, the bench's `test=init_freq` at RTL and on the final
partition netlist, and the project's own checks:

    make signoff

`RECORD=1 make signoff` also writes the run's figures to `runs/signoff.csv`, which the record check
compares later runs with. The partition's sign-off runs beside the top's flow, and the own checks,
hand-off, scan shift and four-state check beside the top's sign-off; from an empty build folder on 8
threads the whole command took 2 hours 45 minutes in run `release_1_4`, beside the grade's command (run
`release_1_5` and `release_1_6` stopped and resumed it, so give no single time). A release then commits
the recorded figures and runs `signoff run signoff/rch_pair.toml --release` and `signoff run
signoff/rch_top.toml --release` on the same build, each after its level's recording run.

`make signoff` also writes the stage digests of both levels (`make digest`: every stage output, from the
synthesized netlist to the GDS and the timing views, in parts such as instances, connectivity, pin order,
wires and guides). With `DIGESTS=runs/release_1_6` it compares them with that release's build instead
(`make digest-compare`), and names the first stage that differs; a build of the same commit at the same
thread count gives the same digests. `scripts/repeat_stage.sh` runs one stage twice on one input and
compares the outputs.

Release 1.1's change on the routed partition (`eco/init_freq`: `make eco`, `make eco-root`, `make
eco-bench`) and `RELEASE=1.0.1 make signoff` run at release 1.2's commit 77f0fbe, which built release 1.0.1
and placed the change on it. The RTL now holds that change, so the tree keeps `eco/init_freq` outside the
build and CI, apart from `bench.patch`, `bench.sh` and `bench_gates.sh`, which both grades' sign-off
commands use for `test=init_freq`.

The whole sign-off of speed grade 150, from a clean checkout, at the grade's pinned 8 threads:

    GRADE=150 make signoff

It brings the grade's copy of the sources up to date (`build/grade_150`: the RTL and the bench with
`eco/init_freq/bench.patch`, then any patch of `grade/150`; rebuilt whenever the content of a committed input changes, so no
sign-off reads a stale copy), builds both levels from RTL to GDS into `build/rch_pair_g150` and
`build/rch_top_g150` with the grade's period taken from `GRADE` by both constraints files and its own
settings from `flow/grade_150.tcl`, runs the floorplan check, the bench's `test=init_freq` at 6.667 ns at
RTL and on the final partition netlist, `signoff run` on `signoff/rch_pair_g150.toml` and
`signoff/rch_top_g150.toml`, writes both levels' stage digests (compared with
`DIGESTS=runs/release_1_6/grade_150`),
and in `build/grade_150_root` (`make grade-root`: a copy of the project whose build folder holds the grade
under the released names) runs `make checks`, the class tables (`make grade-classes`), the hand-off, the
scan shift and the four-state check (`scripts/grade_signoff.sh`). `RECORD=1` records the figures as for the
release. In run `release_1_4` it took 2 hours 44 minutes from an empty build folder, beside the 133 MHz command.
`scripts/handoff_grades.py` compares the grade's hand-off package with the 133 MHz one.

Single grade stages work as for the release with `GRADE=150` (`make GRADE=150 LEVEL=rch_top final`).
`BLOCK_VIEW_STAGE=7_global_route` places the top around the partition's views of its global-route
database. `make grade-stage-checks` times both levels flat at global route with the scripts of `make checks`
and reports the worst path of each class of paths (`scripts/class_paths.tcl`), and `make grade-pictures`
draws both levels there. The bench runs at any period from `+period_ns` (`scripts/bench_runs.sh`,
`scripts/bench_compare.sh`), `model/reset_trace.py` traces a soft reset onto the initial values in the
model (the specification's section Clock stop and restart), and `scripts/plan_compare.py` compares two
checkouts' bit-exact plans frame pair by frame pair.

Stages one at a time: `make LEVEL=rch_pair final views` (synthesis to GDS and the timing views, one
session per corner), `make LEVEL=rch_top final` (builds the partition first), `make picture-final`,
`make check-floorplan FLOORPLAN_STAGE=final`. A stage reruns when the content of its inputs changes.

The project's own checks cover what the `signoff` command does not measure:

- `make checks`: flat timing across both levels in `sta` (both modes, slow and fast corners, every net
  annotated, with recovery and removal at every reset pin and setup and hold at each stop gate's enable),
  clock insertion and skew per domain flat across the levels and through the stop gate, and reset release
  counted at every reset pin.
- `tests/scan/run.sh final`: traces every scan chain of both levels and shifts a pattern through it in
  Icarus.
- `tests/xcheck/run.sh final`: a four-state Icarus run of the top with its partitions, in which no control
  output may stay unknown after reset.
- `make check-floorplan`: outline, keep-out, pins, macros, channels, routing layers, scan ports,
  utilization, and in the partition where each track's datapath stands (`flow/rch_pair_datapath.tcl`).
  `make place-variant VARIANT_DENSITY=0.70` (or `VARIANT_TIMING=0`) places the partition again from its
  power grid and runs this check on the result.
- `tests/checks/run.sh` shows each of the `make checks` scripts failing on a broken input.
- `make handoff`: the hand-off package for chip integration in `build/handoff/` (GDS, abstracts, timing
  views, netlists, scaled extraction and stand-alone constraints of both levels, with a manifest), with
  its own checks of the constraints and clock insertion; `tests/handoff/run.sh` shows them failing on
  broken copies. `doc/integration.rst` describes the package. `make signoff` runs it as a step.
- `make LEVEL=rch_top correlation`: setup slack at global route against the extracted routes of the same
  netlist, endpoint by endpoint.

Coverage counts Verilator's own points, shared by every instance of a module: line points (blocks, case
items and each arm of an if chain) and branch points (both outcomes of every if and `?:`). Four points in a
function of `rch_npml` that runs only at elaboration are never reached.

Tools needed: the `signoff` command (the project's sign-off; only its SIGNOFF PASS is signed off), Yosys
with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the
IHP SG13G2 kit with the OpenROAD flow scripts' platform files (`$PDK_ROOT`, `$FLOW_HOME`).

## Documents

- `doc/specification.rst`: the design, data format, read channel, clocks, resets, stop and restart, floorplan,
  and speed grade 150.
- `doc/interface.rst`: ports, ring registers and the outcome wherever requests meet, at both grades.
- `doc/design_review.rst`: the review findings, the grade's among them, and what covers each.
- `doc/integration.rst`: the hand-off package of each grade and what the chip must provide.
- `doc/release_notes.rst`: releases 1.6, 1.5, 1.4, 1.3, 1.2, 1.1, 1.0.1 and 1.0, their figures, what is open
  and the limits of the checks.
- `runs/index.rst`: the table of runs and their records; `runs/release_1_6.rst` is the release run of
  release 1.6 (both grades, the faults and their tests), `runs/release_1_5.rst` that of release 1.5,
  `runs/release_1_4.rst` that of release 1.4,
  `runs/release_1_3.rst` that of release 1.3,
  `runs/release_1_2.rst` that of release 1.2, `runs/grade_150.rst` the grade's sign-off work and `runs/grade_150_trial.rst`
  its trial, `runs/release_1_1.rst` and `runs/release_1_0_1.rst` the earlier release runs, and
  `runs/rebuild.rst` the rebuild of release 1.0 and the work that followed.

## Open items and known limits

One item is pending, the project's own (`signoff/pending`): a restart onto the initial values (a sample soft
reset, or a restart after a stop, whose restore slot is not valid) is assured every frame pair from the
third sync mark after it, where the requirements give the second, because the sync detector can find the
first mark while the timing loop still pulls in and a slip then fails the flywheel check of the next. In
the model's sweep of `reset_save`'s reset over one frame period no position lost the second mark's frame
pair, at 1.0, 2.0 and the bench's 2.7 LSB of added noise and at both periods (run `release_1_5`), which is
what was seen there, not a bound.

What the releases leave open, and the limits of the checks, are listed in `doc/release_notes.rst`; in short:

- Speed grade 150: its thinnest figures are the flat hold of `sclk0` at fast (+0.011 ns), the recovery
  bound from `por_n` at `u_pair0` at slow (+0.063 ns) and the partition's hold at fast (+0.027 ns), all
  thinner than release 1.5's (+0.090, +1.594 and +0.098 ns), and its partition's utilization of 54.98%
  lies 0.02 points inside the target, after the area recovery of its first ECO round. Its useful-skew
  chains are intended skew, and bring the sample clocks' flat skew to 0.330 ns of the 0.6 allowed. Its
  top is held to release 1.1's outline, pins and pin order, not to a placement.
- The fault tests of releases 1.3 to 1.6 run in the unit benches and the model, since the sign-off bench
  is locked: sign-off's own runs do not reach them. Release 1.6's plans are release 1.5's, which lose no
  frame pair against release 1.4's (`runs/release_1_5/plan_compare.txt`).
- The overflow watch starts only on an exact place, so an overflow whose buffer fills only after its track
  has taken a restart word behind a backlog, before a word has reached the head (a restart in one hold of
  `fmt_ready`, the reads resumed, and a second hold long enough to overflow), leaves that overflow's
  restart word unplaced, and the group loses frame pairs until a word reaches the head. No test makes
  this case; `restart_overflow` and `restart_overflow_random` restart groups only inside the hold that
  overflows. The watch's placement also rests on the buffer being full at the read that starts it: a read
  when the buffer lacks a word or two of full, followed by a hold that overflows it, would place the
  overflow's restart word from the earlier read.
- A held mark is dropped during the drain after an overflow once the watch's room falls below 160 bits,
  which can lose a frame pair that the hold would have paired; the requirements leave the pairs before
  the second mark after the overflow's restart word free, and the tests found no required pair lost.
- Merged clears are tested only while a group's clock is stopped, and the late-clear watch of
  `clears_while_stopped` looks only 40 sample cycles past the restore.
- `model/lock_stress.py` judges single tracks, with the channel of the Performance table; its step
  tolerance (0.03% from the 6th block in tracking) was set on release 1.4's settled loops. It found no
  wrong bit two frames after a restart even on release 1.4, whose failures at group level it did not
  reproduce; its failures there are steps that stay off the rate.
- W = 1,032 bits covers 1,024 bits of skew with 8 bits for the error of the places. After an overflow the
  placement of the restart word can be 16 bits off until both tracks have been at the head again, so a skew
  of more than 1,016 bits can lose frame pairs then, though it cannot pair two frames. The tape clock
  assumes equal sample and core clock frequencies.
- Restart words of one group reset are told from another reset's by the places of the old streams, within
  64 bits, so two group resets of one group closer than that on the tape would share a place. A track whose
  old stream was not placed (after a core soft reset, before its first word at the head) and whose
  partner's restart word gives no place stays unplaced until its next word at the head.
- The track alignment takes about 1,950 cells per group in synthesis, of which the overflow watch's room
  and the drop it drives took about 250 in release 1.6 (the top's own logic: 30,080 cells against
  29,078), about 7,000 more in the top than release 1.3's.
- The timing loop enters tracking from bit 384 to 1,152 after a restart onto the initial values and 384 to
  768 from a restored state in the model, and about one restart in five leaves tracking again in a trial
  block and acquires again (specification, Performance), so the timing settles within 0.1 bit after up to
  867 and 1,026 sample cycles.
- A mailbox's last value can land only on the next toggle, about 20 sample cycles later, if a write
  comes within about 3 sample cycles of a stop and another within one of the restart; RTL simulation
  cannot show the per-bit timing of that corner.
- For both grades, the stricter antenna deck of the closing notes and an LVS of the hand-off netlists were
  not run.
- In a trial on the bench's nominal channel the timing loop acquired from `INIT_FREQ` 0xE0 to 0x30 (the
  bench judges 0xF0 to 0x10; trial on release 1.1's timing loop); the saturated step of 0x52 to 0x7F (2%
  fast) is defined but did not acquire. The top checks sync marks, not the data between them, so a track
  whose loop slips delivers wrong data in a frame pair.
- `test=init_freq` runs outside sign-off, which allows no view into the design and twelve runs; the
  saturating branch is the one branch that sign-off's coverage misses.
- The global route stage's database file can differ between two runs on one input run side by side, in
  data outside every part that the digests read (which record was not found); the next stage's file was the
  same each time, and the digest comparison notes such a file rather than failing.
- Fences that keep each group of the top between its partition and its memory cost 1.4 ns of setup at
  placement (`runs/closure.rst`), so the top is placed without them.
- `backpressure` and groups 1 to 3 of `side_by_side` are not compared bit for bit (the models leave out the
  elastic buffer's flow control and the four sequences' shared ring traffic); the other ten runs are.
- Mutants that survive sign-off's locked bench: the partition's error history that is never reset, its
  sample release condition stuck at 1, and the top's core reset distribution released one cycle late in
  scan mode, which no sequence at the ports can show (reasons in the specification's section Testbench);
  of the mailboxes', a sender's index step and a receiver's entry bit and acknowledge, which the
  partition's unit bench now kills, and a sender condition that is proved equivalent
  (`runs/release_1_3/mutant_92`); and of the clear sender, one bit of a flag's toggle update inverted,
  which the partition's unit bench kills in every run. Each level's count also rests on one mutant that
  sign-off proves equivalent within a 20-second CPU limit; under a heavy load that proof can run out, and
  the 133 MHz partition's first `--release` failed so (record "Run release_1_6").
- `STATUS.stopped` reads 1 in scan mode while the group keeps delivering, and a second write to a partition
  register while the first still crosses lands 15 to 20 sample edges later.
