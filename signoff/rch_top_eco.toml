include = ["signoff/rch_top.limits.toml", "signoff/rch_top.crossings.toml", "signoff/rch_top.modes.toml", "signoff/rch_top.common.toml"]
name = "rch_top-eco"
design = "designs/rch_top_eco.json"

# the released top, its database copied and its layout streamed again with the changed partition's
[files]
synth = "build/rch_top/1_synth.v"
odb = "build/rch_top_eco/final.odb"
gds = "build/rch_top_eco/final.gds"

# the start is the released top's layout as the flow wrote it in DEF, since sign-off takes a start that
# equals the final database as no change at all
[frozen]
start = "build/rch_top/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the top is the released database; only the partition inside it changed"

# the changed partition, from the change's build and its sign-off run
[[macro]]
name = "rch_pair"
lef = "build/rch_pair_eco/views/rch_pair.lef"
gds = "build/rch_pair_eco/final.gds"
lib = { slow = "build/rch_pair_eco/views/rch_pair_slow.lib", typical = "build/rch_pair_eco/views/rch_pair_typ.lib", fast = "build/rch_pair_eco/views/rch_pair_fast.lib" }
report = "build/signoff/rch_pair-eco/report.json"
