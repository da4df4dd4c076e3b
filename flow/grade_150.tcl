# speed grade 150: sample and core clocks at 6.667 ns, outlines, pins and the ring clock as released
set synthesis_period 6.667
