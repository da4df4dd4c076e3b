# Djerba-RCH

Djerba-RCH is the eight-track read channel of a tape drive controller in IHP SG13G2 at 133 MHz. Four
hardened two-track partitions (`rch_pair`) each equalize, recover timing and detect bits on their own ADC
group's sample clock, and write into an elastic buffer. A top (`rch_top`) on the core clock finds sync marks,
aligns the tracks, strips the modulation code, de-interleaves each frame pair and streams 32-bit words to the
formatter. Every sample clock can stop and restart on its own while the other groups stay bit-exact.

![rch_top after routing (run release_1_0_1)](runs/release_1_0_1/rch_top_final.png)

**Status: release 1.2, which holds release 1.1 at 133 MHz and speed grade 150, each signed off at both
levels.** Release 1.1 is commit 4b079eb: release 1.0.1 with
one change, made on its routed partition, that lets `INIT_FREQ` take its whole range (the initial timing
step saturates at 0xFFFF where 1.0.1 wraps it, review finding R21). Release 1.0.1's RTL, flow and
constraints are unchanged; the change is `eco/init_freq` (record `runs/eco_init_freq.rst`): 25 cells added
in free rows beside the state store's outputs, none moved, resized or removed, and the top is release
1.0.1's database with the changed partition's layout and views. Run `release_1_1` (`runs/release_1_1.rst`)
built commit ae1ef0b from an empty build folder at 8 threads with `RECORD=1 make signoff`:

- Both levels of release 1.0.1 were rebuilt to release 1.0.1's stage digests at every stage (21 and 17),
  on a machine other than the one that made them.
- `SIGNOFF PASS rch_pair-eco: 30 passed` and, once the top's frozen start was taken as its DEF (commit
  fe9d8ed), `SIGNOFF PASS rch_top-eco: 31 passed`; `signoff run --release` gave `SIGNOFF PASS rch_pair-eco: 31 passed` and `SIGNOFF PASS rch_top-eco: 32 passed`.
- The own checks on the changed design (flat timing, clock trees and reset release across both levels,
  the floorplan check, the scan shift through every chain, the four-state check), the hand-off package and
  the bench's `test=init_freq` at RTL and on the final netlists all passed.

`signoff/pending` holds one row of the project's own, for a requirement that the design misses (below);
the locked `tb/pending` lets any item be listed while the grade closes, and no item of sign-off's own
checks is listed. The release notes are
`doc/release_notes.rst`, and the hand-off is described in `doc/integration.rst`. Release 1.0.1 (commit
9e4b838, record `runs/release_1_0_1.rst`) is built and signed off alone by `RELEASE=1.0.1 make signoff`,
with its own configurations `signoff/rch_pair.toml` and `signoff/rch_top.toml`.

**Release 1.2 adds speed grade 150, signed off at both levels.** Release 1.2 is commit 77f0fbe, whose
design, flow and constraints are those of commit bd6ae58, which the grade's release command built; the
commits after bd6ae58 add the recorded figures, records, documents and one CI step. The grade is release 1.1's design with the
sample and core clocks at 6.667 ns (150 MHz) in the same outlines, pins and pin order, built anew from the
RTL by its own configurations (`signoff/rch_pair_g150.toml`, `signoff/rch_top_g150.toml`). Run `release_1_2`
(`runs/release_1_2.rst`) built it from a clean checkout with `RECORD=1 GRADE=150 make signoff`, and release
1.1 beside it with `RECORD=1 make signoff`:

- Speed grade 150, commit bd6ae58, in 2 hours 24 minutes: `SIGNOFF PASS rch_pair_g150: 28 passed` and
  `SIGNOFF PASS rch_top_g150: 30 passed` with its figures recorded (commits 1cf74e4 and 77f0fbe), and all
  17 steps passing: both flows, the floorplan check, `test=init_freq` at 6.667 ns at RTL and on the final
  netlist, `make checks`, the class tables, the hand-off, the scan shift and the four-state check. Then
  `signoff run --release`: `SIGNOFF PASS rch_pair_g150: 30 passed` and `SIGNOFF PASS rch_top_g150: 32 passed`.
- Release 1.1, commit 35195ec, in 3 hours 3 minutes: release 1.0.1's stage digests at every stage (21 and
  17 stages equal), `SIGNOFF PASS rch_pair-eco: 29 passed` and `SIGNOFF PASS rch_top-eco: 30 passed`,
  the floorplan check, `make checks`, the hand-off, the scan shift,
  the four-state check and `test=init_freq` at RTL and on the final netlists all passing.

