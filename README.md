# Djerba-RCH

Djerba-RCH is the eight-track read channel of a tape drive controller in IHP SG13G2 at 133 MHz. Four
hardened two-track partitions (`rch_pair`) each equalize, recover timing and detect bits on their own ADC
group's sample clock, and write into an elastic buffer. A top (`rch_top`) on the core clock finds sync marks,
aligns the tracks, strips the modulation code, de-interleaves each frame pair and streams 32-bit words to the
formatter. Every sample clock can stop and restart on its own while the other groups stay bit-exact.

![rch_top after routing (run third_pass)](runs/third_pass/rch_top_final.png)

**Status: not signed off.** Both levels are routed to GDS at full size, and the whole sign-off ran as one
command, `RECORD=1 make signoff`, at commit 82f036d (run `third_pass`, record in `runs/closure.rst`). The
top's setup and electrical misses of run `second_pass` and both mutant bars are closed there. Both levels
failed on their clock trees: the partition's core-clock root drove 16 buffers against a fanout limit of 8,
and two of the top's ring leaves gave 198 ps of clock slew against 150 at the typical corner. The change on
the routed database now splits such clock nets (commit 4166eeb). With both levels rebuilt on it, the
partition's full sign-off says SIGNOFF PASS, and the top passes every check that was run on it, levels and
clocks among them, but not yet DRC, LVS or a full run. The flat ring-clock skew across the levels, a check
of the project's own, is 0.656 ns against 0.6 on that build (0.605 ns in run `third_pass`). The RTL is
frozen at commit 7344e57 with the partition outline of 1,883.04 x 797.58 um, which the sign-off limits
hold as a goal on die area.

## Targets and measured results

Figures are from run `third_pass` unless the Run column says otherwise. Slow is 1.08 V and 125 C, fast
1.32 V and -40 C, with the extraction scaled as sign-off scales it (1.12 and 0.88 times the nominal
capacitance).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sample and core clocks | 133 MHz (7.5 ns), slow corner, OCV | met at both levels in both modes at three corners: partition setup +0.683, hold +0.051 ns; top setup +0.121, hold +0.086 ns; flat setup +0.192, hold +0.027 ns | third_pass |
| Ring clock | 25 MHz | met at both levels, flat too | third_pass |
| Output rate | at least 225 words per 1,000 core cycles | 234.1 | `test=workload`, third_pass |
| Stop and restart | running groups bit-exact, gate within 32 sample cycles, aligned data from the second sync mark, in a sustained read of under 50,000 cycles | `test=stop_restart`: 25,198 core cycles, every group compared bit for bit with the models; longest gate latency 9 sample cycles; first aligned data at mark 1 (group 0, both stops), 1 (group 1), 2 (group 2) and 1 (group 3); passes at RTL and on both levels' netlists (gatesim) | third_pass |
| Clock skew within a domain | at most 0.6 ns, flat across levels | sclk0 to 3 0.465, cclk 0.527, rclk **0.605** ns (slow corner) | third_pass, `make checks` |
| Clock slew | 150 ps at the typical corner | partition met; top **198 ps** at 7 ring registers | third_pass |
| Insertion delay | at most 5.1 ns from the top pin | 3.081 ns at most (slow corner) | third_pass, `make checks` |
| Reset release | within 4 cycles at every leaf | 3 cycles at every one of 16,866 reset pins | third_pass, `make checks` |
| Partition utilization | 52% | 51.97% (core 1,848.48 x 759.78 um) | first_pass |
| Channels between partitions | at most 50 um | 40 um | third_pass, `make check-floorplan` |
| Static IR drop | 1.5% per level | partition 0.11%, top 0.23% | third_pass |
| Routing, antennas, LVS, DRC with the extra rules | clean | clean at both levels | third_pass |
| Electrical limits | Liberty's | top met; partition **one clock buffer** at a fanout of 16 against 8 | third_pass |
| Code coverage | 90% of lines and branches | 99.3% of lines, 99.5% of branches | third_pass |
| Mutants | 85% of 30 and 70% of 20 in control | partition 27 of 30 and 20 of 20; top 28 of 30 and 20 of 20 | third_pass |
| Power | none given | partition 63.3 mW, top 293.3 mW with its partitions | third_pass |
| Planned size | 19,000 cells per partition, 12,000 in the top, corrected after trial synthesis | corrected to 30,500 per partition at `OWN_TAPS` = 3 and 19,500 in the top; synthesized 30,524 and 19,435 logic cells | third_pass |

The flat timing of `make checks` also gives the worst recovery and removal slack over every asynchronous
reset pin of both levels (16,866 pins) and the setup and hold slack at the enable of each partition's stop
gate (`u_pairN/u_stop_gate.u_gate/GATE`), in ns (run `third_pass`):

| Mode | Corner | Recovery | Removal | Stop gate setup | Stop gate hold |
|---|---|---|---|---|---|
| func | slow | 2.968 | 0.719 | 3.964 | 2.706 |
| func | fast | 5.612 | 0.207 | 5.877 | 1.115 |
| shift | slow | 32.601 | not timed | 35.489 | 2.706 |
| shift | fast | 37.087 | not timed | 37.402 | 1.115 |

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
compares later runs with.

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
- `runs/index.rst`: the table of runs and their records.

## Open items

- Run `third_pass` failed on clock trees at both levels: the partition's core-clock root drove 16 buffers
  (fanout limit 8), and two of the top's ring leaves gave 198 ps of clock slew at the typical corner against
  150; the top's levels check failed with the partition. The change on the routed database now splits such
  clock nets (commit 4166eeb). After the run, both levels were rebuilt with it: the partition's full
  sign-off passes, and the top passes parasitics, corners, slack, electrical, clocks, crossings, equiv,
  gatesim, antenna, routing and levels. The top's DRC, LVS, power and IR checks, the scan shift, the
  four-state check and the hand-off were not repeated on that build, and the closing run from an empty
  build folder has not been made.
- The flat ring-clock skew of the top is 0.656 ns against 0.6 on the rebuilt levels (0.605 ns in run
  `third_pass`): the top's ring registers arrive at 2.0 ns and the partitions' latest at 2.7 ns. The change
  on the routed database only takes delay buffers out on the late side, and the late side is inside the
  partitions.
- Fences that keep each group of the top between its partition and its memory cost 1.4 ns of setup at
  placement (`runs/closure.rst`), so the top is placed without them.
- `INIT_FREQ` from 0x52 to 0x7F wraps the initial step of the timing loop to almost zero (review finding
  R21). The RTL is frozen, and the interface gives the usable range.
- Five of the twelve bench runs are not compared bit for bit, because their soft resets arrive at a sample
  set by the ring crossing, which the models leave out.
- The top's DRC with the extra rules takes 40 minutes and the partition's 30, most of it in the latch-up
  rules, so `make signoff` takes about two hours after the flows.
