# Djerba-RCH

Djerba-RCH is the eight-track read channel of a tape drive controller in IHP SG13G2 at 133 MHz. Four
hardened two-track partitions (`rch_pair`) each equalize, recover timing and detect bits on their own ADC
group's sample clock, and write into an elastic buffer. A top (`rch_top`) on the core clock finds sync marks,
aligns the tracks, strips the modulation code, de-interleaves each frame pair and streams 32-bit words to the
formatter. Every sample clock can stop and restart on its own while the other groups stay bit-exact.

![rch_top after routing (run release_1_0_1)](runs/release_1_0_1/rch_top_final.png)

**Status: release 1.0.1, signed off at both levels and built twice to the same layout.** Release 1.0.1 is
commit 9e4b838: the design and flow of commit 24d5061 and the figures that its recording build wrote. Its
RTL is release 1.0's (frozen at commit 7344e57 with the partition outline of 1,883.04 x 797.58 um, which the
sign-off limits hold as a goal on die area); its flow builds the same layout every time at a given thread
count, and closes every clock's skew by design. Run `release_1_0_1` (`runs/release_1_0_1.rst`) made two
builds of commit 24d5061 from empty build folders at 8 threads:

- Build a, `RECORD=1 make signoff`: `SIGNOFF PASS rch_pair: 29 passed` and `SIGNOFF PASS rch_top: 30
  passed`, with the project's own checks (flat timing, clock trees and reset release across both levels,
  the floorplan check, the scan shift through every chain, the four-state check) and the hand-off package
  all passing. On commit 9e4b838 and that build, `signoff run --release` gave `SIGNOFF PASS rch_pair: 30 passed` and `SIGNOFF PASS
  rch_top: 31 passed`.
- Build b, `DIGESTS=runs/release_1_0_1 make signoff` without `RECORD`: the same stage digests as build a
  at every stage of both levels, `SIGNOFF PASS rch_pair: 30 passed` and `SIGNOFF PASS rch_top: 31
  passed` with `record` comparing every figure with build a's, and every own check passing with the same
  reports (12 of 12 steps). Its flows were built from commit 24d5061 beside build a; its clone then moved to
  the commits that hold build a's figures (files under `runs/` only) for sign-off, as the run's record
  describes.

`signoff/pending` is empty, and the project has no `tb/pending`. The release notes are
`doc/release_notes.rst`, and the hand-off is described in `doc/integration.rst`.

Release 1.0 (commit 17447a1) does not rebuild to its signed-off layout. Two builds of its design and flow
(commit 5a90863) on one machine parted at the floorplan's database and placed differently from global
placement on (run `rebuild`, `runs/rebuild.rst`); a rebuild on another machine of the same kind gave a
partition cell area of 544,510 um2 against 544,690, failed sign-off's `record` at both levels (20,872
excepted endpoints recorded as 20,878 in the partition, 13,506 as 13,558 in the top) and the flat
core-clock skew (0.620 ns against 0.6). The cause, spare tie cells removed in the order of their object
handles, is fixed in release 1.0.1. Release 1.0's own record is `runs/release_1_0.rst`.

## Targets and measured results