Both release clones stood where sign-off's `lock` could not find the locked files, so `lock` was not
applicable in their recording runs; it passed in the `--release` runs, made in a clone inside the
workspace, and passes in the project's tree at all six configurations.

The work from the trial to sign-off is run `grade_150` (`runs/grade_150.rst`); the trial itself is run
`grade_150_trial`. One item stays open for both grades: a restart onto the initial values delivers every
frame pair from the third sync mark after it, where the requirements give the second
(`requirements:restart_second_mark` in `signoff/pending`, the specification's section Clock stop and
restart).

Release 1.0 (commit 17447a1) does not rebuild to its signed-off layout. Two builds of its design and flow
(commit 5a90863) on one machine parted at the floorplan's database and placed differently from global
placement on (run `rebuild`, `runs/rebuild.rst`); the cause, spare tie cells removed in the order of their
object handles, is fixed in release 1.0.1. Release 1.0's own record is `runs/release_1_0.rst`.

## Targets and measured results

The release 1.1 column is from run `release_1_1` (`runs/release_1_1.rst`), on the changed partition inside
release 1.0.1's top, and its build was repeated to the same stage digests in run `release_1_2`. The speed
grade 150 column is from run `release_1_2` (`runs/release_1_2.rst`), whose grade build has the same stage
digests as the look-ahead databases that run `grade_150` signed off group by group, apart from the
partition's typical timing view, whose arcs came out in another order. Slow is 1.08 V and
125 C, typical 1.20 V and 25 C, fast 1.32 V and -40 C, with the extraction scaled as sign-off scales it
(1.12, 1.0 and 0.88 times the nominal capacitance). Targets are the same for both grades except the clock.

