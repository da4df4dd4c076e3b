# Djerba-RCH

Djerba-RCH is the eight-track read channel of a tape drive controller in IHP SG13G2 at 133 MHz. Four
hardened two-track partitions (`rch_pair`) each equalize, recover timing and detect bits on their own ADC
group's sample clock, and write into an elastic buffer. A top (`rch_top`) on the core clock finds sync marks,
aligns the tracks, strips the modulation code, de-interleaves each frame pair and streams 32-bit words to the
formatter. Every sample clock can stop and restart on its own while the other groups stay bit-exact.

![rch_top after routing (run release_1_0)](runs/release_1_0/rch_top_final.png)

**Status: release 1.0 does not rebuild to its signed-off layout; release 1.0.1 is being built.** Two builds
of commit 5a90863 (release 1.0's design and flow) on one machine, at 8 threads from empty build folders,
parted at the floorplan's database and placed differently from global placement on (run `rebuild`,
`runs/rebuild.rst`). A rebuild of the same commit on another machine of the same kind gave a partition cell
area of 544,510 um2 against release 1.0's 544,690, failed sign-off's `record` at both levels (20,872
excepted endpoints recorded as 20,878 in the partition, 13,506 as 13,558 in the top) and the flat
core-clock skew (0.620 ns against 0.6). The cause, spare tie cells removed in the order of their object
handles, is fixed; stage digests now show where two builds part (`make digest-compare`), and the skew of
every clock is closed by design on the routed database. Release 1.0.1 carries these changes to the flow;
its RTL is release 1.0's.

Release 1.0, as signed off: release 1.0 is commit 17447a1. Its design, constraints
and flow are those of commit 3fd3b96, on which the closing run built both levels; 17447a1 adds only the
figures that run recorded in `runs/signoff.csv`. From a fresh clone with an empty build folder, `RECORD=1
make signoff` on 8 threads built both levels from RTL to GDS and gave `SIGNOFF PASS rch_pair: 29 passed`
and `SIGNOFF PASS rch_top: 30 passed`. The project's own checks in the same run (flat timing, clock trees
and reset release across both levels, the floorplan check, the scan shift through every chain, the
four-state check) and the hand-off package all passed. On commit 17447a1 and the same build, `signoff run
--release` then gave `SIGNOFF PASS rch_pair: 30 passed` and `SIGNOFF PASS rch_top: 31 passed`.
`signoff/pending` is empty, and the project has no `tb/pending`. The run's record is
`runs/release_1_0.rst`, the release notes `doc/release_notes.rst`, and the hand-off is described in
`doc/integration.rst`. The RTL is frozen at commit 7344e57 with the partition outline of 1,883.04 x
797.58 um, which the sign-off limits hold as a goal on die area.

## Targets and measured results

