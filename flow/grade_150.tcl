# speed grade 150: sample and core clocks at 6.667 ns, outlines, pins and the ring clock as released
set synthesis_period 6.667

# global route: registers that miss setup by up to two balancing buffers get their clock that much later
set useful_skew_steps 2
