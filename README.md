# Djerba-RCH

Djerba-RCH is the eight-track read channel of a tape drive controller in IHP SG13G2 at 133 MHz. Four
hardened two-track partitions (`rch_pair`) each equalize, recover timing and detect bits on their own ADC
group's sample clock, and write into an elastic buffer. A top (`rch_top`) on the core clock finds sync marks,
aligns the tracks, strips the modulation code, de-interleaves each frame pair and streams 32-bit words to the
formatter. Every sample clock can stop and restart on its own while the other groups stay bit-exact.

![rch_pair after placement (run trial)](runs/trial/rch_pair_placed.png)

**Status: not signed off.** The design is synthesized and placed at full size at both levels (run
`trial`). Clock trees, routing, GDS and the full sign-off run have not been made yet, so most sign-off
checks have not run. The RTL is not frozen.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sample and core clocks | 133 MHz (7.5 ns), slow corner, OCV | partition sclk +0.727 ns, cclk +0.966 ns; top sclk0..3 +2.404 ns or better, cclk +0.134 ns (after placement, ideal clocks) | trial |
| Ring clock | 25 MHz | +20.211 ns (partition), +16.639 ns (top) after placement | trial |
| Output rate | at least 225 words per 1,000 core cycles | 234.2 | `test=workload`, commit 5ab2bfa |
| Stop and restart bench | running groups bit-exact, gate within 32 cycles, data from the second sync mark | all ten bench runs pass | `signoff run --only lock,design,bench`, both levels |
| Mutants | 85% of 30 and 70% of 20 in control | top 18 of 30 (control met); partition 15 of 30 and 12 of 20; listed in signoff/pending | trial |
| Planned size | 19,000 cells per partition, 12,000 in the top | 30,542 per partition at `OWN_TAPS` = 3, 19,549 in the top (synthesis, without buffers) | trial |
| Partition utilization | 52% | 51.3% (core 1,776 x 759.8 um) | trial |
| Channels between partitions | at most 50 um | 40 um planned; top floorplan check passes | trial |
| Skew, insertion delay, recovery and removal, hold | 0.6 ns, 5.1 ns, met at both corners | not measured: no clock tree yet | |
| Reset release | within 4 cycles at every leaf | 3 cycles in the partition unit bench; the flat leaf count is not run yet | |
| Static IR drop | 1.5% per level | not run | |
| DRC, LVS | clean | not run | |

## Using it

The test command, which CI runs on every landing:

    make ci

It runs the unit benches, the reference model check, `signoff run --only lock,design,bench,mutants` at both
levels, the partition flow through placement with its constraint and supply checks, `signoff run --early` at
both levels and the floorplan check, and closes with a count of passed and failed steps.

Other targets: `make model` (writes tests/cases), `make LEVEL=rch_pair place`, `make LEVEL=rch_top place`
(builds the partition's views first), `make check-floorplan`, `make picture`. The build folder is `build/`.

Tools needed: the `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD, Verilator,
KLayout, Python 3 with numpy, and the IHP SG13G2 kit with the OpenROAD flow scripts' platform files
(`$PDK_ROOT`, `$FLOW_HOME`).

## Documents

- `doc/specification.rst`: the design, data format, read channel, clocks, resets, stop and restart, floorplan.
- `doc/interface.rst`: ports, ring registers and the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/index.rst`: the table of runs and their records.

## Open items

- Clock trees, routing, antenna repair, fill, GDS, abstracts and the full sign-off at both levels.
- Scan chains are not stitched; every flop is a scan flop with its enable on `scan_en`.
- The placer does not yet keep track A south and track B north in the partition.
- The partition is 1.6 times its planned cell count at the smallest `OWN_TAPS`; the outline was widened
  to keep 52% utilization.
- Mutant scores are below the bars at both levels (signoff/pending); the survivors need directed runs.
- Coverage is not yet in CI (it joins at RTL freeze). The project's own scripts for flat timing, scan shift,
  four-state reset and reset release are not written yet.
