# scan shift
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["por_n"]
reason = "in shift scan_mode selects por_n at every synchronizer and distribution register, so the tester drives each reset pin directly and times its release against its own clocks"

# partition pins
[[crossing]]
scheme = "other"
from = ["por_n"]
to = ["u_pair*.por_n"]
reason = "inside each partition por_n reaches only the sample reset synchronizer and the distribution registers, which the partition's own crossing entries cover"

[[crossing]]
scheme = "other"
from = ["s*_clk_stable"]
to = ["u_pair*.smp_clk_stable"]
reason = "each flag goes straight to the two-flop synchronizer in its partition, which the partition's own crossing entries verify"

# power-on reset
[[crossing]]
scheme = "reset"
from = ["por_n"]
reason = "por_n asserts every flop at once and is released through the core and ring reset synchronizers and their distribution registers"

# toggles, indexes and status between ring and core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.tolerance_toggle", "u_regs.command_toggle"]
reason = "one toggle per ring register marks a write for the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.tolerance_seen"]
reason = "the core side returns the SYNC_TOL toggle reference, so the ring side sends a later write on a toggle of its own once the last one has landed"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.tolerance_index"]
reason = "the SYNC_TOL index moves one Gray step for a write made while a transfer is outstanding, and writes are at least 4 ring cycles apart, so at most one bit changes at any core edge and the synchronizer gives the old or the new index"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.drop_toggle"]
reason = "one toggle per group marks a dropped frame pair for the ring domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_group*.locked"]
reason = "each group's lock flag is registered in the core domain and read on its own"

# held ring data
[[crossing]]
scheme = "qualified"
from = ["u_regs.tolerance_entries"]
reason = "the core copy of SYNC_TOL loads the entry that the synchronized index names, on the toggle update and the two edges after it. An entry is written only with a new toggle or with an index step, at least two core periods before it can be loaded, and is not written while its transfer is outstanding, because a later write goes into the next entry."
