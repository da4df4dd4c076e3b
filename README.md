# Djerba-RCH

Djerba-RCH is the eight-track read channel of a tape drive controller in IHP SG13G2 at 133 MHz. Four
hardened two-track partitions (`rch_pair`) each equalize, recover timing and detect bits on their own ADC
group's sample clock, and write into an elastic buffer. A top (`rch_top`) on the core clock finds sync marks,
aligns the tracks, strips the modulation code, de-interleaves each frame pair and streams 32-bit words to the
formatter. Every sample clock can stop and restart on its own while the other groups stay bit-exact.

![rch_top after routing (run second_pass)](runs/second_pass/rch_top_final.png)

**Status: not signed off.** Both levels are routed to GDS at full size, and `make signoff` has run as one
command from RTL through both levels' sign-off (run `second_pass`). The partition's run is OPEN, with only
its mutant score below the bar. The top's run FAILS on 32 setup endpoints (worst -0.708 ns) and one
overloaded buffer, which the routed-database change of commit 0a4d957 repairs in a scratch build but no
full run has confirmed yet. Every miss is listed in `signoff/pending` and below. The RTL is frozen at commit 7344e57 with the partition outline of 1,883.04 x 797.58 um, which
measures 51.97% utilization once routed. A later RTL change needs a reason from a report, a review finding
or a failing test.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sample and core clocks | 133 MHz (7.5 ns), slow corner, OCV | partition met in both modes at three corners (setup +0.697, hold +0.081 ns); top **missed** by 0.708 ns at 32 cclk endpoints in `u_group0.u_strip_b`, slow corner, also flat | second_pass |
| Ring clock | 25 MHz | met at both levels, flat too | second_pass |
| Output rate | at least 225 words per 1,000 core cycles | 234.2 | `test=workload`, second_pass |
| Stop and restart bench | running groups bit-exact, gate within 32 cycles, data from the second sync mark | all twelve bench runs pass, at RTL and at gate level | second_pass |
| Clock skew within a domain | at most 0.6 ns, flat across levels | sclk0 to 3 0.356, cclk 0.516, rclk 0.380 ns (slow corner, 1.12 times the nominal capacitance) | second_pass, `make checks` |
| Insertion delay | at most 5.1 ns from the top pin | 2.995 ns at most (slow corner) | second_pass, `make checks` |
| Reset release | within 4 cycles at every leaf | 3 cycles at every reset pin | second_pass, `make checks` |
| Partition utilization | 52% | 51.97% (core 1,848.48 x 759.78 um) | first_pass |
| Channels between partitions | at most 50 um | 40 um | second_pass, `make check-floorplan` |
| Static IR drop | 1.5% per level | pass at both levels | second_pass |
| Routing, antennas, LVS, DRC with the extra rules | clean | clean at both levels | second_pass |
| Electrical limits | Liberty's | partition met; top **one net** over (436 fF against 300, 2.77 ns slew against 2.51) | second_pass |
| Code coverage | 90% of lines and branches | 99.3% of lines, 99.5% of branches | `scripts/coverage.sh` |
| Mutants | 85% of 30 and 70% of 20 in control | partition 19 of 30 and 14 of 20 (16 of 20 with the bench of commit 8f0188d); top 21 of 30 and 17 of 20 (23 of 30 and 19 of 20 with that bench) | second_pass, mutant reruns |
| Planned size | 19,000 cells per partition, 12,000 in the top | about 30,500 per partition at `OWN_TAPS` = 3 and 19,500 in the top (synthesis, without buffers) | trial |

The flat timing of `make checks` also gives the worst recovery and removal slack over every asynchronous
reset pin of both levels (16,866 pins) and the setup and hold slack at the enable of each partition's stop
gate (`u_pairN/u_stop_gate.u_gate/GATE`). The figures below are in ns, on both levels rebuilt with the
setup repair by sizing of commit 0a4d957, with the extraction scaled as in sign-off.

| Mode | Corner | Recovery | Removal | Stop gate setup | Stop gate hold |
|---|---|---|---|---|---|
| func | slow | 2.086 | 0.886 | 3.892 | 2.777 |
| func | fast | 5.220 | 0.264 | 5.895 | 1.102 |
| shift | slow | 31.836 | not timed | 35.417 | 2.777 |
| shift | fast | 36.678 | not timed | 37.420 | 1.102 |

Removal is not timed where `por_n` clears a flop directly, because the constraints make its hold paths
false. In func these are the 54 flops of the reset tree, which `por_n` clears from its port. In shift the
scan bypass drives every reset pin from `por_n`, so no removal is timed, and recovery is held only by the
maximum delay of one 40 ns period from `por_n`. The four stop gates agree within 0.015 ns, and the table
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

- The top misses setup by 0.708 ns at 32 cclk endpoints in `u_group0.u_strip_b` at the slow corner, in
  sign-off and flat, and one ECO buffer drives 436 fF against 300 (run `second_pass`). Commit 0a4d957
  drops `repair_design` from the routed-database change and repairs setup there by sizing. Both levels
  were rebuilt with it at the end of the session, and sign-off's slack and electrical checks alone then
  found no electrical violation and a setup miss of 0.476 ns at 4 endpoints on another path. The hold
  repair that follows in that change still allows setup misses, and the reroute comes after both.
- Mutant scores are below the 85% bar at both levels after three rounds of directed checks: the partition
  catches 19 of 30 and the top 23 of 30 with the current bench (`signoff/pending` gives the survivors'
  causes). The control draws are met.
- The top's levels check stays open while the partition's run is OPEN rather than PASS.
- The top's DRC with the extra rules takes an hour, 56 minutes of it in the latch-up rules, so
  `make signoff` takes about two hours after the flows.
- The locked limits give 38,000 and 24,000 cells, about twice the requirements' 19,000 and 12,000.