| Target | Specification | Release 1.1 (133 MHz) | Speed grade 150 | Source |
|---|---|---|---|---|
| Sample and core clocks | 133 MHz (7.5 ns), or 150 MHz (6.667 ns) for the grade; slow corner, OCV | met at both levels in both modes at three corners: partition setup +0.696, hold +0.099 ns; top setup +0.339, hold +0.091 ns; flat across both levels setup +0.496, hold +0.046 ns | met the same way: partition setup +0.099, hold +0.074 ns; top setup +0.164, hold +0.095 ns; flat setup +0.098 (cclk, slow), hold +0.058 ns (sclk0, fast) | sign-off; `make checks` |
| Ring clock | 25 MHz | met at both levels and flat (setup +18.092 ns flat at slow) | met (setup +17.939 ns flat at slow) | sign-off; `make checks` |
| Output rate | at least 225 words per 1,000 core cycles | 234.1 | 234.2 | `test=workload` |
| Stop and restart | running groups bit-exact, gate within 32 sample cycles, aligned data from the second sync mark, in a sustained read of under 50,000 cycles | `test=stop_restart` of `tb/rch_tb.sv`: 25,198 core cycles, every group compared bit for bit with the models; longest gate latency 9 sample cycles; first aligned data at sync mark 1 (group 0, both stops), 1 (group 1), 2 (group 2) and 1 (group 3). The same figures at RTL and on the final netlists of both levels (sign-off's `gatesim`, four seeds each) | 25,197 core cycles, bit for bit; gate latency 9; sync marks 1, 1, 1, 2 and 1; the same on the final netlists. A restart onto the initial values is assured only from the third sync mark (open item below) | sign-off bench and gatesim |
| Clock skew within a domain | at most 0.6 ns, flat across levels | sclk0 to 3 0.163 to 0.174, cclk 0.284, rclk 0.262 ns at slow; 0.080 to 0.085, 0.160, 0.271 ns at fast; closed by design on the routed database (windows of 0.30 ns in the partition and 0.40 ns at the top) | sclk0 to 3 0.329, cclk 0.464, rclk 0.370 ns at slow; 0.138, 0.211, 0.184 ns at fast, the useful-skew chains counted | `make checks` |
| Clock slew | 150 ps at the typical corner | partition 42.8 ps, top 133.6 ps | partition 45.9 ps, top 103.1 ps | sign-off |
| Insertion delay | at most 5.1 ns from the top pin | 3.027 ns at most (sclk0, slow) | 3.240 ns at most (sclk0, slow) | `make checks` |
| Reset release | within 4 cycles at every leaf | 3 cycles at every one of 16,866 reset pins | 3 cycles at every one of 16,866 | `make checks` |
| Partition utilization | 52% once routed | 52.28% (cells, taps and macros over the core of 1,848.48 x 759.78 um) | 52.60% | sign-off; `make check-floorplan` |
| Channels between partitions | at most 50 um | 40 um | 40 um | `make check-floorplan` |
| Static IR drop | 1.5% per level | partition 0.120%, top 0.252% | partition 0.143%, top 0.233% | sign-off |
| Routing, antennas, LVS, DRC with the extra rules | clean | clean at both levels | clean at both levels | sign-off |
| Electrical limits | Liberty's | met at both levels | met at both levels | sign-off |
| Code coverage | 90% of lines and branches | partition 100% of lines and 99.7% of branches (the saturating branch of the change is reached only by `test=init_freq`, outside sign-off), top 100% and 99.8% (sign-off's count, which leaves out 4 points in constant functions) | partition 100% of lines and 99.68% of branches, top 100% and 99.79%, the same misses as release 1.1 | sign-off |
| Mutants | 85% of 30 and 70% of 20 in control | partition 28 of 30 and 20 of 20; top 29 of 30 and 20 of 20 | partition 28 of 30 and 20 of 20; top 29 of 30 and 20 of 20 | sign-off |
| Power | none given | partition 62.9 mW, top 291.5 mW with its partitions | partition 71.2 mW, top 330.1 mW, from `test=workload` at 6.667 ns | sign-off |
| Planned size | 19,000 cells per partition, 12,000 in the top, corrected after trial synthesis | corrected to 30,500 per partition at `OWN_TAPS` = 3 and 19,500 in the top; synthesized 30,524 and 19,435 logic cells | synthesized 30,524 and 19,435 logic cells | sign-off |
| `INIT_FREQ` over its whole range (release 1.1) | step 0xFAE1 + 16 x `INIT_FREQ`, saturating at 0xFFFF | loaded step as the model for 40 values in all four groups, after stops and soft resets, at RTL and on the final netlists; fails on release 1.0.1 for 0x52 to 0x7F | 40 of 40 steps and 16 of 16 judged starts acquired at 6.667 ns, at RTL and on the final netlist | `make eco-bench`; the grade's `make signoff` |
| The change on the routed partition | no cell of the start moved | 25 cells added, 0 moved, resized or removed; 92 nets rerouted (51 reconnected) | not applicable: the grade is built anew | sign-off `frozen` and goals |

The flat timing of `make checks` also gives the worst recovery and removal slack over every asynchronous
reset pin of both levels (16,866 pins) and the setup and hold slack at the enable of each partition's stop
gate (`u_pairN/u_stop_gate.u_gate/GATE`), in ns (release 1.1 from run `release_1_1`, speed grade 150 from
run `release_1_2`):

| Grade | Mode | Corner | Recovery | Removal | Stop gate setup | Stop gate hold |
|---|---|---|---|---|---|---|
| 1.1 | func | slow | 2.210 | 0.824 | 3.909 | 2.686 |
| 1.1 | func | fast | 5.386 | 0.281 | 5.906 | 1.062 |
| 1.1 | shift | slow | 31.918 | not timed | 35.434 | 2.686 |
| 1.1 | shift | fast | 36.841 | not timed | 37.431 | 1.062 |
| 150 | func | slow | 1.358 | 0.549 | 3.382 | 2.451 |
| 150 | func | fast | 4.545 | 0.179 | 5.199 | 0.982 |
| 150 | shift | slow | 32.574 | not timed | 35.715 | 2.451 |
| 150 | shift | fast | 37.088 | not timed | 37.532 | 0.982 |

Removal is not timed where `por_n` clears a flop directly, because the constraints make its hold paths
false. In func these are the 54 flops of the reset tree, which `por_n` clears from its port. In shift the
scan bypass drives every reset pin from `por_n`, so no removal is timed, and recovery is held only by the
maximum delay of one 40 ns period from `por_n`. The four stop gates agree within 0.02 ns, and the table
gives the worst.

## Using it

The test command, which CI runs on every landing:

    make ci

It runs the unit benches, the reference model check, the model's trace of `reset_save`'s soft reset
against both periods' plans (`model/reset_trace.py --step 0`), line and branch coverage (`scripts/coverage.sh`),
`signoff run --only lock,design,bench,mutants` at both levels, the partition flow through placement with
its constraint and supply checks, `signoff run --early` at both levels and the floorplan check, the same
early run on the synthesized netlists of both levels of speed grade 150, and closes with a count of passed
and failed steps.

The whole sign-off of release 1.1: both levels of release 1.0.1 from RTL to GDS, their stage digests held to
release 1.0.1's, the change on the routed partition (`make eco`), the `signoff` command on both of the
change's configurations and the project's own checks on the changed design:

    make signoff

`RELEASE=1.0.1 make signoff` builds and signs off release 1.0.1 alone, with `signoff/rch_pair.toml` and
`signoff/rch_top.toml`, as its release run did.

`RECORD=1 make signoff` also writes the run's figures to `runs/signoff.csv`, which the record check
compares later runs with. The partition's sign-off runs beside the top's flow, and the own checks,
hand-off, scan shift and four-state check beside the top's sign-off; from an empty build folder on 8
threads the whole command took about 1 hour 33 minutes in run `release_1_0`, of which the top's DRC with the
extra rules took 41 minutes (2 hours 26 minutes for build a of run `release_1_0_1`, made beside another
build). A release then runs `signoff run signoff/rch_pair.toml --release` and `signoff run
signoff/rch_top.toml --release` on the same build, in that order.

`make signoff` also writes the stage digests of both levels (`make digest`: every stage output, from the
synthesized netlist to the GDS and the timing views, in parts such as instances, connectivity, pin order,
wires and guides). With `DIGESTS=runs/release_1_0_1` it compares them with that release's build instead
(`make digest-compare`), and names the first stage that differs; a build of the same commit at the same
thread count gives the same digests. `scripts/repeat_stage.sh` runs one stage twice on one input and
compares the outputs.

The change of release 1.1 (`eco/init_freq`): `make eco` compares the released databases' digests
(`make eco-start`), applies `rtl.patch` and `bench.patch` to a copy in `build/eco_init_freq/`, synthesises
the patched partition for equivalence, derives the patch by synthesis of the changed logic
(`saturate.sv`), places and routes it on `build/rch_pair/final.odb` into `build/rch_pair_eco/`, checks it,
writes its GDS, abstract and views, a picture with the new cells marked, and the top's layout with the
changed partition in `build/rch_top_eco/`. `make eco-root` makes `build/eco_root/`, a copy of the project
whose build folder holds the changed design, where `make checks`, `make handoff` and the scan and
four-state runs work unchanged. `make eco-bench` runs the bench's `test=init_freq` at RTL and with the four
partitions as the change's final netlist (`eco/init_freq/bench.sh`, `bench_gates.sh`).

The whole sign-off of speed grade 150, from a clean checkout, at the grade's pinned 8 threads:

    GRADE=150 make signoff

It brings the grade's copy of the sources up to date (`build/grade_150`: `rtl/` with every patch of
`eco/init_freq`, then any of `grade/150`; rebuilt whenever the content of a committed input changes, so no
sign-off reads a stale copy), builds both levels from RTL to GDS into `build/rch_pair_g150` and
`build/rch_top_g150` with the grade's period taken from `GRADE` by both constraints files and its own
settings from `flow/grade_150.tcl`, runs the floorplan check, the bench's `test=init_freq` at 6.667 ns at
RTL and on the final partition netlist, `signoff run` on `signoff/rch_pair_g150.toml` and
`signoff/rch_top_g150.toml`, writes both levels' stage digests (compared with `DIGESTS=runs/release_1_2`),
and in `build/grade_150_root` (`make grade-root`: a copy of the project whose build folder holds the grade
under the released names) runs `make checks`, the class tables (`make grade-classes`), the hand-off, the
scan shift and the four-state check (`scripts/grade_signoff.sh`). `RECORD=1` records the figures as for the
release. In run `release_1_2` it took 2 hours 24 minutes from an empty build folder, beside release 1.1's command for
most of it (which took 3 hours 3 minutes). `scripts/handoff_grades.py`
compares the grade's hand-off package with release 1.1's.

Single grade stages work as for the release with `GRADE=150` (`make GRADE=150 LEVEL=rch_top final`).
`BLOCK_VIEW_STAGE=7_global_route` places the top around the partition's views of its global-route
database. `make grade-stage-checks` times both levels flat at global route with the scripts of `make checks`
and reports the worst path of each class of paths (`scripts/class_paths.tcl`), and `make grade-pictures`
draws both levels there. The bench runs at any period from `+period_ns` (`scripts/bench_runs.sh`,
`scripts/bench_compare.sh`), and `model/reset_trace.py` traces a soft reset onto the initial values in the
model (the specification's section Clock stop and restart).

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
- `doc/release_notes.rst`: releases 1.2, 1.1, 1.0.1 and 1.0, their figures, what is open and the limits of
  the checks.
- `runs/index.rst`: the table of runs and their records; `runs/release_1_2.rst` is the release run of
  release 1.2 (both grades), `runs/grade_150.rst` the grade's sign-off work and `runs/grade_150_trial.rst`
  its trial, `runs/release_1_1.rst` and `runs/release_1_0_1.rst` the earlier release runs, and
  `runs/rebuild.rst` the rebuild of release 1.0 and the work that followed.

## Open items and known limits

One item is pending, the project's own (`signoff/pending`): a restart onto the initial values (a sample soft
reset, or a restart after a stop, whose restore slot is not valid) delivers every frame pair from the third
sync mark after it, where the requirements give the second. In the model, at the bench's 2.7 LSB of added
noise, 13 of 274 positions of such a reset lost or corrupted the second mark's frame pair (1 of 69 at 2.0
LSB, none at 1.0 LSB), because the sync detector finds the first mark before the timing loop has settled and
a slip then fails the flywheel check of the next (run `grade_150`). Both grades share it, and sign-off
cannot show it: `reset_save` is bit-exact and its plan loses the same frame pair. No RTL or bench change was
made for it.

