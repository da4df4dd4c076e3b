include = ["signoff/rch_pair_g150.limits.toml", "signoff/rch_pair.crossings.toml", "signoff/rch_pair_g150.modes.toml", "signoff/rch_pair.common.toml"]
design = "designs/rch_pair_g150.json"

[files]
synth = "build/rch_pair_g150/1_synth.v"
odb = "build/rch_pair_g150/final.odb"
gds = "build/rch_pair_g150/final.gds"
