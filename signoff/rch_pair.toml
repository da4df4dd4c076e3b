include = ["signoff/rch_pair.limits.toml", "signoff/rch_pair.crossings.toml", "signoff/rch_pair.modes.toml", "signoff/rch_pair.common.toml"]
design = "designs/rch_pair.json"

[files]
synth = "build/rch_pair/1_synth.v"
odb = "build/rch_pair/final.odb"
gds = "build/rch_pair/final.gds"
