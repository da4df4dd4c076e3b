Djerba-RCH interface
====================

This document specifies what is seen at the ports and ring registers of ``rch_top`` and ``rch_pair``,
fully enough to verify the block from its pins. Times are in cycles of the clock named with each port.

Top ports
---------

================== ====== ===== ========== =====================================================================
Port               Dir    Width Clock      Function
================== ====== ===== ========== =====================================================================
``sN_clk``         in     1     own        sample clock of group N (N = 0 to 3), 133 MHz (150 MHz in speed
                                           grade 150), may stop
``sN_clk_stable``  in     1     async      high while the clock is stable; its fall requests a stop
``sN_data``        in     24    sN_clk     four 6-bit samples, valid 3.4 ns after ``sN_clk`` at the pin
``core_clk``       in     1     own        core clock, 133 MHz (150 MHz in speed grade 150)
``fmt_data``       out    32    core_clk   output word
``fmt_group``      out    2     core_clk   group of the frame pair being sent
``fmt_last``       out    1     core_clk   last (128th) word of a frame pair
``fmt_valid``      out    1     core_clk   word valid
``fmt_ready``      in     1     core_clk   formatter accepts the word
``ring_clk``       in     1     own        ring clock, 25 MHz
``ring_in``        in     8     ring_clk   ring byte in
``ring_out``       out    8     ring_clk   ring byte out, after the five ring nodes
``por_n``          in     1     async      power-on reset, active low, at least 100 ns
``scan_mode``      in     1     static     0 in ``func``, 1 in ``shift``
``scan_en``        in     1     static     scan shift enable
``scan_in``        in     19    shift      scan chain inputs
``scan_out``       out    19    shift      scan chain outputs
================== ====== ===== ========== =====================================================================

``sN_data`` holds, from bit 0: the outer neighbor below ``[5:0]``, track 2N ``[11:6]``, track 2N+1
``[17:12]``, the outer neighbor above ``[23:18]``, each two's complement. West edge pins run south to
north, group 0 first. ``fmt_*`` and ``core_clk`` are on the east edge, the ring, reset and scan pins on the
north edge.

``sN_clk_stable`` is low while ``sN_clk`` is stopped, for any time, and a low pulse shorter than 2 sample
cycles may be missed. It may rise once the clock has run for one cycle.

Speed grade 150 has the same ports, pins, pin order and registers, with the sample and core clocks at
6.667 ns and the ring clock at 25 MHz. Every rule below that is given in cycles holds at both grades, and a
rule given in ns (the 3.4 ns data offset, the port budgets of the integration notes) is the same number at
both. Where a ring transfer or another crossing meets a sample or core clock, the cycle in which it lands
moves with the ratio of the periods, within the bounds given here.

Formatter stream
~~~~~~~~~~~~~~~~

A word transfers at a rising edge of ``core_clk`` where ``fmt_valid`` and ``fmt_ready`` are both high.
While ``fmt_valid`` is high and ``fmt_ready`` low, ``fmt_data``, ``fmt_group`` and ``fmt_last`` hold their
values. ``fmt_valid`` never falls without a transfer, except in a core reset. Each frame pair is sent as
128 consecutive transfers of one group in codeword order, with ``fmt_last`` on the last, and frame pairs of
different groups are never interleaved. ``fmt_valid`` may be low between the transfers of a frame pair.
Frame pairs of one group leave in the order in which they were read from tape. Groups with a complete frame
pair are served round robin in the order 0, 1, 2, 3 after the group served last. A frame pair is never sent
in part, except when a core soft reset cuts it short. Every frame pair is the 128 transfers that end with
``fmt_last``, and the formatter must discard any transfers before them since the previous ``fmt_last``.