What the releases leave open, and the limits of the checks, are listed in `doc/release_notes.rst`; in short:

- Speed grade 150: its thinnest figures are the flat hold of a scan shift path inside the partition
  (+0.058 ns at fast, in mode `func`) and the elastic buffer SRAM's read path (+0.098 ns setup at slow).
  Its useful-skew chains are intended skew, and bring the core clock's flat skew to 0.464 ns of the 0.6
  allowed. Its top is not frozen against release 1.1's placement, only its outline, pins and macros.
- For both grades, the stricter antenna deck of the closing notes and an LVS of the hand-off netlists were
  not run.
- The change's detailed route moved the wires of 41 nets that it did not touch, clock nets and the skew
  chains' nets among them (92 rerouted in sign-off's count, 51 reconnected). The clock tree's cells, places
  and sinks are unchanged, and skew and insertion moved by 1 ps at most.
- In a trial on the bench's nominal channel the timing loop acquired from `INIT_FREQ` 0xE0 to 0x30 (the
  bench judges 0xF0 to 0x10); the saturated step of 0x52 to 0x7F (2% fast) is defined but did not acquire.
  The top checks sync marks, not the data between them, so a track whose loop slips delivers wrong data in a
  frame pair.
- `test=init_freq` runs outside sign-off, which allows no view into the design and twelve runs; the
  saturating branch is the one branch that sign-off's coverage misses (99.7%).
- The flat hold slack of the core clock at the fast corner is +0.046 ns, as in release 1.0.1.
- The global route stage's database file can differ between two runs on one input run side by side, in
  data outside every part that the digests read (which record was not found); the next stage's file was the
  same each time, and the digest comparison notes such a file rather than failing.
- Fences that keep each group of the top between its partition and its memory cost 1.4 ns of setup at
  placement (`runs/closure.rst`), so the top is placed without them.
- `backpressure` and groups 1 to 3 of `side_by_side` are not compared bit for bit (the models leave out the
  elastic buffer's flow control and the four sequences' shared ring traffic); the other ten runs are.
- The bit-exact runs do not apply the rule that every frame pair from the second sync mark after a
  disturbance is delivered: `reset_save` loses group 2's frame pair 8 at 6.667 ns, as its plan does (the
  pending item above).
- Three mutant survivors that no sequence at the ports can show: the partition's error history that is
  never reset, its sample release condition stuck at 1, and the top's core reset distribution released one
  cycle late in scan mode (reasons in the specification's section Testbench).
- `STATUS.stopped` reads 1 in scan mode while the group keeps delivering, and a second write to a partition
  register while the first still crosses lands 15 to 20 sample edges later.
