Integration notes
=================

These notes are for the chip that instantiates ``rch_top``. The ports and registers are specified in the
interface specification, and the structure, clocking and resets in the specification.

Clocks and resets
-----------------

Each sample clock ``sN_clk`` comes from its ADC group with data 3.4 ns after the clock at the pin. The
front end must keep a group's clock running for at least 32 cycles after the fall of ``sN_clk_stable``, and
must start the clock before it raises the flag again. ``core_clk`` and ``ring_clk`` run whenever the block is
powered. ``por_n`` is asynchronous, at least 100 ns low, and releases each domain 3 cycles (4 with a
metastable first stage) after its rise.

In simulation, hold ``por_n`` high for at least 3 cycles of every clock before its first fall. Flops behind a
closed stop gate see their asynchronous reset only when the reset distribution register falls, and in an
event-driven simulator a distribution register that starts at 0 never falls. Silicon, where the reset pin
is level-sensitive, needs no such sequence.

Partition budgets
-----------------

The partition's ports are timed against the mean clock arrival at its registers, with these budgets. The
top's floorplan keeps each partition's logic next to the pins that serve it, so that the top's share of each
path fits in the rest of the period.

=================================== ========== =========== =============================================
Ports                               Min (ns)   Max (ns)    Reason
=================================== ========== =========== =============================================
``smp_data``                        1.0        3.6         the top pin's 3.4 ns plus the west channel
``core_rst_n``, ``core_clear``,     0.0        4.5         top registers in the group's column
``eb_ready``
``eb_*`` outputs                    0.0        4.5         registered both sides
``ring_in``, ``ring_rst_n``,        0.0        16.0        40 ns ring period, five nodes in a chain
``grp_id``, ``ring_out``
``scan_in``, ``scan_out``           0.0        16.0        25 MHz shift
``scan_in``, ``scan_out`` in func   0.0        3.0         the chains end on the ports in func too
=================================== ========== =========== =============================================

Hand-off views
--------------

Each level leaves in ``build/LEVEL/``: ``final.gds``, ``final.odb``, ``final.def``, the netlist
``final.v`` (no fill), and ``final.spef`` from the kit's nominal extraction rules. The partition also
leaves ``views/rch_pair.lef`` (abstract, Metal1 to TopMetal1 blocked over the whole outline, supply pins on
TopMetal1) and ``views/rch_pair_slow.lib``, ``_typ.lib`` and ``_fast.lib``, each written in a session with
only its own corner loaded and without a driving cell on the clock ports. The Liberty views carry the
partition's clock insertion as ``min_clock_tree_path`` and ``max_clock_tree_path``, which the top's tree
builder uses to reach the partition pins early. At the slow corner these are 1.87 to 2.31 ns for
``smp_clk``, 0.40 to 0.51 ns for ``core_clk`` and 0.40 to 0.43 ns for ``ring_clk`` (run ``first_pass``).

An abstract carries no antenna values, so the partition puts a diode beside the buffer of every input, and
the top puts one beside every gate that a partition drives.

Status of the hand-off
----------------------

Both levels are routed to GDS and signed off with the misses listed in ``signoff/pending`` (run
``first_pass``). The slew and capacitance misses and the flat ring-clock skew must be closed before the
views are used for chip assembly.