Every figure is from build a of run `release_1_0_1` (the release run of release 1.0.1, `runs/release_1_0_1.rst`); build b gave the same layout. Slow is
1.08 V and 125 C, typical 1.20 V and 25 C, fast 1.32 V and -40 C, with the extraction scaled as sign-off
scales it (1.12, 1.0 and 0.88 times the nominal capacitance).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sample and core clocks | 133 MHz (7.5 ns), slow corner, OCV | met at both levels in both modes at three corners: partition setup +0.696, hold +0.099 ns; top setup +0.339, hold +0.091 ns; flat across both levels setup +0.496, hold +0.046 ns | sign-off; `make checks` |
| Ring clock | 25 MHz | met at both levels and flat (setup +18.092 ns flat at slow) | sign-off; `make checks` |
| Output rate | at least 225 words per 1,000 core cycles | 234.1 | `test=workload` |
| Stop and restart | running groups bit-exact, gate within 32 sample cycles, aligned data from the second sync mark, in a sustained read of under 50,000 cycles | `test=stop_restart` of `tb/rch_tb.sv`: 25,198 core cycles, every group compared bit for bit with the models; longest gate latency 9 sample cycles; first aligned data at sync mark 1 (group 0, both stops), 1 (group 1), 2 (group 2) and 1 (group 3). The same figures at RTL and on the final netlists of both levels (sign-off's `gatesim`, four seeds each) | sign-off bench and gatesim |
| Clock skew within a domain | at most 0.6 ns, flat across levels | sclk0 to 3 0.163 to 0.174, cclk 0.284, rclk 0.262 ns at slow; 0.080 to 0.085, 0.160, 0.271 ns at fast; closed by design on the routed database (windows of 0.30 ns in the partition and 0.40 ns at the top) | `make checks` |
| Clock slew | 150 ps at the typical corner | partition 42.8 ps, top 133.6 ps | sign-off |
| Insertion delay | at most 5.1 ns from the top pin | 3.026 ns at most (sclk0, slow) | `make checks` |
| Reset release | within 4 cycles at every leaf | 3 cycles at every one of 16,866 reset pins | `make checks` |
| Partition utilization | 52% once routed | 52.26% (cells, taps and macros over the core of 1,848.48 x 759.78 um) | sign-off |
| Channels between partitions | at most 50 um | 40 um | `make check-floorplan` |
| Static IR drop | 1.5% per level | partition 0.120%, top 0.252% | sign-off |
| Routing, antennas, LVS, DRC with the extra rules | clean | clean at both levels | sign-off |
| Electrical limits | Liberty's | met at both levels | sign-off |
| Code coverage | 90% of lines and branches | 100% of lines and branches at both levels (sign-off's count, which leaves out 4 points in constant functions) | sign-off |
| Mutants | 85% of 30 and 70% of 20 in control | partition 27 of 30 and 20 of 20; top 28 of 30 and 20 of 20 | sign-off |
| Power | none given | partition 62.9 mW, top 291.4 mW with its partitions | sign-off |
| Planned size | 19,000 cells per partition, 12,000 in the top, corrected after trial synthesis | corrected to 30,500 per partition at `OWN_TAPS` = 3 and 19,500 in the top; synthesized 30,524 and 19,435 logic cells | sign-off |

The flat timing of `make checks` also gives the worst recovery and removal slack over every asynchronous
reset pin of both levels (16,866 pins) and the setup and hold slack at the enable of each partition's stop
gate (`u_pairN/u_stop_gate.u_gate/GATE`), in ns (run `release_1_0_1`, build a):

| Mode | Corner | Recovery | Removal | Stop gate setup | Stop gate hold |
|---|---|---|---|---|---|
| func | slow | 2.210 | 0.825 | 3.909 | 2.685 |
| func | fast | 5.386 | 0.281 | 5.906 | 1.061 |
| shift | slow | 31.926 | not timed | 35.434 | 2.685 |
| shift | fast | 36.844 | not timed | 37.431 | 1.061 |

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
extra rules took 41 minutes (2 hours 26 minutes for build a of run `release_1_0_1`, made beside another
build). A release then runs `signoff run signoff/rch_pair.toml --release` and `signoff run
signoff/rch_top.toml --release` on the same build, in that order.

`make signoff` also writes the stage digests of both levels (`make digest`: every stage output, from the
synthesized netlist to the GDS and the timing views, in parts such as instances, connectivity, pin order,
wires and guides). With `DIGESTS=runs/release_1_0_1` it compares them with that release's build instead
(`make digest-compare`), and names the first stage that differs; a build of the same commit at the same
thread count gives the same digests. `scripts/repeat_stage.sh` runs one stage twice on one input and
compares the outputs.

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
- `doc/release_notes.rst`: releases 1.0.1 and 1.0, their figures, what is open and the limits of the checks.
- `runs/index.rst`: the table of runs and their records; `runs/release_1_0_1.rst` is the release run of
  release 1.0.1, `runs/rebuild.rst` the rebuild of release 1.0 and the work that followed.

## Open items and known limits

Nothing is pending. What the release leaves open, and the limits of the checks, are listed in
`doc/release_notes.rst`; in short:

- The flat hold slack of the core clock at the fast corner is +0.046 ns (release 1.0: +0.101). The second
  change round repairs hold with a 0.1 ns margin on the first round's extraction, with the skew chains' new
  nets unextracted; the margin did not survive to the final extraction.
- The global route stage's database file can differ between two runs on one input run side by side, in
  data outside every part that the digests read (which record was not found); the next stage's file was the
  same each time, and the digest comparison notes such a file rather than failing.
- Build b of release 1.0.1 was made on the same machine as build a; no build on another machine has been
  compared with the committed digests yet.
- Fences that keep each group of the top between its partition and its memory cost 1.4 ns of setup at
  placement (`runs/closure.rst`), so the top is placed without them.
- `INIT_FREQ` from 0x52 to 0x7F wraps the initial step of the timing loop to almost zero (review finding
  R21). The RTL is frozen, and the interface gives the usable range.
- Five of the twelve bench runs are not compared bit for bit, because their soft resets arrive at a sample
  set by the ring crossing, which the models leave out.
- Mutant survivors: the partition's error history that is never reset, its sample release condition stuck
  at 1 and `scan_mode` stuck at 0 on the stop gate's test pin; the top's core distribution release in scan
  mode and an `INIT_MAIN` event flag stuck at 0. No port shows them in the bench's runs.
