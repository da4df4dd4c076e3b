# scan shift
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["por_n"]
reason = "in shift scan_mode selects por_n at every synchronizer and distribution register, so the tester drives each reset pin directly and times its release against its own clocks"

# core and ring resets from the top
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n", "por_n"]
to = ["u_core_dist.stage", "u_ring_dist.stage"]
reason = "core_rst_n and ring_rst_n come from the top's two-flop synchronizers, so these distribution registers are their third stage and see a release timed to their own clock. por_n clears the top's synchronizers as well, so the data pin is still low when por_n rises here."

# sample reset
[[crossing]]
scheme = "reset"
from = ["por_n"]
gated_by = ["group_release"]
reason = "por_n asserts every flop at once and is released through the sample reset synchronizer into the distribution registers, where the group tree also takes the stop controller's group release"

# clock-stable flag
[[crossing]]
scheme = "synchroniser"
from = ["smp_clk_stable"]
to = ["u_stop_ctrl.u_stable_sync.meta"]
reason = "the front end drives the flag without regard to the sample clock"

# elastic buffer pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_eb_read.g_track[*].u_write_pointer_sync.d"]
reason = "each track's write pointer crosses into the core domain in Gray code"

[[crossing]]
scheme = "synchroniser"
from = ["read_pointer_gray"]
reason = "each track's read pointer crosses back into the sample domain in Gray code"

# ring toggles and their references
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.command_toggle", "u_regs.save_slot_toggle", "u_regs.restore_slot_toggle", "u_regs.lms_config_toggle", "u_regs.loop_config_toggle", "u_regs.init_main_toggle", "u_regs.init_freq_toggle"]
reason = "one toggle per ring register marks new held data for the sample domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.slot_valid_toggle", "u_regs.status_toggle"]
reason = "each flag's clear is a toggle of its own and acts alone, so two flops per bit are enough"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.save_slot_seen", "u_regs.restore_slot_seen", "u_regs.slot_valid_seen", "u_regs.lms_config_seen", "u_regs.loop_config_seen", "u_regs.init_main_seen", "u_regs.init_freq_seen", "u_regs.status_seen"]
reason = "the sample side returns its toggle reference, so the ring side sends a later write on a toggle of its own once the last one has landed"

# configuration mailbox indexes
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.save_slot_index", "u_regs.restore_slot_index", "u_regs.lms_config_index", "u_regs.loop_config_index", "u_regs.init_main_index", "u_regs.init_freq_index"]
reason = "each index moves one Gray step for a write made while a transfer is outstanding, and writes are at least 4 ring cycles apart, so at most one bit changes at any sample edge and the synchronizer gives the old or the new index"

# status flags into the ring domain
[[crossing]]
scheme = "synchroniser"
from = ["slot_valid", "gate_enable", "restore_from_slot", "state_loaded", "u_regs.overflow"]
to = ["u_regs.u_status_sync.meta"]
reason = "every flag is a register of its own and is read on its own, so two flops per bit are enough"

# held ring data
[[crossing]]
scheme = "qualified"
from = ["u_regs.save_slot_entries", "u_regs.restore_slot_entries"]
reason = "the stop controller's copies of the slot numbers load the entry that the synchronized index names, on the toggle update and the two edges after it. An entry is written only with a new toggle or with an index step, at least two sample periods before it can be loaded, and is not written while its transfer is outstanding, because a later write goes into the next entry."

[[crossing]]
scheme = "qualified"
from = ["u_regs.lms_config_entries", "u_regs.loop_config_entries", "u_regs.init_main_entries", "u_regs.init_freq_entries"]
reason = "the gated copies of the configuration load the entry that the synchronized index names, on the toggle update and the two edges after it. An entry is written only with a new toggle or with an index step, at least two sample periods before it can be loaded, and is not written while its transfer is outstanding, because a later write goes into the next entry."
