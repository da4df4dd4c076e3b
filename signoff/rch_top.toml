include = ["signoff/rch_top.limits.toml", "signoff/rch_top.crossings.toml", "signoff/rch_top.modes.toml", "signoff/rch_top.common.toml"]
design = "designs/rch_top.json"

[files]
synth = "build/rch_top/1_synth.v"
odb = "build/rch_top/final.odb"
gds = "build/rch_top/final.gds"

# the hardened partition, from its own build
[[macro]]
name = "rch_pair"
lef = "build/rch_pair/views/rch_pair.lef"
gds = "build/rch_pair/final.gds"
lib = { slow = "build/rch_pair/views/rch_pair_slow.lib", typical = "build/rch_pair/views/rch_pair_typ.lib", fast = "build/rch_pair/views/rch_pair_fast.lib" }
