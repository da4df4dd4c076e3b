# Djerba-RCH

Djerba-RCH is the eight-track read channel of a tape drive controller in IHP SG13G2 at 133 MHz. Four
hardened two-track partitions (`rch_pair`) each equalize, recover timing and detect bits on their own ADC
group's sample clock, and write into an elastic buffer. A top (`rch_top`) on the core clock finds sync marks,
aligns the tracks, strips the modulation code, de-interleaves each frame pair and streams 32-bit words to the
formatter. Every sample clock can stop and restart on its own while the other groups stay bit-exact.

![rch_top after routing, speed grade 150 (run release_1_3)](runs/release_1_3/rch_top_g150_final.png)

**Status: release 1.3, at 133 MHz and as speed grade 150 (150 MHz), each built anew from the RTL and signed
off at both levels.** Release 1.3's design, flow and constraints are those of commit d954acf, which both
release commands built; the commits after it add the recorded figures, records and documents. It mends four faults found in the verification of
release 1.2 (design review F1 to F4), each with a test that failed on release 1.2 and passes now:

- The timing loop changed to level decisions and started the LMS at a fixed 256 bits, so a restart onto the
  initial values could train the taps while the loop was still off the tape's rate and leave a track
  wrongly locked until its next reset. A lock detector now starts tracking (`model/initial_restart.py`).
