include = ["signoff/rch_top_g150.limits.toml", "signoff/rch_top.crossings.toml", "signoff/rch_top_g150.modes.toml", "signoff/rch_top.common.toml"]
design = "designs/rch_top_g150.json"

# the partition's views: those of its routed database, or of an earlier stage for an early run
# (-D pair_views=views_7_global_route)
[vars]
pair_views = "views"

[files]
synth = "build/rch_top_g150/1_synth.v"
odb = "build/rch_top_g150/final.odb"
gds = "build/rch_top_g150/final.gds"

# release 1.1's outline, rows, port pins and macro places, written from its database by
# scripts/outline_def.tcl, so that the chip takes either grade in the same place
[frozen]
start = "grade/150/rch_top_outline.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is built anew inside release 1.1's outline and pins"

# the grade's partition, from its own build and sign-off run
[[macro]]
name = "rch_pair"
lef = "build/rch_pair_g150/$pair_views/rch_pair.lef"
gds = "build/rch_pair_g150/final.gds"
lib = { slow = "build/rch_pair_g150/$pair_views/rch_pair_slow.lib", typical = "build/rch_pair_g150/$pair_views/rch_pair_typ.lib", fast = "build/rch_pair_g150/$pair_views/rch_pair_fast.lib" }
report = "build/signoff/rch_pair_g150/report.json"
