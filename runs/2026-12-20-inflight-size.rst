In-flight table size from the first synthesis
=============================================

The requirements let the in-flight table hold 24 to 48 entries and ask for the
size that brings the block nearest to 50,000 instances.
The first full synthesis at the slow corner (SS, LVT and RVT cells, clock
gating of register sets of 32 bits and more, every register kept) was run at
32 entries and again at 24, on the same RTL otherwise.

=================== ========= ========= ============ ===========
INFLIGHT_ENTRIES    Cells     Registers Area (um2)   Clock gates
=================== ========= ========= ============ ===========
32                  55,090    19,323    17,400.6     448
24                  49,559    17,542    16,494.3     397
=================== ========= ========= ============ ===========

Each entry costs about 690 cells, most of them its request payload, its
same-LBA mask and its row of the age matrix, which grow with the table.
24 entries come within 441 cells of the planned size, so the table is built
with 24.
A table of 24 still holds one miss outstanding for each entry, with four
entries kept for each port.

An earlier synthesis at 32 entries with the clock gates instantiated in the RTL
and no gating by synthesis gave 64,450 cells; the figures above come after the
enables were left to synthesis and the header, counter and segment merges were
rewritten (see the RTL history).

Cells by unit, from a synthesis that kept the unit hierarchy at 32 entries and
before those changes, show where the size lies:

=============== ======= =========
Unit            Cells   Registers
=============== ======= =========
inflight        15,064  5,940
axi_manager     13,272  3,683
map_cache       8,539   2,318
packer          6,657   1,686
ring_node       5,502   1,596
live_counters   4,204   1,004
intake          2,957   489
config_regs     2,494   619
journal         2,392   605
commit          1,826   614
reset_control   58      18
top level       1,573   --
=============== ======= =========

What was not done: the per-unit table was not repeated at 24 entries.