The top delivers only complete frame pairs that it aligned: a frame pair whose sync marks were not both
found, or in which a restart mark arrived, is dropped and never sent. The top checks the sync marks, within
``SYNC_TOL``, and not the data between them, so a track whose timing loop slips bits between two marks that
are found delivers a frame pair with wrong data. ``fmt_ready`` may stay low
for any time. The top then stops reading the elastic buffers, and once a group's elastic buffer overflows
(after about 4,000 sample cycles) that group loses data and re-acquires, as after a restart. A stop or a
sample soft reset while ``fmt_ready`` is low, with the elastic buffers holding data, is delivered from the
same sync mark as one at any other time once the top reads on.

Partition ports
---------------

=================== ====== ===== ========== ===================================================================
Port                Dir    Width Clock      Function
=================== ====== ===== ========== ===================================================================
``smp_clk``         in     1     own        the group's sample clock (``sclk``)
``smp_clk_stable``  in     1     async      stop request on its fall, restart on its rise
``smp_data``        in     24    smp_clk    as ``sN_data``
``core_clk``        in     1     own        core clock
``core_rst_n``      in     1     async      power-on reset of the core domain, from the top's synchronizer
``core_clear``      in     1     core_clk   core soft reset, a synchronous clear, registered on entry
``eb_word``         out    31    core_clk   elastic-buffer word, bit 0 detected first
``eb_restart``      out    1     core_clk   the word is the first after ``por_n``, a restart or an overflow
``eb_track``        out    1     core_clk   0 for track A (2N), 1 for track B (2N+1)
``eb_valid``        out    1     core_clk   a word is presented (see the transfer rule below)
``eb_ready``        in     2     core_clk   per track, the top has room; registered on entry
``ring_clk``        in     1     own        ring clock
``ring_rst_n``      in     1     async      power-on reset of the ring domain, from the top's synchronizer
``ring_in``         in     8     ring_clk   ring byte in
``ring_out``        out    8     ring_clk   ring byte out, one stage later
``grp_id``          in     2     static     group number, tied at the top
``por_n``           in     1     async      power-on reset
``scan_mode``       in     1     static     as at the top
``scan_en``         in     1     static     scan shift enable
``scan_in``         in     6     shift      chains 0 to 3 sample, 4 core, 5 ring
``scan_out``        out    6     shift      chain outputs
=================== ====== ===== ========== ===================================================================

``eb_word``, ``eb_restart``, ``eb_track`` and ``eb_valid`` come straight from registers, and ``eb_ready``
and ``core_clear`` go straight into registers.

Elastic-buffer transfer rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eb_valid`` alone marks a transfer: outside a core soft reset, the top takes every word presented with
``eb_valid`` high, at that edge. ``eb_ready[t]`` is permission for the partition to start reads of track t. If ``eb_ready[t]`` is low
at core edges n, n+1 and onward, at most 3 words of track t are presented after edge n, all of them at
edges n+1 to n+3. The top therefore lowers ``eb_ready[t]`` while its input buffer for track t has fewer
than 4 free entries beyond the words already requested. Words of one track are presented in FIFO order.
When both tracks have words and permission, the partition alternates between them, so a held track never
blocks its partner. While ``core_rst_n`` is active the partition presents no word. ``core_clear`` is
registered on entry, so a word can still be presented at the first two edges at which ``core_clear`` is
high. The top clears its input buffers at those edges and does not take it. From the third such edge to
the end of the 8 core cycles of a core soft reset, the partition presents no word.

Ring
----

The ring carries one byte per ``ring_clk`` cycle. Each node registers the byte and passes it on, so a
byte takes 5 cycles from ``ring_in`` to ``ring_out``. The idle byte is 0x00. A packet is 4 consecutive
bytes:

====== =====================================================================================================
Byte   Content
====== =====================================================================================================
0      header: bit 7 = 1 (start), bit 6 = 1 for a write, bits 5:3 node (0 to 3 the partition of that
       ``grp_id``, 4 the top), bits 2:0 = 0
1      register address
2      write data, passed on unchanged, or for a read 0x00 on entry and the register's value on exit (0x00
       for an unmapped address)
3      status: 0x00 on entry. The addressed node returns 0x01 when the access is done, or 0x02 (bit 0
       clear) for an unmapped address or a write to a read-only register
