# Djerba-RCH

Djerba-RCH is the eight-track read channel of a tape drive controller in IHP SG13G2 at 133 MHz. Four
hardened two-track partitions (`rch_pair`) each equalize, recover timing and detect bits on their own ADC
group's sample clock, and write into an elastic buffer. A top (`rch_top`) on the core clock finds sync marks,
aligns the tracks, strips the modulation code, de-interleaves each frame pair and streams 32-bit words to the
formatter. Every sample clock can stop and restart on its own while the other groups stay bit-exact.

![rch_top after routing (run first_pass)](runs/first_pass/rch_top_final.png)

**Status: not signed off.** Both levels are routed to GDS at full size (run `first_pass`), and
`signoff run` has run on each. The misses are listed in `signoff/pending` and below. The RTL is frozen at
commit 7344e57 with the partition outline of 1,883.04 x 797.58 um, which measures 51.97% utilization once
routed. A later RTL change needs a reason from a report, a review finding or a failing test.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sample and core clocks | 133 MHz (7.5 ns), slow corner, OCV | met at both levels in sign-off, both modes and three corners; flat worst setup +0.522 ns (cclk), worst hold +0.100 ns | first_pass |
| Ring clock | 25 MHz | met; flat setup +16.068 ns | first_pass |
| Output rate | at least 225 words per 1,000 core cycles | 234.2 | `test=workload` |
| Stop and restart bench | running groups bit-exact, gate within 32 cycles, data from the second sync mark | all twelve bench runs pass | sign-off bench, both levels |
| Clock skew within a domain | at most 0.6 ns, flat across levels | sclk0 to 3 0.488, cclk 0.420, rclk **0.740** ns (slow corner) | first_pass, `make checks` |
| Insertion delay | at most 5.1 ns from the top pin | 2.953 ns at most (slow corner) | first_pass, `make checks` |
| Reset release | within 4 cycles at every leaf | 3 cycles at all 16,874 reset pins | first_pass, `make checks` |
| Partition utilization | 52% | 51.97% (core 1,848.48 x 759.78 um) | first_pass |
| Channels between partitions | at most 50 um | 40 um | first_pass, `make check-floorplan` |
| Static IR drop | 1.5% per level | pass at both levels | first_pass |
| Routing, antennas, LVS | clean | clean at both levels | first_pass |
| DRC, kit deck with the extra rules | clean | partition clean; the top's run had not finished at landing | first_pass |
| Electrical limits | Liberty's | partition 1 slew miss, top 18 slew and 3 capacitance misses | first_pass |
| Code coverage | 90% of lines and branches | 99.3% of lines, 99.5% of branches | `scripts/coverage.sh` |
| Mutants | 85% of 30 and 70% of 20 in control | partition 15 of 30 and 13 of 20; top 18 of 30 in the trial run | first_pass, trial |
| Planned size | 19,000 cells per partition, 12,000 in the top | about 30,500 per partition at `OWN_TAPS` = 3 and 19,500 in the top (synthesis, without buffers) | trial |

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

Stages one at a time: `make LEVEL=rch_pair final views` (synthesis to GDS and the timing views, one
session per corner), `make LEVEL=rch_top final` (builds the partition first), `make picture-final`,
`make check-floorplan FLOORPLAN_STAGE=final`. A stage reruns when the content of its inputs changes.

The project's own checks cover what the `signoff` command does not measure:

- `make checks`: flat timing across both levels in `sta` (both modes, slow and fast corners, every net
  annotated), clock insertion and skew per domain flat across the levels and through the stop gate, and
  reset release counted at every reset pin.
- `tests/scan/run.sh final`: traces every scan chain of both levels and shifts a pattern through it in
  Icarus.
- `tests/xcheck/run.sh final`: a four-state Icarus run of the top with its partitions, in which no control
  output may stay unknown after reset.
- `make check-floorplan`: outline, keep-out, pins, macros, channels, routing layers, scan ports and
  utilization.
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

- The flat ring-clock skew is 0.740 ns against 0.6 (own check). The ring tree runs from the top's ring node
  to each partition's north-west pins across the die.
- Slew and capacitance misses at both levels: the routed-database repair uses the nominal extraction with a
  10% margin, and sign-off's slow corner carries 1.12 times the capacitance.
- The top's rtl check finds 2,591 registers whose next states differ from the RTL, in or after the eight
  re-encoded `rch_sync_detect` state machines, while the same netlists pass every bench run at gate level.
  The likely cause, not yet confirmed, is the comparison from random start states; synthesis without
  re-encoding is the next attempt.
- No sign-off run has been recorded with `--record` yet, so the record check fails at both levels, and the
  top's levels check waits for a partition run that passes.
- The top's equivalence check cannot list the three partition scan inputs that the flow rewires
  (`tool:` row); the scan trace and shift check stands in.
- Mutant scores are below the bars at both levels (`signoff/pending`).
- The placer does not keep track A south and track B north in the partition.
- The locked limits give 38,000 and 24,000 cells, about twice the requirements' 19,000 and 12,000.
