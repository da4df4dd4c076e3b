include = ["signoff/rch_pair.limits.toml", "signoff/rch_pair.crossings.toml", "signoff/rch_pair.modes.toml", "signoff/rch_pair.common.toml"]
name = "rch_pair-eco"
design = "designs/rch_pair_eco.json"

# equivalence against the patched RTL synthesised as the flow synthesises it
[files]
synth = "build/rch_pair_eco/1_synth.v"
odb = "build/rch_pair_eco/final.odb"
gds = "build/rch_pair_eco/final.gds"

[frozen]
start = "build/rch_pair/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the patch is 24 cells as synthesised (16 OR gates, 6 for the saturation condition and 2 buffers that
# keep its own fanout at 8), one buffer for each net of the start that it would take past the fanout
# limit, and at most one antenna diode for each of the 51 nets that it reconnects
[[goal]]
figure = "cells_added"
max = 76

# the 51 nets that the change reconnects (16 field nets cut in two, the 10 control nets that the
# condition reads, 8 nets inside the patch and one split net), and at most as many neighbours whose
# wires the detailed router moves to make room
[[goal]]
figure = "nets_rerouted"
max = 102