====== =====================================================================================================

A node that sees a byte with bit 7 set while it expects a header takes the next three bytes as the rest of
the packet. Packets may follow each other with no idle byte between them. A packet for a node that does not
exist comes back with status 0x00. A write takes effect in the ring domain at the cycle in which byte 2
passes the node, and a read returns the value at that cycle.

``SAVE_SLOT``, ``RESTORE_SLOT``, ``LMS_CONFIG``, ``LOOP_CONFIG``, ``INIT_MAIN``, ``INIT_FREQ`` and
``SYNC_TOL`` reach their clock domain through a mailbox of four entries with a Gray-coded index and a
synchronized toggle. An entry never changes while the destination can still load it, so each value is
loaded whole. A register written several times while its destination clock is stopped delivers only its
last value. A write made before the previous one has been acknowledged is delivered on a toggle of its own
after the acknowledgement. Each flag of ``SLOT_VALID`` and ``STATUS`` is cleared through a toggle of its
own, and a clear of a flag whose last clear is still crossing is merged into that one. Soft reset commands
cross as a toggle.
Sample-side copies land within 4 gated sample cycles after the destination clock runs. Read-only status
bits are synchronized into the ring domain with two flops each.

In the register tables below, bits outside the listed fields ignore writes and read as 0.

Partition registers (node ``grp_id``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====== ================= ====== ======== =============================================================================
Addr   Name              Access Reset    Fields
====== ================= ====== ======== =============================================================================
0x00   ``PAIR_ID``       RO     --       [7:4] ``OWN_TAPS``, [1:0] ``grp_id``
0x01   ``COMMAND``       WO     0x00     [0] write 1 for a sample soft reset; reads 0x00
0x02   ``SAVE_SLOT``     RW     0x00     [2:0] slot saved at the next stop
0x03   ``RESTORE_SLOT``  RW     0x00     [2:0] slot restored at the next restart
0x04   ``SLOT_VALID``    RW1C   0x00     [7:0] valid flag of each slot; writing 1 clears that flag
0x05   ``LMS_CONFIG``    RW     0x07     [3:0] step shift, [4] freeze adaptation
0x06   ``LOOP_CONFIG``   RW     0x91     [3:0] proportional gain shift, [7:4] integral gain shift
0x07   ``INIT_MAIN``     RW     0x80     initial own-track centre tap, ``INIT_MAIN`` x 2^6 in Q2.13 (0x80 is 1.0)
0x08   ``INIT_FREQ``     RW     0x00     initial timing frequency, signed; the initial step (Q0.16) is given below
0x09   ``STATUS``        RO/W1C 0x01     [0] stopped (gate closed), [1] track A overflow (W1C), [2] track B
                                         overflow (W1C), [3] last restore came from a valid slot, [4] state
                                         loaded since the last group reset
====== ================= ====== ======== =============================================================================

``por_n`` closes the stop gate, so ``STATUS[0]`` reads 1 until the group's ``sN_clk_stable`` is seen high
and the gate opens, and stays 1 for a group whose flag is low.

The gains behind ``LMS_CONFIG`` and ``LOOP_CONFIG`` are derived in the specification's section Equalizer,
timing recovery and detection.

A group that starts from a slot that is not valid loads its timing step from ``INIT_FREQ``. The step is
0xFAE1 + 16 x ``INIT_FREQ`` (``INIT_FREQ`` read as signed), except where that sum passes 0xFFFF:

================= =============== =========================
``INIT_FREQ``     Signed value    Step
================= =============== =========================
0x80 to 0xFF      -128 to -1      0xF2E1 to 0xFAD1
0x00 to 0x51      0 to +81        0xFAE1 to 0xFFF1
0x52 to 0x7F      +82 to +127     0xFFFF (saturated)
================= =============== =========================

One unit of ``INIT_FREQ`` is about 0.025% of the nominal rate. The front end's bit rate is 0.98 of the
sample rate within 0.5%, which ``INIT_FREQ`` from 0xEC to 0x14 covers, and the loop is designed to acquire
from a start in that range. A value from 0x52 to 0x7F gives 0xFFFF, 2% above the nominal rate, from which
the loop is not expected to acquire. The bench's ``test=init_freq`` judges acquisition from 0xF0 to 0x10, where every start
acquired; in a trial of the bench with its data check made non-fatal, on the nominal channel, starts from
0xE0 to 0x30 acquired and 0xD0, 0xD8, 0x40, 0x51, 0x52 and 0x80 did not (run ``eco_init_freq``).

Top registers (node 4)
~~~~~~~~~~~~~~~~~~~~~~

====== ================= ====== ======== =============================================================================
Addr   Name              Access Reset    Fields
====== ================= ====== ======== =============================================================================
0x00   ``TOP_ID``        RO     0xD8     fixed identifier
0x01   ``COMMAND``       WO     0x00     [0] write 1 for a core soft reset; reads 0x00
0x02   ``SYNC_TOL``      RW     0x03     [2:0] sync mark error tolerance in bits
0x03   ``LOCK_STATUS``   RO     0x00     [3:0] group N has an aligned frame pair in progress
0x04   ``DROP_STATUS``   RW1C   0x00     [3:0] group N lost its alignment since last cleared
====== ================= ====== ======== =============================================================================

A ``DROP_STATUS`` flag is set when its group, while aligned (its ``LOCK_STATUS`` bit set), loses its
alignment: a failed flywheel check, a restart mark, or a held mark dropped because no partner mark came
within the window W (see the specification's section Sync, alignment and de-interleave). A group that has not aligned since ``por_n``, a
core soft reset or its last loss sets no flag, and a core soft reset sets none.

Contention
----------

Where two requests meet on one address or resource, the outcome is as follows.

========================================== ==================================================================
Case                                       Outcome
========================================== ==================================================================
ring write of 1 to a ``SLOT_VALID`` bit    The events are applied in the sample domain in the order in which
and a save setting that flag               they land there. If both land in the same cycle, the set wins and
                                           the flag stays set.
ring write of 1 to an overflow bit of      Same rule: in the same cycle the hardware set wins.
``STATUS`` and a new overflow
ring write of ``RESTORE_SLOT`` while the   The write lands within 4 gated cycles after the clock returns,
group is stopped                           before the restore reads it, so the new slot is restored.
ring writes of 1 to ``SLOT_VALID`` bits    Every clear lands within 3 cycles after the clock returns, before
while the group is stopped                 the restore reads the flags, whatever their number and order. A
                                           slot whose flag was cleared is not restored.
ring write of ``SAVE_SLOT`` during a save  The slot is sampled at the start of the save. The write applies to
                                           the next stop.
``COMMAND`` soft reset during a save or a  Deferred until the save or restore ends, then performed.
restore
``COMMAND`` soft reset while stopped       Absorbed. The restart resets the group anyway.
stop request during a save                 Cannot happen: a save only runs within a stop.
stop request during a restore, or before   The restore is cancelled and the stop skips its save, leaving the
the restore has started                    slot and its flag unchanged.
a save and a restore of the same slot      Cannot overlap: a save runs only in a stop and a restore only
                                           after a restart. The restore reads what the last save wrote.
both tracks complete an elastic-buffer     Track A is written first, track B one cycle later.
word in one cycle
elastic-buffer write and read of the same  Cannot happen: the read side only reads below the synchronized
address                                    write pointer.
de-interleave SRAM write and read in one   The write wins. The read is issued in the next free cycle.
cycle
two tracks of a group writing the          Track A's word is written first, track B's in the next free cycle.
de-interleave SRAM in one cycle
two groups complete a frame pair in one    Round robin from the group after the one served last.
cycle
ring write of ``SYNC_TOL`` during a search The new tolerance applies from the cycle in which it lands in the
                                           core domain.
``COMMAND`` core soft reset while one is   The second request is absorbed if it lands during the first.
running
========================================== ==================================================================