- The pairing window W counted the partner's consumed bits while the partner worked off a backlog, so with
  a few hundred bits of skew a missed mark also lost the next frame pair, or a group stayed unpaired after a
  restart. W is now measured along the tape (`skew_marks`, `skew_restart` of the top's unit bench).
- A second ring write could change held data while the sample side loaded it. The configuration registers
  now cross through mailboxes whose outstanding entry is never written (`+test=held` of the partition's
  unit bench, `sync_tol_hold` of the top's).
- The channel between `u_pair0` and `u_pair1` was 71.82 um against 50. `u_pair0` now faces `u_pair1` across
  41.58 um, and the floorplan check measures every channel between facing partitions.

Both grades are built from `rtl/`, which now holds release 1.1's saturating initial step as well, by
`make signoff` and `GRADE=150 make signoff`. The bench's bit-exact plans were regenerated from the models;
`scripts/plan_compare.py` lists every frame pair that changed (`runs/release_1_3/plan_compare.txt`). Run
`release_1_3` (`runs/release_1_3.rst`) built both grades side by side, each in a fresh clone:

- 133 MHz, `RECORD=1 THREADS=8 make signoff`: `SIGNOFF PASS rch_pair: 29 passed` and `SIGNOFF PASS
  rch_top: 30 passed`, with the floorplan check, `test=init_freq` at RTL and on the final partition netlist,
  `make checks`, the hand-off, the scan shift and the four-state check passing (14 of 14 steps). Then
  `signoff run --release`: `SIGNOFF PASS rch_pair: 30 passed` and `SIGNOFF PASS rch_top: 31 passed`.
- Speed grade 150, `RECORD=1 GRADE=150 make signoff`: `SIGNOFF PASS rch_pair_g150: 29 passed` and
  `SIGNOFF PASS rch_top_g150: 31 passed`, with the class tables as well (17 of 17 steps). Then
  `signoff run --release`: `SIGNOFF PASS rch_pair_g150: 30 passed` and `SIGNOFF PASS rch_top_g150: 32 passed`.
- The first start of both commands was stopped after the grade's top missed setup by 0.842 ns on one
  path, the mark match of one of the eight sync detectors, which synthesis had mapped unlike the other
  seven; the top's synthesis now maps them once (commit d954acf), and both commands were started again in
  the same build folders, where only the tops were built anew.

One item stays open, the project's own (`signoff/pending`, below): a restart onto the initial values is
assured every frame pair from the third sync mark after it, not the second, though the second mark's frame
pair was lost at only one of 274 positions in the model.

Earlier releases: release 1.2 (commit 77f0fbe, record `runs/release_1_2.rst`) added speed grade 150 to
release 1.1 (commit 4b079eb), which placed the saturating initial step on release 1.0.1's routed partition
(`eco/init_freq`, record `runs/eco_init_freq.rst`). Release 1.0.1 (commit 9e4b838, record
`runs/release_1_0_1.rst`) rebuilds to its stage digests; release 1.0 (commit 17447a1) does not (run
`rebuild`). Their commands run at their own commits.

## Targets and measured results

Both columns are from run `release_1_3` (`runs/release_1_3.rst`). Slow is 1.08 V and 125 C, typical 1.20 V
and 25 C, fast 1.32 V and -40 C, with the extraction scaled as sign-off scales it (1.12, 1.0 and 0.88 times
the nominal capacitance). Targets are the same for both grades except the clock.

| Target | Specification | 133 MHz | Speed grade 150 | Source |
|---|---|---|---|---|
| Sample and core clocks | 133 MHz (7.5 ns), or 150 MHz (6.667 ns) for the grade; slow corner, OCV | met at both levels in both modes at three corners: partition setup +0.704, hold +0.076 ns; top setup +0.249, hold +0.100 ns; flat across both levels setup +0.233 (cclk, slow), hold +0.059 ns (sclk0, fast) | met the same way: partition setup +0.302, hold +0.056 ns; top setup +0.162, hold +0.101 ns; flat setup +0.162 (cclk, slow), hold +0.044 ns (sclk0, fast) | sign-off; `make checks` |
| Ring clock | 25 MHz | met at both levels and flat (setup +18.555 ns flat at slow) | met (setup +18.279 ns flat at slow) | sign-off; `make checks` |
| Output rate | at least 225 words per 1,000 core cycles | 234.1 | 234.2 | `test=workload` |
| Stop and restart | running groups bit-exact, gate within 32 sample cycles, aligned data from the second sync mark, in a sustained read of under 50,000 cycles | `test=stop_restart` of `tb/rch_tb.sv`: 25,198 core cycles, every group compared bit for bit with the models; longest gate latency 9 sample cycles; first aligned data at sync mark 1 (group 0, both stops), 1 (group 1), 2 (group 2) and 1 (group 3). The same at RTL and on the final netlists of both levels (sign-off's `gatesim`, four seeds each). A restart onto the initial values is assured only from the third sync mark (open item below) | 25,197 core cycles, bit for bit; gate latency 9; sync marks 1, 1, 1, 2 and 1; the same on the final netlists. A restart onto the initial values is assured only from the third sync mark (open item below) | sign-off bench and gatesim |
| Clock skew within a domain | at most 0.6 ns, flat across levels | sclk0 to 3 0.114 to 0.128, cclk 0.373, rclk 0.287 ns at slow; 0.064 to 0.070, 0.240, 0.301 ns at fast | sclk0 to 3 0.306, cclk 0.359, rclk 0.261 ns at slow; 0.142, 0.163, 0.230 ns at fast, the useful-skew chains counted | `make checks` |
| Clock slew | 150 ps at the typical corner | partition 27.9 ps, top 111.9 ps | partition 30.0 ps, top 113.8 ps | sign-off |
| Insertion delay | at most 5.1 ns from the top pin | 3.236 ns at most (sclk0, slow) | 3.231 ns at most (sclk0, slow) | `make checks` |
| Reset release | within 4 cycles at every leaf | 3 cycles at every one of 17,704 reset pins | 3 cycles at every one of 17,704 | `make checks` |
| Partition utilization | 52% once routed (within 3) | 54.06% (cells, taps and macros over the core of 1,848.48 x 759.78 um) | 54.31% | sign-off; `make check-floorplan` |
| Channels between partitions | at most 50 um | 41.58 um between each two partitions that face each other | 41.58 um | `make check-floorplan` |
| Static IR drop | 1.5% per level | partition 0.142%, top 0.306% | partition 0.197%, top 0.323% | sign-off |
| Routing, antennas, LVS, DRC with the extra rules | clean | clean at both levels | clean at both levels | sign-off |
| Electrical limits | Liberty's | met at both levels | met at both levels | sign-off |
| Code coverage | 90% of lines and branches | partition 100% of lines and 99.38% of branches (the saturating initial step and a mailbox's step back are reached only outside sign-off), top top 100% and 99.59% (the same two branches) | the same | sign-off |
| Mutants | 85% of 30 and 70% of 20 in control | partition 27 of 30 and 20 of 20; top 28 of 30 and 18 of 20 | partition 27 of 30 and 20 of 20; top 28 of 30 and 18 of 20 | sign-off |
| Power | none given | partition 64.3 mW, top 298.9 mW with its partitions | partition 72.7 mW, top 337.1 mW, from `test=workload` at 6.667 ns | sign-off |
| Planned size | 19,000 cells per partition, 12,000 in the top, corrected after trial synthesis | corrected to 30,500 per partition at `OWN_TAPS` = 3 and 19,500 in the top; synthesized 31,688 and 19,885 logic cells | the same netlists' sizes: 31,688 and 19,885 | sign-off |
| `INIT_FREQ` over its whole range | step 0xFAE1 + 16 x `INIT_FREQ`, saturating at 0xFFFF | loaded step as the model for 40 values in all four groups, after stops and soft resets, and 16 of 16 judged starts acquired, at RTL and on the final partition netlist | the same at 6.667 ns | the bench's `test=init_freq` in `make signoff` |

The flat timing of `make checks` also gives the worst recovery and removal slack over every asynchronous
reset pin of both levels (17,704 pins) and the setup and hold slack at the enable of each partition's stop
gate (`u_pairN/u_stop_gate.u_gate/GATE`), in ns (run `release_1_3`):

| Grade | Mode | Corner | Recovery | Removal | Stop gate setup | Stop gate hold |
|---|---|---|---|---|---|---|
| 133 MHz | func | slow | 2.631 | 0.722 | 3.835 | 2.699 |
| 133 MHz | func | fast | 5.552 | 0.168 | 5.843 | 1.099 |
| 133 MHz | shift | slow | 32.319 | not timed | 35.360 | 2.699 |
| 133 MHz | shift | fast | 37.001 | not timed | 37.368 | 1.099 |
| 150 | func | slow | 1.658 | 0.787 | 3.277 | 2.597 |
| 150 | func | fast | 4.680 | 0.259 | 5.089 | 1.096 |
| 150 | shift | slow | 32.356 | not timed | 35.610 | 2.597 |
| 150 | shift | fast | 36.985 | not timed | 37.422 | 1.096 |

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
at random positions (`model/initial_restart.py`), line and branch coverage (`scripts/coverage.sh`),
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
threads the whole command took 2 hours 43 minutes in run `release_1_3`, beside the grade's command. A release then runs `signoff run signoff/rch_pair.toml --release` and `signoff run
signoff/rch_top.toml --release` on the same build, in that order.

`make signoff` also writes the stage digests of both levels (`make digest`: every stage output, from the
synthesized netlist to the GDS and the timing views, in parts such as instances, connectivity, pin order,
wires and guides). With `DIGESTS=runs/release_1_3` it compares them with that release's build instead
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
`DIGESTS=runs/release_1_3/grade_150`),
and in `build/grade_150_root` (`make grade-root`: a copy of the project whose build folder holds the grade
under the released names) runs `make checks`, the class tables (`make grade-classes`), the hand-off, the
scan shift and the four-state check (`scripts/grade_signoff.sh`). `RECORD=1` records the figures as for the
release. In run `release_1_3` it took 2 hours 45 minutes from an empty build folder, beside the 133 MHz command.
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
- `doc/release_notes.rst`: releases 1.3, 1.2, 1.1, 1.0.1 and 1.0, their figures, what is open and the
  limits of the checks.
- `runs/index.rst`: the table of runs and their records; `runs/release_1_3.rst` is the release run of
  release 1.3 (both grades, the faults and their tests), `runs/release_1_2.rst` that of release 1.2, `runs/grade_150.rst` the grade's sign-off work and `runs/grade_150_trial.rst`
  its trial, `runs/release_1_1.rst` and `runs/release_1_0_1.rst` the earlier release runs, and
  `runs/rebuild.rst` the rebuild of release 1.0 and the work that followed.

## Open items and known limits

One item is pending, the project's own (`signoff/pending`): a restart onto the initial values (a sample soft
reset, or a restart after a stop, whose restore slot is not valid) is assured every frame pair from the
third sync mark after it, where the requirements give the second. The timing loop now tracks only once its
lock detector shows lock, and in the model's sweep of `reset_save`'s reset over one frame period at the
bench's 2.7 LSB of added noise the second mark's frame pair was lost at 1 of 274 positions at 7.5 ns and at
none at 6.667 ns (none of 69 at 1.0 and 2.0 LSB), because the sync detector can find the first mark before
the loop has settled and a slip then fails the flywheel check of the next (run `release_1_3`).

What the releases leave open, and the limits of the checks, are listed in `doc/release_notes.rst`; in short:

- Speed grade 150: its thinnest figures are the flat hold of `sclk0` at fast (+0.044 ns, in mode `func`)
  and the partition's own hold (+0.056 ns). Its useful-skew chains are intended skew, and bring the sample
  clocks' flat skew to 0.306 ns of the 0.6 allowed. Its top is held to release 1.1's outline, pins and pin
  order, not to a placement.
- The fault tests of release 1.3 run in the unit benches and the model, since the sign-off bench is
  locked: sign-off's own runs do not reach them. The bit-exact plans changed after mid-data resets, where
  the lock detector changes when tracking begins; besides the pairs gained and mended, `por_running` at
  7.5 ns no longer delivers group 1's frame pair 2, the first mark's after `por_n`, and the bit errors from
  the added noise moved in 67 other frame pairs (40 more, 27 fewer; `runs/release_1_3/plan_compare.txt`).
- The rows of the specification's Performance table for restarts were measured on release 1.2's timing
  loop and not again.
- At exactly 1,024 bits of skew, with the leading track missing the marks of frames 3, 7 and 11, a
  scratch run of the top's unit bench lost frame pairs 8 to 10 as well; the committed tests at up to 1,024
  bits pass. W assumes
  equal sample and core clock frequencies while a partner works off a backlog.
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
  (`runs/release_1_3/mutant_92`).
- `STATUS.stopped` reads 1 in scan mode while the group keeps delivering, and a second write to a partition
  register while the first still crosses lands 15 to 20 sample edges later.