Every figure is from run `release_1_0` (the closing and release run, `runs/release_1_0.rst`). Slow is
1.08 V and 125 C, typical 1.20 V and 25 C, fast 1.32 V and -40 C, with the extraction scaled as sign-off
scales it (1.12, 1.0 and 0.88 times the nominal capacitance).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sample and core clocks | 133 MHz (7.5 ns), slow corner, OCV | met at both levels in both modes at three corners: partition setup +0.803, hold +0.105 ns; top setup +0.314, hold +0.101 ns; flat across both levels setup +0.441, hold +0.101 ns | sign-off; `make checks` |
| Ring clock | 25 MHz | met at both levels and flat (setup +17.569 ns flat at slow) | sign-off; `make checks` |
| Output rate | at least 225 words per 1,000 core cycles | 234.1 | `test=workload` |
| Stop and restart | running groups bit-exact, gate within 32 sample cycles, aligned data from the second sync mark, in a sustained read of under 50,000 cycles | `test=stop_restart` of `tb/rch_tb.sv`: 25,198 core cycles, every group compared bit for bit with the models; longest gate latency 9 sample cycles; first aligned data at sync mark 1 (group 0, both stops), 1 (group 1), 2 (group 2) and 1 (group 3). The same figures at RTL and on the final netlists of both levels (sign-off's `gatesim`, four seeds each) | sign-off bench and gatesim |
| Clock skew within a domain | at most 0.6 ns, flat across levels | sclk0 to 3 0.441, cclk 0.502, rclk 0.560 ns at slow; 0.196, 0.277, 0.386 ns at fast | `make checks` |
| Clock slew | 150 ps at the typical corner | partition 33.7 ps, top 119.9 ps | sign-off |
| Insertion delay | at most 5.1 ns from the top pin | 3.149 ns at most (sclk0, slow) | `make checks` |
| Reset release | within 4 cycles at every leaf | 3 cycles at every one of 16,866 reset pins | `make checks` |
| Partition utilization | 52% once routed | 52.27% (cells, taps and macros over the core of 1,848.48 x 759.78 um) | sign-off |
| Channels between partitions | at most 50 um | 40 um | `make check-floorplan` |
| Static IR drop | 1.5% per level | partition 0.133%, top 0.243% | sign-off |
| Routing, antennas, LVS, DRC with the extra rules | clean | clean at both levels | sign-off |
| Electrical limits | Liberty's | met at both levels | sign-off |
| Code coverage | 90% of lines and branches | 100% of lines and branches at both levels (sign-off's count, which leaves out 4 points in constant functions) | sign-off |
| Mutants | 85% of 30 and 70% of 20 in control | partition 27 of 30 and 20 of 20; top 28 of 30 and 20 of 20 | sign-off |
| Power | none given | partition 62.9 mW, top 291.6 mW with its partitions | sign-off |
| Planned size | 19,000 cells per partition, 12,000 in the top, corrected after trial synthesis | corrected to 30,500 per partition at `OWN_TAPS` = 3 and 19,500 in the top; synthesized 30,524 and 19,435 logic cells | sign-off |

The flat timing of `make checks` also gives the worst recovery and removal slack over every asynchronous
reset pin of both levels (16,866 pins) and the setup and hold slack at the enable of each partition's stop
gate (`u_pairN/u_stop_gate.u_gate/GATE`), in ns (run `release_1_0`):

| Mode | Corner | Recovery | Removal | Stop gate setup | Stop gate hold |
|---|---|---|---|---|---|
| func | slow | 2.687 | 0.647 | 3.881 | 2.761 |
| func | fast | 5.538 | 0.214 | 5.846 | 1.137 |
| shift | slow | 32.357 | not timed | 35.406 | 2.761 |
| shift | fast | 36.981 | not timed | 37.371 | 1.137 |

Removal is not timed where `por_n` clears a flop directly, because the constraints make its hold paths
false. In func these are the 54 flops of the reset tree, which `por_n` clears from its port. In shift the
scan bypass drives every reset pin from `por_n`, so no removal is timed, and recovery is held only by the
maximum delay of one 40 ns period from `por_n`. The four stop gates agree within 0.02 ns, and the table
gives the worst.

## Using it

The test command, which CI runs on every landing:

    make ci

It runs the unit benches, the reference model check, line and branch coverage (`scripts/coverage.sh`),
`signoff run --only lock,design,bench,mutants` at both levels, the partition flow through placement with
its constraint and supply checks, `signoff run --early` at both levels and the floorplan check, and closes
with a count of passed and failed steps.

The whole sign-off, from RTL to GDS at both levels, then the `signoff` command on each level and the
project's own checks:

    make signoff

`RECORD=1 make signoff` also writes the run's figures to `runs/signoff.csv`, which the record check
compares later runs with. The partition's sign-off runs beside the top's flow, and the own checks,
hand-off, scan shift and four-state check beside the top's sign-off; from an empty build folder on 8
threads the whole command took about 1 hour 33 minutes in run `release_1_0`, of which the top's DRC with the
extra rules took 41 minutes. A release then runs `signoff run signoff/rch_pair.toml --release` and
`signoff run signoff/rch_top.toml --release` on the same build, in that order.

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

- `doc/specification.rst`: the design, data format, read channel, clocks, resets, stop and restart, floorplan.
- `doc/interface.rst`: ports, ring registers and the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: the hand-off package and what the chip must provide.
- `doc/release_notes.rst`: release 1.0, its figures, what is open and the limits of the checks.
- `runs/index.rst`: the table of runs and their records; `runs/release_1_0.rst` is the release run.

## Open items and known limits

Nothing is pending. What the release leaves open, and the limits of the checks, are listed in
`doc/release_notes.rst`; in short:

- The flat ring-clock skew is 0.560 ns against 0.6. The change on the routed database adds delay to the
  early groups of a clock only where its estimate of the range comes within 50 ps of the limit, and on this
  build it estimated 0.545 ns and added nothing. The estimate has missed the flat figure by up to 0.2 ns on
  earlier builds, so a rebuild after any change can land over the limit; `make checks` would show it.
- Fences that keep each group of the top between its partition and its memory cost 1.4 ns of setup at
  placement (`runs/closure.rst`), so the top is placed without them.
- `INIT_FREQ` from 0x52 to 0x7F wraps the initial step of the timing loop to almost zero (review finding
  R21). The RTL is frozen, and the interface gives the usable range.
- Five of the twelve bench runs are not compared bit for bit, because their soft resets arrive at a sample
  set by the ring crossing, which the models leave out.
- Mutant survivors: the partition's error history that is never reset, its sample release condition stuck
  at 1 and `scan_mode` stuck at 0 on the stop gate's test pin; the top's core distribution release in scan
  mode and an `INIT_MAIN` event flag stuck at 0. No port shows them in the bench's runs.
