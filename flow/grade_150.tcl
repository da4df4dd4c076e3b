# speed grade 150: sample and core clocks at 6.667 ns, outlines, pins and the ring clock as released
set synthesis_period 6.667

# global route: registers that miss setup by up to two balancing buffers get their clock that much later
set useful_skew_steps 2

# the partition's first change on the routed database sizes cells down on paths with slack before its
# repairs, since the grade's setup repair leaves it above its utilization target (55.18% against 55%)
if {$::env(LEVEL) eq "rch_pair"} {
  set eco_area_recovery 100
}
