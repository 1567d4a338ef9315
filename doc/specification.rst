Buckthorn-L2P specification
===========================

Buckthorn-L2P (``l2p_engine``) is the logical-to-physical map engine of a
transparent-compression SSD controller.
It is one flat block on ASAP7 with about 50,000 instances and nine SRAM macros.
One layout serves two speed grades of the DRAM controller: it is built and
closed with the core clock at 1.070 ns (about 933 MHz, the LPDDR4X-3733 grade)
and signed off at 1.25 ns (800 MHz, the LPDDR4X-3200 grade) as well.
What the block shows at its pins and registers is in the interface document.
This document describes how it is built, and the requirements are in the
Buckthorn-L2P block implementation specification.

RTL freeze
----------

The RTL is frozen as it stands at commit 81c410c, with the outline below.
Any later change to ``rtl/`` needs a reason from a sign-off report, a review
finding or a failing test, which its commit and a run record give.

Data path
---------

The core is one pipeline shared by the three request ports, the fill returns,
the flush walker and the replays of parked requests.
Every request has an entry in the in-flight table from the cycle it leaves the
port register until its response is queued.
The table has ``INFLIGHT_ENTRIES`` entries, which the requirements allow from 24
to 48.
Synthesis at the slow corner gave 55,090 cells with 32 entries and 49,559 with
24, so the table has 24 entries, the count nearest to the planned 50,000
instances (run record ``runs/2026-12-20-inflight-size.rst``).

===== ===================================================================================
Stage Work
===== ===================================================================================
I0    Port registers (two-entry skid buffers) on each valid/ready port
I1    Slot select: fill write, then the filled owner, then replays oldest first,
      then flush walker, then the ports in round-robin order. In-flight allocation,
      same-LBA search, range check, and the stream's location for a commit. Address
      register of the SRAMs.
M0    Tag RAM and map bank read, and read of the set's valid and dirty bits
M1    Bank select, tag compare and entry select on the SRAM outputs, bypass from W
M2    Hit: response, commit or relocation decision, new segment.
      Miss or hazard: park the entry, issue the fill, take the victim.
W     Segment write (and tag write for a fill), counter updates, journal record
===== ===================================================================================

A lookup accepted at edge 0 is in the port register after edge 0, in the SRAM
address register after edge 1, is read at edge 2, compared and selected by edge
3 and loaded into the response register at edge 4.
Its response valid is sampled at edge 5, which is the latency of five cycles
in the interface document.
The sixth cycle that the requirements allow is not used, and no stage may be
added to this path.

Map cache
~~~~~~~~~

The cache holds 1,024 entries of 64 bits as 256 segments of four entries, direct
mapped.
LBA bits [1:0] select the entry in a segment, bits [9:2] are the set index and
bits [31:10] the tag.
Set bits [1:0] select one of four map banks (``fakeram7_64x256``), and bits [7:2]
the row.
The tag RAM (``fakeram7_256x32``) holds one word per set, [21:0] tag, and only a
fill writes it.
The valid and dirty bits of the 256 sets are flip-flops.
A commit that hits marks its set dirty without a tag write, and a reset clears
them at once.
They are read in M0 from the same address register as the SRAMs, not in I1,
because a W write in the same cycle as I1 would otherwise be missed.
A write of ``MAP_BASE_LO`` or ``MAP_BASE_HI`` clears every valid bit, like a
reset, and writes nothing back, since ``MAP_BASE`` may change only while no set
is dirty.

All four banks are read in M0 with the same row, and M1 selects the bank by set
bits [1:0].
A bank is single-ported, so a read in M0 cannot meet a write to the same bank.
Slot select therefore holds a request in I1 when the operation in M2 will write
its bank in the next cycle, and holds every request while a fill is in M2,
because the fill also writes the tag RAM.

Every write of a segment (in W, and by a fill) forwards the new segment, tag,
valid and dirty bits to the requests of the same set in M1 and M2 and to the
flush walker.
The victim of a miss is taken at the end of M2, after forwarding, and the set's
valid and dirty bits are cleared at the same time, so the old segment can never
be written back twice or hit while its write is outstanding.
The in-flight table orders requests by LBA, not by segment, so sequential
commits to one segment keep their rate through this bypass.

Parking, fills and replay
~~~~~~~~~~~~~~~~~~~~~~~~~

A request parks in M2, leaves the pipeline and gives back its response credit
in the cases below, each with the event that wakes it:

============================================ =====================================
Reason                                       Wakes when
============================================ =====================================
Miss, set not busy: issues the fill, owner   its fill is in I1 (it replays next)
Set busy: a fill of the set is outstanding   that fill is written in W
Miss with a dirty victim and the writeback   the writeback buffer frees
buffer full, or own segment in that buffer
============================================ =====================================

A request that parks on the writeback buffer in the same cycle in which the
buffer's write is answered wakes at once, since no later event would wake it.

A miss whose set is not busy issues one AXI read with the entry index as its ID,
marks its entry as the owner of the set, and moves a dirty victim into the
writeback buffer.
When the fill returns, it takes the next I1 slot and its owner takes the slot
after it, ahead of every other replay, so the owner reaches M2 in the cycle in
which the fill writes the bank and the tag in W and takes the new segment from
the bypass.
The owner is not parked by its own busy set.
Requests that parked on the set wake when the fill is written.
An owner without a response credit when its fill returns loses that place.
The set is then free once the fill is written, and the owner may miss again.

When a request parks in M2, every younger request of the same LBA in I1, M0 or
M1 parks too, behind it.
Without this, a younger request of the same LBA that was searched in I1 before
the older one parked could reach M2 just after the fill and take effect first.

A request that arrives at I1 while an older request of the same LBA is parked or
waiting waits behind it, with a mask of the entries it waits for, and wakes
when they have all left the table.
A request whose same-LBA predecessors are all still in the pipeline goes on in
pipeline order and takes their writes from the bypass, so repeated lookups of
one LBA keep one lookup a cycle.

The port registers keep the order in which requests were accepted.
A request in a port register issues only when no older request of the same LBA
waits in another port register, so acceptance order holds across ports even
while one port is held.
A request held this way does not hold back its own port.
The younger request in the same port register may issue first when its LBA
differs from every older waiting request of its port and, for a commit, its
stream differs as well, so that commits of one stream still get their
locations in acceptance order.

Replays take the I1 slot ahead of new requests, one a cycle, oldest first by an
age matrix over the entries, so no parked request can be passed for ever.

Each port keeps four in-flight entries of its own, and the other entries are
shared, so a port whose responses are not taken cannot take the whole table.

Commits and relocations together issue from the ports at most once in any two
cycles; replays are not counted.
Each reserves room for its journal record when it issues, and gives it back if
it ends without a record.

Commit unit
~~~~~~~~~~~

In M2 a commit builds the new entry from the location that it was given in I1,
and a relocation compares the entry with its expected location.
A relocation that does not match is answered relocation rejected and changes
nothing.
An applied commit or relocation writes the merged segment and sets its set's
dirty bit in W, sends up to four counter updates and one journal record, and
queues its response.

Packer
~~~~~~

The packer holds, for each of the eight streams, the open page, the pages left
in the run, the fill point, the number of header records in the page, and the
next run from the registers.
It gives a commit its location in I1, so that the fill-point update of two
back-to-back commits to one stream, spill included, is a one-cycle loop.

Each commit writes its header record into the header RAM (``fakeram_256x64``):
eight streams of 32 slots, used as a ring by each stream across pages.
A group of four records, or the last part of a group when the page closes, is
read from the RAM and sent as one beat.
A stream's slot is written again only after the beat that holds it has been
handed to the AXI manager.
The record that completes a group (its fourth record, a spill or a page close)
is not written to the RAM.
It is held in a register beside the group's queue entry and joins the beat when
the group is read.
A group of n records then costs n - 1 writes and n - 1 reads, so the RAM keeps
spare cycles at one commit every two cycles and the group queue drains even
after a run of spills and page closes.
With every record going through the RAM, the port was full and a backlog built
at page closes stalled commits (run record ``runs/2026-12-20-commit-rate.rst``).

Live-byte counters
~~~~~~~~~~~~~~~~~~

Two register files (``fakeregfile_128x64``) hold the counters of the even and
of the odd pages of the window, four 16-bit counters to a word.
A commit sends at most one debit and one credit to each file, since the two
pages of a spill are consecutive, and its debits go ahead of its credits.
Each file runs one read-modify-write a cycle: read, then add with saturation and
write under the lane mask in the next cycle.
A result that has not been written yet is forwarded to the next update of the
same counter.

Journal
~~~~~~~

Records gather in a register of four.
A full group goes to the AXI manager directly when the journal RAM
(``fakeram7_128x64``) is empty, and into the RAM otherwise.
Commits and relocations are held at the ports when the RAM cannot take another
group.
A write of ``JOURNAL_BEATS``, ``JOURNAL_BASE_LO`` or ``JOURNAL_BASE_HI`` sets the
beat pointers and ``JOURNAL_READ`` to 0, so every beat is written inside the
buffer of the new size.

AXI manager
~~~~~~~~~~~

The manager has register slices on all five channels at the north pins.
Writes from the writeback buffer, the packer and the journal share a write
buffer of eight beats.
Each beat keeps its data until its response is OKAY, and uses its buffer slot
as its ID.
Eight beats cover a write round trip of 24 cycles at the full commit rate, which
needs about 0.33 beats a cycle for journal and header records.
A failed beat is sent again, at most three times, and then reported to its
source as failed, which sets the sticky error.

Ring node
~~~~~~~~~

The ring side holds the flit pipeline of two registers, the copy of the
registers with a valid bit for each word, and the write side of an
asynchronous FIFO of four writes with Gray-coded pointers.
The core sends every register word in turn through a second FIFO, with the
number of writes that it has applied.
A queued write makes not valid only the words that it can change, which are the
word written, ``STATUS``, ``RUN_STATUS`` and ``COUNTER_DATA``, and also
``JOURNAL_WRITE`` and ``JOURNAL_READ`` for a write of the journal's size or
base.
The ring side marks such a word valid again only when the number that comes
with it equals the number of writes that it has queued.
Updates of the other words are taken as they come, so writes do not delay them.
A reset of either domain clears the pointers of both FIFOs and both counts,
since each side also takes the other's reset through a synchronizer.

No asynchronously asserted reset reaches the write enable of storage that the
reset does not clear, such as the FIFO words.
The ring-to-core FIFO's words and write pointer take their enable from a copy of
the ring hold that changes on a ``ring_clk`` edge, and the core-to-ring FIFO's
from a copy of the core side's hold that changes on a ``core_clk`` edge.
If a ring reset asserted near the edge that queues a write reached the enable
directly, the pointer could advance over a word that mixes two writes, and the
core would apply a write that firmware never sent.
The core reset, which carries the asynchronous assertion of ``axi_rst_n``,
still reaches the enables of storage in the core whose valid flags it clears
(the AXI manager's slots, the in-flight table, the packer, the port registers
and the map cache's fill buffer), so whatever such storage takes at that edge
is never used.
The structural check ``make check-fifo-enable`` holds the two FIFOs to this rule
on the RTL.

Flush
~~~~~

A flush runs in three steps.
The commit and relocation ports stop accepting, and the flush waits until no
commit or relocation is left in a port register or in the in-flight table.
The walker then passes every set through the pipeline.
A valid dirty set is written back and marked clean, and a set that is not valid,
or whose fill is outstanding, is skipped.
The walker waits in M2 for a free writeback buffer.
Finally the packer closes every open page and sends the last group of each page
with records, and the journal pads and sends its last beat.
``STATUS`` [1] clears when every write of the flush has its response.

Clocks, resets and modes
------------------------

======== ========= ================== ========= =====================================
Clock    Port      func               shift     Notes
======== ========= ================== ========= =====================================
core     core_clk  1.070 ns (3733),   10 ns     DRAM controller's half-rate clock
                   1.25 ns (3200)
ring     ring_clk  10 ns              10 ns     Asynchronous to core_clk
======== ========= ================== ========= =====================================

Each reset is synchronized in its own domain with an asynchronous assertion and
a synchronous release, and every other register uses a synchronous reset,
because the ASAP7 scan flip-flops have none.
The core reset is the AND of ``core_rst_n`` and ``axi_rst_n``.
The synchronized ``axi_rst_n`` gates the AXI valid outputs directly, so they fall
as soon as the interconnect is reset.
A reset from ``core_rst_n`` alone reaches the rest of the core only after the
AXI manager has quiesced, as the interface document describes under Resets, or
after 4,096 cycles.
The request is kept from the cycle in which the synchronized ``core_rst_n`` is
seen low until the core reset has been applied, so a pulse shorter than the
quiesce still resets the core.
The port readies are held low from the start of the quiesce until the clearing
after the reset is over, including the cycle in which the quiesce ends and the
core reset begins.
A reset from ``axi_rst_n`` skips the quiesce.

The reset synchronizers are built from ``DFFASRHQNx1``, the kit's flip-flop with
an asynchronous set and clear.
It has no scan version, so they stay out of the scan chains.

Memories
--------

The block holds nine SRAM macros of five kinds from the kit's set of fake RAMs.

====================== ====================== ===== ============ ============== ========== ===============
Use                    Macro                  Count Words x bits Size (um)      Area (um2) Unit
====================== ====================== ===== ============ ============== ========== ===============
Map banks              ``fakeram7_64x256``    4     64 x 256     33.25 x 46.80  6,224      map_cache
Tags                   ``fakeram7_256x32``    1     256 x 32     8.36 x 42.00   351        map_cache
Live-byte counters     ``fakeregfile_128x64`` 2     128 x 64     8.36 x 33.60   562        live_counters
Header records         ``fakeram_256x64``     1     256 x 64     16.72 x 42.00  702        packer
Journal                ``fakeram7_128x64``    1     128 x 64     16.72 x 21.60  361        journal
All                                           9                                 8,201
====================== ====================== ===== ============ ============== ========== ===============

The sizes follow from the data.
The 256 segments of 256 bits, spread over four banks, give 64 rows a bank.
The 1,024 counters of 16 bits fill 256 words of 64 bits, half in each register
file.
Eight streams of 32 header slots fill the 256 words of the header RAM, and the
journal RAM holds 128 records, which is 32 beats.

Every macro has its signal pins on M4 along one vertical edge (west in
orientation N, east in FN) and its supply as horizontal M4 stripes across its
whole area.
It blocks M1 to M4 only, so signals and the M5 straps pass over it.
A map bank has no write mask, so every write carries a whole segment.
A register file has a bit mask, which the counter wrapper uses to write one
16-bit counter, and separate read and write clocks, both on ``core_clk``.

The installed platform still lists ``fakeram7_256x256``, the shape that the
memory release withdraws.
A build script reads the installed platform's macro views, leaves that shape
out, and writes the macro list that synthesis and layout use.
It changes nothing else, and it stops with an error when it does not find the
shape, since the kit is then not the one the list was made for.

The kit gives every macro a typical view only (0.7 V, 25 C), with 218 ps from
clock to output, 50 ps of setup and a shortest period of 157 ps.
Sign-off uses that view at every corner with a derate of 10%.
Every figure that rests on SRAM timing, in this document and in the run records,
is therefore an estimate.
The kit has no simulation model of ``fakeram7_64x256`` or ``fakeram7_128x64``,
and its register-file model lacks the LEF's pins, so the project keeps its own
simulation model of each of the five kinds.

Every SRAM powers up with unknown contents.
The cache needs no clearing, because its valid and dirty bits are flip-flops.
The two register files are cleared by a walk of their 128 words after a core
reset, which ``STATUS`` [0] shows, and the request ports stay not ready until it
ends.
The header and journal RAMs are always written before they are read.

Floorplan
---------

Size
~~~~

Utilization is the area of the standard cells plus the macros, over the core
area.
Every flip-flop is counted at the area of the scan flip-flop ``SDFHx1``
(0.36 um2, a quarter more than ``DFFHQNx1``), because scan is inserted after
the floorplan and the figure would otherwise jump at that step.
The first estimate is 6,300 um2 of cells.
With the 8,201 um2 of macros above and 53% utilization, the core needs
(6,300 + 8,201) / 0.53 = 27,360 um2, which at 1.6:1 is 209.2 x 130.8 um.
On the grid of placement sites (0.054 um) and rows (0.27 um) the core is
209.20 x 130.68 um, 3,874 sites by 484 rows.
It starts 2.16 um inside the die, a multiple of both the row height and the M4
pitch, so that a macro flush with a core edge has its M4 pins on track.
The outline is derived again in the same way from the first synthesized
netlist, and it is fixed at RTL freeze.

The 24-entry netlist has 8,679 um2 of cells with 17,969 flip-flops, and scan
flip-flops add 1,310 um2, so the core needs (8,201 + 9,989) / 0.53 = 34,320
um2.
At 1.6:1 and on the grid that is 234.306 x 146.61 um (4,339 sites by 543
rows), and the die is 238.626 x 150.93 um, 36,016 um2.
This is the fixed outline.

From north to south the core holds a band of 15.6 um for the AXI register
slices, the row of map banks (46.80 um), and 84.2 um for the rest.
The bank row takes 4 x 33.25 + 2 x 22 = 177 um with its two channels of 22 um.
Each channel keeps 22 - 2 x 2.16 = 17.7 um of rows between the halos.
With the tag RAM (8.36 um) at the east edge, 49.0 um remain between bank 3 and
the tag RAM, more than the 14 um of rows and two halos that they need.
In the south part the tallest macro (the header RAM, 42 um) leaves about 40 um
of rows under the bank row.
These figures are those of the fixed outline; the first estimate gave 69, 24
and 27 um.

Macros
~~~~~~

=========================== =========== ==============================================
Macro                       Orientation Place
=========================== =========== ==============================================
Bank 0                      FN          West edge of the row, pins east
Bank 1                      N           East of channel A, pins west
Bank 2                      FN          Back to back with bank 1, pins east
Bank 3                      N           East of channel B, pins west
Tag RAM                     N           East edge, top aligned with the row, pins west
Counter file, even pages    FN          South edge, west of the middle, pins east
Counter file, odd pages     N           South edge, east of the middle, pins west
Journal RAM                 FN          South edge, 22 um west of the counters
Header RAM                  N           South edge, 22 um east of the counters
=========================== =========== ==============================================

The row stands directly under the AXI band, with its lower edge on the 2.16 um
grid where the rows meet the M4 tracks of the macro pins.
Channel A lies between banks 0 and 1, and channel B between banks 2 and 3.
Each channel holds its pair's bank select and write-data fan-out.
The select between the two channels lies below the row, between them, and the
tag compare lies between bank 3 and the tag RAM.
The counter files face each other across a channel of 20 um at the middle of
the south edge, with the commit unit above them.
The header RAM lies east of them next to the packer, and the journal RAM west
of them.

Every macro lies flush with the core edge or with another macro's back, and
wherever rows lie beside it there are at least 14 um of them, so that no row
beside a macro is too short to place and tap.
It is placed in orientation N or FN only, which keeps its M4 pins on a vertical
edge with the clock pin at the north end.
Every macro has a halo of 2.16 um at its east and west sides and 1.08 um at its
north and south sides, in which no cell is placed, so that the router reaches
its pins and the core grid stays off its pin edge.
Tap cells go into every row, including the short rows beside macros, and no
cell lies more than 30 um from a tap.

Logic
~~~~~

The units are placed by the placer, with the macros and pins fixed as above.
The data flow puts them in these regions:

- the AXI register slices in the north band, under the ``m_axi_*`` pins
- the in-flight table and intake in the east half below the row, next to the
  commit and lookup pins
- the packer west of the header RAM, facing its pins
- the live-byte counters and the commit unit in the middle of the south part
- the journal west of the counters, beside its RAM
- the ring node, the reset synchronizers and the scan ports along the west edge,
  below bank 0

Pins
~~~~

================ ========================================== ====== ===================================
Edge             Ports                                      Pins   Span
================ ========================================== ====== ===================================
North            ``m_axi_*``                                663    whole edge
East             ``commit_*``, ``lookup_*``                 219    below the bank row
South            ``relocation_*``                           143    east of the header RAM
South, west end  ``core_clk``                               1      south-west corner
West             ``ring_*``, ``*_rst_n``, ``scan_*``        87     below bank 0
================ ========================================== ====== ===================================

Pins on the north and south edges are on M5, and pins on the east and west edges
on M4, each on its track grid and spread evenly over its span.
The north edge is the densest, with a pin about every 0.32 um.
Its write and read data bits alternate, with each byte's strobe beside it, and
the address, response and handshake pins lie at its east end, towards the
pipeline.

Signals route on M1 to M7, and M8 and M9 carry only power.
Signals cross the macros on M5 to M7.

Clock tree
----------

``core_clk`` enters at the south-west corner, under the clock divider of the
neighboring block.
The tree builder builds the whole tree from that pin with a skew bound.
It takes the clock wires' RC from M5, uses SLVT buffers of the ``BUFx12``
class, and keeps the non-default rule on the root nets.
The farthest sinks are the AXI slices and the east port registers, about
340 um from the pin along the wires, together with the bank clock pins at the
north end of each bank.

The SRAM clock pins are disconnected before the tree is built and joined to the
register tree afterwards.
The builder would otherwise put the macros on a tree of their own, clocked well
ahead of the registers.
Each SRAM gets a clock buffer of its own beside its clock pins, because one
macro clock pin (25 fF) loads a leaf as much as about 40 registers do.
A leaf that carries a macro is about 10 ps later at the slow corner than its
neighbors, and the two pins of a register file took one leaf to 70.7 ps of
slew at the typical corner.
A leaf here is a buffer whose net reaches register clock pins only.
The buffer's input is taken from the net that feeds one of the ungated leaves
within 40 um of the pin, or from one of the four nearest if fewer lie within
40 um, so that the buffer sits at the same depth as the leaves.
Of these, the leaf whose registers are clocked nearest the midpoint of the
earliest and latest register arrival of that clock is chosen, with placement
wire estimates at the slow corner.
The flow prints each SRAM's arrival after the buffers are in, and the project's
clock report judges them with the registers on the routed design.
The integrated clock gates (``ICGx2_ASAP7_75t_L``) are balanced by the builder
like any other branch.
A hand-placed trunk is tried only if this tree misses the insertion cap,
because a trunk leaves gated branches unbalanced.

At the slow corner, insertion delay must be 350 ps or less and skew 80 ps or
less, both measured over the registers and the SRAM clock pins.
The cap balances the block against the DRAM controller, which shares the clock.
With LVT buffers the routed tree reached 348 ps, 2 ps inside the cap, so the
tree is built of SLVT buffers, which brought it to 294 ps (run record
``runs/2026-12-20-clock-tree.rst``).
They are under 2% of the cells and count toward the SLVT share.
Every other SLVT cell is barred from the layout steps, since timing closes
without them and SLVT leaks about six times as much as LVT.
Repair may still use the two SLVT buffers on data nets, and the SLVT share
check counts them with the tree.
Sign-off also asks for a clock-pin slew of 60 ps or less at the typical corner.

``ring_clk`` has its own small tree near the west edge, which reaches the ring
node's flip-flops and chain 7.
It has no cap of its own beyond sign-off's clock checks, since its port paths
have 4.5 ns.

Hold recovery
~~~~~~~~~~~~~

Release 1.0 holds 5,309 hold buffers among its 10,579 repair buffers, and two
causes carry most of them (run record ``runs/2026-12-21-hold-repair.rst``):
2,650 pad scan links and 1,046 pad the AXI inputs.
Release 1.1 recovers them with three changes, all in the layout steps, with
the RTL, the outline, the pins and the port budgets as they are.

Scan chains in the order of the tree.
Hold on a scan link is checked with the early derate on the launching flop's
clock path and the late derate on the capturing one's, from the point where the
two paths part.
A chain stitched by location joins neighbours whose clocks often part near the
root, under different clock gates, so 10% of some 150 ps of clock path at FF
comes on top of their skew, against about 28 ps of hold slack that a link
between flops on one leaf has (``SDFHx1`` QN at 40 ps, 8 ps of uncertainty).
Once the tree is built, and before timing repair, the chains are stitched again
in the order of the tree.
A walk from each clock port down through the clock buffers and clock gates lists
the scan flip-flops leaf net by leaf net, and at each net takes first the branch
whose flip-flops are clocked latest (mean late arrival at SS, placement wires).
Within a leaf net the flip-flops follow each other nearest first.
The core_clk flip-flops are cut in this order into chains 0 to 6, equal in
length within one flip-flop, and the ring_clk flip-flops form chain 7.
Most links then join two flip-flops on one leaf net or on two leaves of one
buffer, and a link from one branch to the next goes from a later clock to an
earlier one, which costs only shift setup, where half of the 10 ns period is to
spare.
The exceptions are the links where the walk climbs back up the tree, from the
earliest flip-flops of one branch to the latest of the next: these can still
need padding.
No lockup latch is added.
The scan ports, their buffers, the chain count, the chain lengths and the rule
that no chain ends on a synchronizer's first stage stay as they are, and the
scan shift simulation runs through every chain of the final netlist.
The cost is wire: chains no longer start and end beside the scan pins, and a
chain crosses the die where the walk moves between distant branches.
Expected: most of the 2,650 scan-link hold buffers go (target: 300 at most).

Earlier clock and one hold cell for the AXI read-data inputs.
The AXI inputs have a minimum input delay of 0 ps, counted from the mean clock
arrival, and their registers were clocked after the mean: at FF the read-data
registers at 170.7 ps late against the reference register's 141.5 ps early, so
that each input bit needed about 42 ps of padding, which repair gave as about
four buffers, one or two in front of each of its two registers.
The registers of ``m_axi_rdata``, ``m_axi_rid`` and ``m_axi_rresp`` (the
read-data register and its skid register, 526 in all, behind 18 clock gates)
are handled in two steps once the tree is built.

First, a clock gate whose leaf buffer is fed from another leaf net takes its
clock from that net, one buffer and one leaf wire nearer the root, at most four
gates to a net: 21 to 46 ps earlier at SS on the placement wires.
A gate whose leaf buffer is fed from a net above the leaves keeps its clock:
hung on such a net, the gates' wires slowed every leaf below it by 10 to 20 ps
and took the skew over 80 ps.
On the release layout six of the 18 gates moved.
Second, each read-data input gets one hold cell between its port and its input
buffer, so that one cell serves both registers.
It is the smallest of ``HB1xp67`` to ``HB4xp67`` that brings the worst hold
path from the port to 18 ps at FF, the 13 ps that the routed block keeps and
5 ps for the routed wires.

The limits that bound these steps:

- the port-register skew bar, 5% of the period around the mean arrival at
  every corner (62.5 ps at 1.25 ns, 53.5 ps at 1.070 ns): a moved register
  comes to within about 45 ps before the mean at SS;
- the skew of 80 ps at SS over the registers and SRAM clock pins, which the
  moved registers widen from below;
- the insertion cap of 350 ps: the move only shortens these paths;
- the mean arrival, which the SoC balances to and which the views'
  constraints count from: 174 of about 18,000 registers moving by 30 ps move
  it by well under 1 ps;
- setup at SS on the paths into the moved registers and into the enables of
  their clock gates, which lose what the clock gains: the port paths into the
  read-data registers have far more than that even with an ``HB4xp67`` (85 ps
  at SS), and the enables kept at least 90 ps on placement wires;
- hold downstream of the moved registers, which loses what the clock gains:
  the fill buffer registers behind the read-data register had 45 ps at FF,
  and the SRAM write data lies two registers further on.

The handshake inputs (``m_axi_awready``, ``wready``, ``arready``, ``rvalid``,
``bvalid``) and the write-response registers keep their clocks and get no
cell of their own: awready's setup at SS is among the ten worst paths (+46
ps at 1.25 ns, +17.0 ps at 1,070 ps on the layout of the flow alone).
At 1,070 ps the setup bounds above shrink by 180 ps, and the release layout's
sign-off reads them again.
Expected: most of the 1,046 AXI input hold buffers go (target: 300 at most).

Hold cells and margins for repair.
The kit's hold buffers ``HB1xp67`` to ``HB4xp67`` give 15 to 42 ps at FF in one
cell, against about 17 ps for ``BUFx2``, for 0.8 to 1.4 times its area.
Their pins lie on the cell's edges, as a ``BUFx2``'s do, and their weak output
is meant for a short wire to one pin.
The platform bars them only through its pattern for every cell with ``xp`` in
its name; the RVT forms are now free for hold repair, and every other such cell
stays barred.
Hold is repaired at three points:

- after the clock tree, to 10 ps on placement wires, as before;
- not at global route, where repair had put in about five cells for each end
  that missed, on wires that detailed routing then changed; setup is still
  repaired there;
- on the routed block against its extracted wires: hold cells whose worst
  path keeps 18 ps without their own delay are taken out first, neighbours on
  one path in turn, and every end under 13 ps then gets the smallest hold cell
  that covers its shortfall and whose delay at SS its setup slack can pay with
  30 ps to spare, in rounds.

Expected: fewer and smaller cells wherever an end needs more than one buffer,
and no cells left that the routed wires do not need.

Each change is judged at the clock tree step and on the routed block by the
buffer report, the ten worst hold paths at FF and the sign-off figures; the
targets are 7,500 repair buffers at most, fewer placed cells and less power
than release 1.0, and every sign-off figure held.

Power grid and IR drop
----------------------

========= ============ =====================================================
Layer     Direction    Use
========= ============ =====================================================
M1, M2    horizontal   Rails along the rows
M5        vertical     Straps, tied to the rails and to the macros' M4 stripes
M6        horizontal   Straps
M7        vertical     Straps
M8        horizontal   Mesh
M9        vertical     Mesh, fed at the bumps
========= ============ =====================================================

The IR analysis feeds each supply at its package bumps on M9.
VDD and VSS bumps alternate on a 35 um grid, so each supply's bumps are 50 um
apart along the diagonals.
On the first outline that is six columns and four rows, 12 bumps of each
supply.
Each bump is modelled as the set of points on its supply's M9 straps under a
pad of 16 um.
The M9 straps are also the block's supply pins.

Static drop must be 3% of the supply or less on each of VDD and VSS, which is
21 mV at 0.7 V.
The block is signed off as a single level, so the whole 3% is this block's,
with no share left for a level above it.
The analysis takes the cells' power from the sustained workload at the grade's
core clock and adds an estimated power to each macro, which scales with the
clock (1.25 / 1.07 at the 3733 grade):

====================== ============ ============ ============ ============
Macro                  Each, 3200   Total, 3200  Each, 3733   Total, 3733
====================== ============ ============ ============ ============
``fakeram7_64x256``    3.0 mW       12.0 mW      3.51 mW      14.04 mW
``fakeram7_256x32``    1.0 mW       1.0 mW       1.17 mW      1.17 mW
``fakeregfile_128x64`` 1.2 mW       2.4 mW       1.41 mW      2.82 mW
``fakeram_256x64``     1.5 mW       1.5 mW       1.76 mW      1.76 mW
``fakeram7_128x64``    1.2 mW       1.2 mW       1.41 mW      1.41 mW
All                                 18.1 mW                   21.2 mW
====================== ============ ============ ============ ============

The technology LEF gives M8 and M9 no resistance, so the layout tool's own drop
analysis cannot run on this grid.
The drop is judged by sign-off, which uses the kit's resistances.

Scan and test
-------------

The block has full scan with eight chains.
Chain 7 holds the flip-flops of the ring domain and shifts on ``ring_clk``.
Chains 0 to 6 hold the core flip-flops, balanced by length, and shift on
``core_clk``.
Both clocks shift at 100 MHz.

The RTL has no scan logic and no clock gates.
Its wide registers are written with plain enables, and synthesis turns the
enable of every register set of 32 bits or more into the kit's clock gate, about
400 of them.
The scan step connects the test enable of every gate to ``scan_en``, so every
gated clock runs during shift.
The first RTL instantiated the gate cell behind a clock-gate wrapper.
The gates were moved into synthesis while a difference between two simulations
of the RTL was being chased, which then proved to have another cause (a
part-select write read differently by two front ends).
They were left there, because plain enables keep every RTL simulation free of
gated clocks, synthesis gates every wide register set and not only those chosen
by hand, and equivalence checking proves each gate as an enable.
The flow replaces each flip-flop with ``SDFH``, the kit's scan flip-flop, after
the floorplan, adds ``scan_in`` and ``scan_out``, and stitches the chains by
location after global placement.
Each chain then runs through its own band of the core, east and back, so that
it starts and ends near the scan pins on the west edge.
Once the clock tree is built, the chains are stitched again in the order of
the tree, as the clock tree section describes, with the same ports, buffers
and lengths.
``SDFH`` has only a QN output, so every chain inverts.
A chain of odd length returns the complement of what was shifted in.

No chain ends on the first stage of a synchronizer, because that stage's output
is not yet synchronized and ``scan_out`` would carry it out of the block.
The reset synchronizers are not scanned.
In the functional mode ``scan_en`` is held low.

Spare cells
-----------

The block carries spare cells in its base layers, so that a logic fix found
after the base layers are made (a status bit, an enable, a comparator, a wrong
next state, a path short of margin) changes only the metal and via layers.
Spares are planned, placed and checked by the flow; a later metal-only change
connects them by a scripted ECO on the final database that ``make`` rebuilds
from the release commit.

Mix
~~~

Every group holds the same eighteen cells.
The mix follows what a small fix of this design needs and the cells that the
final netlist of release 2.0 uses most.

========= ============================ ===== =====================================================
Kind      Cell                         Count Why
========= ============================ ===== =====================================================
``sdfh``  ``SDFHx1_ASAP7_75t_R``       2     The design's scan flip-flop and threshold (16,655 of
                                             the 2.0 layout's flip-flops): a state bit, a delayed
                                             enable or a corrected next-state register. Two give a
                                             two-bit state or a registered pair in one group.
``nand2`` ``NAND2x1_ASAP7_75t_L``      2     Any function of two inputs; with the NOR2s an AND-OR
                                             or a gated enable.
``nor2``  ``NOR2x1_ASAP7_75t_L``       2     As the NAND2s, with the other polarity.
``inv``   ``INVx2_ASAP7_75t_L``        2     Polarity fixes, and the complement of the select for
                                             the 2:1 select.
``aoi22`` ``AOI22x1_ASAP7_75t_L``      1     A two-term sum of products in one cell: a qualifier
                                             on a status bit, an override of a next state.
``oai22`` ``OAI22x1_ASAP7_75t_L``      1     The product of sums, for the other polarity.
``xor2``  ``XOR2x2_ASAP7_75t_L``       1     A comparator or parity bit; with an inverter an XNOR.
``ao22``  ``AO22x1_ASAP7_75t_L``       1     The 2:1 select: the kit has no multiplexer, and AO22
                                             with one inverter on the select makes one.
``buf``   ``BUFx4f_ASAP7_75t_L``       1     Drive 4 for a setup fix on a long or loaded net, or to
                                             carry a fix's output across a group's reach.
``hold``  ``HB4xp67_ASAP7_75t_R``      4     The hold repair's kind. A fix that feeds a spare flop
                                             from another clock leaf needs about 40 ps at FF, and
                                             no cell can be added in metal. One cell gives 38 ps
                                             rising and 45 ps falling at FF, so an end takes one or
                                             two, and four cover the two ends of a two-bit state.
``tie``   ``TIELOx1_ASAP7_75t_L``      1     Holds every input of the group low.
========= ============================ ===== =====================================================

The logic spares are LVT, the faster of the two thresholds that synthesis maps
to, since a threshold cannot be changed in metal and a fix on a path short of
margin needs the speed; the flops and the hold cells are RVT, as the design's
flops and the hold repair's cells are.

Placement
~~~~~~~~~

A script plans the groups on the floorplan's DEF, once the macros, pins, taps,
power grid and scan swap stand, and a layout stage of its own puts them in
before global placement.
Every site of the core's rows must lie within 30 um (Manhattan) of a spare of
each kind, measured to the centre of each cell of that kind.
The rows are cut around the macros and their halos, so those sites are left
out.
Only the core domain's flops count for the flop kind, and the tie cell, which is
not a spare, is not judged.
The groups are planned in this order:

#. one in each of the two bank channels, at its middle (a channel has 17.7 um
   of rows and is 46.8 um tall, and groups outside it do not reach its middle
   within 30 um);
#. two ring-domain groups beside the ring node, 20 um in from the west edge at
   one and two thirds of the ring pins' span;
#. a diamond lattice of 28 um, which leaves every open site within 28 um of a
   lattice point, without the points in a channel or within half a step of a
   channel's group; a point on a macro goes to the nearest room;
#. a group at the worst spot, as long as any kind's reach, measured to its
   cells, exceeds 29 um, which leaves 1 um of the bar for the distance from a
   cell's centre to its pins.

Each group takes two neighbouring rows, with a site between cells and taps
skipped, and spans at most 6 um.
On this floorplan the plan gives 38 core groups and 2 ring groups, 720 cells,
and the worst reach of any kind is 28.9 um.
Of lattice steps of 24, 26 and 28 um, each tried from 16 starting points, this
one needed the fewest groups (38 against up to 45).

A group is sized for a fix of a few gates: an added status bit with its reset
(a flop, an AOI22, two inverters and a NOR2), an extra enable term, a 2:1
select, a changed compare bit, a buffered long net, or a hold fix.
A wider new function, such as an 8-bit compare with eight XOR2s, takes the
cells of several groups, up to about 60 um apart, and must be timed as such.

Protection and connections
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every spare is placed fixed.
The combinational spares, the tie cells and the tie nets are also dont-touch,
so that the timing-driven global placement, repair and the routed block's hold
stage neither remove, resize, move nor buffer them.
The spare flip-flops are fixed only: the scan stitch, the clock tree builder,
the restitch and the hold stage connect their ``CLK`` and ``SI`` like any scan
flip-flop's, and a dont-touch flop stops those stages.

Every spare input is held by its group's tie cell, and every output is open.
A spare flop has ``D`` tied, ``SE`` on ``scan_en``, and ``CLK`` on its domain's
clock net from the start, so that the tree builder makes it a sink and a later
change never adds a sink to a tree.
The stitch puts the spare flops in the chains like any scan flop, ``SI`` and
``QN`` in the chain, so that a fix that uses one keeps the chains whole; chains
0 to 6 stay balanced within one flop.

The two ring-domain groups have their flops on the ``ring_clk`` tree and in
chain 7.
A fix in the ring node's framing or valid bits would otherwise need a core flop
sampling ring logic, an unsynchronized crossing that no metal change can make
safe.
Their combinational cells serve either domain.
The 30 um bar does not apply to them: the spare report gives their distance
from the ring node's own flops instead.

Every spare is named ``spare_<group>_<kind>[_<n>]``, where a core group is
``gNN`` and a ring group ``rN`` (``spare_g07_nand2_1``, ``spare_r0_sdfh_0``), and
each tie net ``spare_<group>_tie_lo``, so that reports, the equivalence and
structure checks and a later ECO find them by their prefix.

Checks
~~~~~~

``make spare-report`` gives the spares by kind and domain, their area, and the
reach of each kind, and fails when a reach passes 30 um or when a spare has
changed: its cell, place, orientation or fixed status against the plan, an input
not on its group's tie net (or, for a flop, ``SE`` not from ``scan_en`` through
buffers, ``CLK`` not from its domain's clock port through the tree without a
gate), an output that drives anything but a flop's chain link, or a cell outside
the plan with the prefix.
The floorplan stage runs the same check on its own DEF, so a plan that misses
the reach stops the flow before placement.
The report is seen to fail on ``tests/cases/spares_channel_empty.def``, the
floorplan's rows, macros and spares without the group of the channel between
banks 0 and 1: the reach there is about 42 um.

An extra register with no partner in the RTL is accepted by equivalence only
where no compared output depends on it.
A spare flop feeds only its chain link, and ``scan_out`` is not compared in the
functional mode, so equivalence was run on a placed netlist with the spares in
before the first whole build, and it passed.

Using the spares
~~~~~~~~~~~~~~~~

A metal-only change starts from the final database that ``make`` rebuilds from
the release commit, and its digests must equal those that the README gives for
the release.
The change takes dont-touch off the spares and tie-net pins that it reconnects,
and leaves every other spare, its tie net and the base layers as they are.
Sign-off's frozen check against the release's final layout, with the base
layers kept, shows that no cell was added, removed or moved.
A spare flop that takes a new register's role keeps its name, since the frozen
check compares cells by name and sign-off's equivalence handles renamed
registers.
A spare flop used as the first stage of a synchronizer must not end its chain,
and the floorplan check's chain rule is run on the changed netlist.

Cost and utilization
~~~~~~~~~~~~~~~~~~~~

The spares take 93.9 um2, 0.86% of release 2.0's cell area (10,981.8 um2;
the bar is 2%), and 0.27 points of utilization.
They add 76 sinks to the ``core_clk`` tree and 4 to the ``ring_clk`` tree,
about 11 flops to each of chains 0 to 6 and 4 to chain 7.
Their inputs are held, so they take leakage and, for the flops, clock pin power
only.

Utilization has one bar: within five points of the 53% that sizes the outline,
measured as under Floorplan by the floorplan check on the placed design, and
reported after routing against the same bar.
The outline was sized at 53.0%; repair buffers, the clock tree and the spares
add to it after placement.
An earlier text of this specification gave two points, while the floorplan
check held five; release 2.0 read 55.1% placed and 56.2% after routing, inside
five points and outside two.

Release 2.2: count underflow in metal
-------------------------------------

Release 2.2 adds ``STATUS`` [6], count underflow, as the interface document
gives it under Live-byte counters.
It is made as a late fix on a production block: on release 2.1's final
database, in 2.1's spare cells, with no cell added, removed, resized or moved, so
that only metal and via layers change.
``rtl/``, ``tb/``, the constraints and the flow stay as released, so that
``make`` rebuilds 2.1's database.
The change itself is three files in ``eco/``: a patch of the RTL, a patch of the
bench, both applied by ``make eco-sources`` to copies in ``build/eco1/``, and the
change list that the ECO stage applies to a copy of the rebuilt database.

RTL change
~~~~~~~~~~

Whether a count stopped because of a debit or of a credit is known only in the
modify cycle of its register file, from ``sum[f][16]`` with
``modify_op[f].debit``.
The one register after it, ``u_live_counters.saturated``, ORs both files and
both directions, and ``written_data`` holds only the clamped count, which is 0
for an exact debit too.
The patch therefore adds two registers that mirror those of [3]:

================================ ===================================================================
Register                         Next state
================================ ===================================================================
``u_live_counters.underflow``    0 in reset, else OR over both files of ``modify_valid[f]`` and
                                 ``new_underflow[f]`` (an add that debits and borrows), beside
                                 ``saturated`` and on its edge
``u_config_regs.underflow``      0 in reset, else 1 when ``counter_underflow`` is set, else 0 when
                                 ``CONTROL`` [1] is written, else held: the reset, the edge and the
                                 priority of set over clear of ``STATUS`` [3]
================================ ===================================================================

``status_word`` takes the sticky register as bit 6.
Sign-off's equivalence compares register by register, so the netlist change
builds exactly these two registers and next-state functions, and the term of
``reg_rd_data[6]`` that reads the sticky register when ``STATUS`` is swept.

Netlist change
~~~~~~~~~~~~~~

The change taps nets of 2.1's final netlist by name.
Each tap was found by tracing the fan-in of a register's D pin, and its function
was matched to the RTL expression by a random simulation of that cone from the
registers and macro outputs that bound it, with counts biased so that borrows
and carries occur.
That simulation was a working script and is not kept in the repository.
The proof is sign-off's equivalence of the changed netlist with the
resynthesized patched RTL, and its RTL check, which both pass.

============ ========================= =============================================================================== ==============
Net          Driver                    RTL signal                                                                      Driver at (um)
============ ========================= =============================================================================== ==============
``_022209_`` ``remap13433`` (OA21x2)   ``new_underflow[0]``, an add that debits and borrows, file 0                    97.1, 13.5
``_023162_`` ``remap13387`` (OA21x2)   ``new_underflow[1]``, the same in file 1                                        118.4, 20.5
``_034107_`` ``_067410_`` (INVx1)      ``modify_valid[0]``                                                             96.5, 21.6
``_045065_`` ``_078310_`` (INVx1)      ``modify_valid[1]``                                                             117.6, 22.4
``net13283`` ``rebuffer13583`` (INVx4) the counters' ``reset``, in the copy of its buffer tree with a load nearest g04 125.6, 44.8
``net6801``  ``rebuffer6801`` (BUFx2)  the core registers' ``reset``, from the same tree                               100.4, 44.8
``net2791``  ``rebuffer2791`` (INVx1)  ``reg_wr_data[1]``                                                              83.4, 48.6
``_039549_`` ``_072809_`` (AND2x2)     ``write_new`` with ``reg_wr_addr`` at ``CONTROL``                               69.0, 50.5
``_048307_`` ``_081552_`` (OR3x1)      ``sweep_word`` not equal to ``STATUS``                                          60.5, 54.3
``_048405_`` ``_081650_`` (AND4x1)     ``reg_rd_data[6]`` of 2.1, inverted                                             66.0, 55.6
============ ========================= =============================================================================== ==============

``net6801`` and ``_048405_`` each gain two loads, and the other taps one.
The entry bit ``u_ring_node.send_entry[14]``, which takes ``reg_rd_data[6]`` into
the update queue, moves from 2.1's output inverter ``_081651_`` to the new term.
That inverter stays in place with no load.
Bit 6 is live in other words, so the ring node's copy of it exists and no
ring-domain spare is used.
A ring flop fed from the core's sticky register would be an unsynchronized
crossing.

Three core groups give the seven spares:

===== ========== ================================================= =========================================
Group Spare      Function                                          Inputs
===== ========== ================================================= =========================================
g04   ``aoi22``  ``eco1_underflow_any_n``, no underflow this cycle ``_022209_``, ``_034107_``, ``_023162_``,
                                                                   ``_045065_``
g04   ``nor2_0`` next state of the pulse register, 0 in reset      ``eco1_underflow_any_n``, ``net13283``
g04   ``sdfh_0`` ``u_live_counters.underflow``                     D ``eco1_underflow_pulse_next``
g08   ``ao22``   ``eco1_underflow_keep_n``, bit clear or clearing  QN of ``g08 sdfh_0`` on both A inputs,
                                                                   ``net2791``, ``_039549_``
g08   ``aoi22``  next state of the sticky register                 QN of ``g04 sdfh_0``,
                                                                   ``eco1_underflow_keep_n``,
                                                                   ``net6801`` on both B inputs
g08   ``sdfh_0`` ``u_config_regs.underflow``                       D ``eco1_underflow_sticky_next``
g07   ``oai22``  ``eco1_status_read_6``, ``reg_rd_data[6]``        ``_048307_``, QN of ``g08 sdfh_0``,
                 with the ``STATUS`` term                          ``_048405_`` on both B inputs
===== ========== ================================================= =========================================

The spare flops keep their names, their scan links and their clock, so the
chains are as in 2.1 and each flop's QN also feeds the next flop of its chain.
Dont-touch is lifted from the seven spares and from the tie nets of groups g04,
g07 and g08, whose unused inputs stay on them, and the tie nets get it back
after routing.
The change list holds 47 lines.
Twenty spare inputs are taken off their tie nets and connected to their new
nets (40 lines), the entry pin moves (2 lines), and five spare outputs are
connected (5 lines).
The two flops' QN pins stay on their scan nets.
Sixteen nets of 2.1 and five new ones are routed.

Timing plan
~~~~~~~~~~~

The underflow is known at the end of the counters' read-modify-write, which
failed by up to 101 ps at 1,070 ps before the closure of the 3733 grade (run
record "Release 1.1 at the LPDDR4X-3733 grade").
The plan starts from 2.1's slack at SS at 1,070 ps in the functional mode, on
the views' extracted wires: +154.1 ps at ``u_live_counters.saturated`` D, +61.3
ps at the write-data pins of file 0 and +49.3 ps at those of file 1.
The borrow nets have no buffered copies, so the taps are the nets themselves,
and the group is the one nearest the file with the less margin.

============================================= ========= ========== ======== =========== ==========
Path, worst through it                        2.1 setup Wire (um)  Estimate Setup after Hold after
============================================= ========= ========== ======== =========== ==========
``_023162_`` to file 1's write data           +49.3 ps  9.5        +45 ps   +44.9 ps    +84.7 ps
``_022209_`` to file 0's write data           +106.4 ps 27.6       --       +87.9 ps    +78.1 ps
Pulse register D, new                         --        9.5, 27.6  +250 ps  +249.1 ps   +52.8 ps
Pulse reset branch, new                       --        10.4       --       +433.0 ps   +188.8 ps
Sticky register D from the pulse, new         --        52         +300 ps  +808.4 ps   +45.2 ps
Sticky clear branch, new                      --        21.5, 37.8 --       +437.2 ps   +110.9 ps
Sticky reset branch, new                      --        1.4        --       +458.9 ps   +174.6 ps
``send_entry[14]`` D from 2.1's bit 6         +229.5 ps 35.5, 20.9 +190 ps  +183.8 ps   +71.4 ps
``send_entry[14]`` D from the sticky bit, new --        54.4, 20.9 --       +741.1 ps   +71.4 ps
``u_live_counters.saturated`` D               +154.1 ps --         +154 ps  +154.0 ps   +75.8 ps
============================================= ========= ========== ======== =========== ==========

Setup is at SS and hold at FF, in the functional mode at 1,070 ps, each the
worst path through the pin named.
The estimates were made before the change from the 2.1 arrivals, the wire from
each tap's driver to the spare's pin and the kit's SS delay of each spare, and
give the least slack expected.
None was made for the file 0 tap, whose 2.1 margin is twice that of file 1, or
for the new reset and clear branches, whose sources are registers far from the
end of a cycle.
The measured columns come from the changed layout on its own extracted wires.
The worst setup path of the block does not pass through the change.
Every new hold path keeps more than the 10 ps kept at FF, so none of the
groups' hold cells is used.
They would go only on the clear and reset branches, never on the D path that
the set shares, since an ``HB4xp67`` costs about 85 ps at SS.

Build and checks
~~~~~~~~~~~~~~~~

``make eco-start`` rebuilds 2.1's final database with the released flow and
starts the change only if the final DEF's digests equal
``views/layout_digest.txt``.
``make eco-change`` applies the change list to a copy, takes the wires off the
touched nets, routes each of them whole with the rest of the routing kept, and
writes the final database, DEF, netlist and GDS as the released flow does.
Because a touched net is routed whole, the taps that lie 30 to 40 um from their
group take new wires up to M7, and the change alters M1 to M7 and V1 to V6, 13
of the 20 layers; M8, M9 and V7 to V9 keep 2.1's shapes.
The routed-block hold stage does not run, and nothing adds, removes, resizes or
moves a cell.
``make eco-views`` writes the change's hand-off views into a folder of their own,
and ``make eco-signoff`` runs both sign-off configurations of the change and
then the project's own scripts on the changed layout.
``make signoff`` runs the release's sign-off and then the change's, so that one
command rebuilds and judges every layout from a clean checkout.

Each grade of the change has its own sign-off configuration
(``signoff/l2p_engine_3733_eco1.toml`` and ``signoff/l2p_engine_eco1.toml``).
Each includes its own locked limits file, with the content of the released
grade's, names the design description of the patched copies
(``design_eco1.json``, ``design_eco1_3200.json``, generated by
``make eco-design``), takes the resynthesized patched RTL as the synthesized
design, and holds a ``[frozen]`` table against 2.1's final DEF with the base
layers, pins and outline kept.
Its own goals hold the cells added, removed, resized and moved at 0.
No allow or inserted entry names a spare, since the equivalence checks pair the
two spare flops with their registers without one.

``make eco-spare-report`` checks every pin of the change list on its listed net
and every other spare as in 2.1, and reports the spares used and the pool left
with its reach.
The 30 um bar holds for 2.1's layout only.
After the change the ``aoi22`` and ``ao22`` spares reach every site within
44.0 um and the ``oai22`` spares within 38.8 um, since g04, g07 and g08 have
none of them left.
``make eco-masks`` reports the metal and via layers whose shapes differ from
2.1's final DEF, the nets rerouted, and the digests of both layouts.

Release 2.3: seven mends, laid out again
----------------------------------------

Release 2.3 mends seven faults of release 2.2 in the RTL and builds the block
again from synthesis, with the outline, pins, macros, floorplan, grid,
constraints and flow settings of release 2.1.
The mends change logic in seven modules and add registers on paths with little
slack, so they are not made in spare cells.
The change of release 2.2 is part of ``rtl/`` and ``tb/`` now.
Its patches, change list, scripts, makefiles, sign-off configurations and views
stay in the tree outside the build and CI, and run at commit baeca9f.

================================== ================================ ===============================================
Fault of release 2.2               Mend                             Test
================================== ================================ ===============================================
A ``core_rst_n`` pulse shorter     ``l2p_reset_control`` keeps the  ``core_reset``: pulses of 4 to 12 edges with
than the quiesce never resets the  request until the core reset     reads outstanding and with the DRAM silent
core                               has been applied
A port takes a request in the      The port readies close on        ``core_reset`` and ``axi_reset``: no ready from
first cycle of the core reset      registers that stay set from     the third edge after the reset falls while it
                                   the request through the reset    is held
Beats written past the end of the  A write of ``JOURNAL_BEATS`` or  ``flush``: the buffer cut from 64 beats to 8
journal after ``JOURNAL_BEATS`` is ``JOURNAL_BASE`` sets both       with both pointers at 25, and moved
lowered                            pointers to 0
Lookups answered from the old      A write of ``MAP_BASE`` clears   ``pages`` and ``errors``: three tables in
table after ``MAP_BASE`` moves     every valid flag of the cache    turn, and a lookup in the first ready cycle
                                                                    after a core reset
The ring's copy of                 The copy takes an update of a    ``ring``: ``JOURNAL_WRITE`` read after single
``JOURNAL_WRITE`` up to 383 ring   valid word whatever its write    writes and bursts during journal traffic
cycles late after a write          count
A waiting head holds back its      A register per port offers the   ``hazards``: every pair of ports, ten requests
whole port                         younger slot while the head      of other LBAs at five edges, same-stream and
                                   waits                            same-LBA order
The ring reset reaches the enable  The enables come from copies of  ``make check-fifo-enable`` on the RTL, in CI
of the register queue's words      the holds registered on the
and write pointer                  queue's own clock
================================== ================================ ===============================================

Timing budgets
--------------

Modes and corners
~~~~~~~~~~~~~~~~~

The block is timed in two modes.
In ``func`` the clocks run as in the table under Clocks, resets and modes, and
``scan_en`` is held at 0.
In ``shift`` both clocks run at 10 ns and ``scan_en`` is held at 1.
Uncertainty is 40 ps for setup and 8 ps for hold on every clock.
Setup and hold must be met in both modes at the slow corner (SS, 0.63 V, 100 C,
maximum RC) and at the fast corner (FF, minimum RC), with 5% OCV derates on
cells and nets.
The block keeps at least 10 ps of hold slack at FF, because the chip's flat
timing can read hold inside a block 4 to 6 ps worse than the block alone.
The flow repairs hold to 10 ps on placement wires after the clock tree, and
pads the routed block to 13 ps on its extracted wires (run records
``runs/2026-12-21-hold-repair.rst`` and ``runs/2026-12-21-hold-recovery.rst``).

Crossings between the clocks, and the asynchronous reset inputs, are bounded by
``set_max_delay -ignore_clock_latency`` of 1,070 ps with the hold check removed,
in both modes of both grades.
The bound is a fixed value, one core period of the 3733 grade, and not the
mode's core period, which is 10 ns in ``shift``.
It meets the bound of each grade (1.07 ns and 1.25 ns).
The crossings are the two asynchronous FIFOs of the ring node, whose Gray-coded
pointers pass through two-flop synchronizers, and the inputs of the reset
synchronizers.

Ports
~~~~~

Every port has a register next to its pin, input or output, so the path inside
the block is one register, a port buffer and a short wire.
The AXI valid outputs add the AND gate of the synchronized ``axi_rst_n``.
The budget outside is the input or output delay.
The budget inside is what is left of the period after it and the setup
uncertainty.
Both count from the mean clock arrival at the registers, so a port register
whose clock arrives away from the mean spends the difference from the budget
inside.

The budgets outside are the same at both grades, because the neighbors' launch
and wire delays do not shrink with the clock, so the shorter period comes off
the budget inside.

================================ ========= ================== ============ ============
Ports                            Clock     Outside            Inside, 3733 Inside, 3200
================================ ========= ================== ============ ============
``m_axi_*``                      core_clk  680 ps             350 ps       530 ps
``commit_*``, ``lookup_*``       core_clk  500 ps             530 ps       710 ps
``relocation_*``                 core_clk  560 ps             470 ps       650 ps
``ring_in_*``, ``ring_out_*``    ring_clk  4.5 ns             5.46 ns      5.46 ns
``scan_*`` in ``func``           its chain half the period    495 ps       585 ps
                                                              (core_clk),  (core_clk),
                                                              4.96 ns      4.96 ns
                                                              (ring_clk)   (ring_clk)
``scan_*`` in ``shift``          its chain 5 ns               4.96 ns      4.96 ns
================================ ========= ================== ============ ============

For example, an AXI output has 1,070 - 680 - 40 = 350 ps from the mean clock
arrival to the pin at the 3733 grade.
The requirements give the scan ports no budget, so they take half the period of
their chain's clock, a choice of this project.
Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output drives 5 fF.

Lookup read cycle
~~~~~~~~~~~~~~~~~

The lookup path has no spare stage, so the SRAM read, bank select, tag compare,
W bypass and entry select share M1, from the SRAM clock to the M2 register.

========================================================= ============
Item                                                      ps
========================================================= ============
Period (3733 grade)                                       1,070
Setup uncertainty                                         -40
SRAM clock to output, 218 ps with the 10% derate          -240
Skew between the SRAM clock pin and the M2 register       -80
5% derates on the unshared clock paths and the logic      -60
Left for logic, wires and the M2 register's setup         650
========================================================= ============

The 650 ps (an estimate, as it rests on the SRAM view; 830 ps at the 3200
grade) hold a 2:1 select in
each channel, about 50 um of wire from each channel to the select between them,
a second 2:1 select, the W bypass select, and the entry select.
The 22-bit tag compare on the tag RAM output and the set's valid bit runs beside
them and feeds only the M2 decision.
The margin is in the wires, which is why the banks form one row with their
selects in the channels.

Other loops
~~~~~~~~~~~

The fill-point update of back-to-back commits to one stream, spill included, is
a one-cycle loop in I1.
It adds the length to the fill point, compares the sum with 1,024, and selects
the next page or the next run, all inside the packer's registers.
The counter read-modify-write reads a register file in one cycle and adds,
saturates and writes in the next.
Its forwarding path covers the one result not yet written, so the add never
waits for the SRAM.

Closing at the 3733 grade
-------------------------

The LPDDR4X-3733 grade runs ``core_clk`` at 1.070 ns, the controller's half-rate
clock at tCK 0.535 ns.
The die, the pins, the nine macros, the in-flight table and every latency of
the interface document stay as they are, and so do the budgets outside the
ports, the uncertainty, the derates and the limits on insertion, skew, SLVT
share and IR drop.
The shorter period therefore comes off the logic inside the block and off the
budget inside each port.
Two further bars follow the clock: the crossing and reset bound of 1,070 ps in
every mode, and the port-register skew bar of 5% of the period, 53.5 ps.

The plan rests on measurements, not estimates.
The routed layout of release 1.1 timed at 1,070 ps failed by 132 ps at SS, with
1,834 endpoints failing (run record ``runs/2026-12-21-3733-start.rst``).
Each group of failing paths has a fix at its cause:

================================= ======== ======== ========================================================
Group (1.1 layout at 1,070 ps)    Failing  Worst    Fix
================================= ======== ======== ========================================================
Register to register, and to and  1,485    -118 ps  Synthesis and repair aimed at 1,070 ps. The 1.1 netlist
from SRAM pins (in-flight table,                    was mapped and sized for 1,250 ps: its adders and
packer, live-byte counters, cache                   compares are the slower forms, and repair stopped once
pipe)                                               1,250 ps was met.
``m_axi_awready`` and             316      -132 ps  The same, since the handshake logic in front of the slot
``m_axi_wready`` into the AXI                       registers and the write address and data clock gates is
manager                                             three gates deep once it is mapped for the period. The
                                                    routed block's hold cells at these inputs are taken only
                                                    where setup at SS pays for them with 30 ps to spare.
Request ports into the same-LBA   30       -110 ps  The same. The search is a 32-bit compare against four
search of the intake                                registered slots and the other ports' arrivals, about
                                                    five levels of logic when mapped for the period.
AXI reset synchronizer to the     3        -66 ps   The same. Repair aimed at 1,070 ps gives the AND gates of
AXI valid outputs                                   the valid outputs a short branch of the reset net.
================================= ======== ======== ========================================================

No register stage is added, on the hit path or anywhere else, and the RTL does
not change: with the flow pointed at 1,070 ps, setup and hold are met in both
modes at every corner on the layout's extracted wires (figures on SRAM paths
are estimates, as the SRAM views are typical only).
No useful skew is added.
The one early clock on port registers is that of release 1.1: the clock gates
of the AXI read-data registers take their clock a stage nearer the root, for
hold at those inputs.
The move is kept only if sign-off's clock check finds every port register
within 53.5 ps of the mean arrival at every corner.
The routed block's hold padding takes a cell at an end only where setup at SS
pays for it with 30 ps to spare, so an AXI handshake input with less setup
slack keeps the hold that the layout gives it.

Two changes that the measured paths suggested were tried together and left
out, because the layout closed without them and the pair made it worse (run
record ``runs/2026-12-21-3733-start.rst``): a copy of the AXI reset
synchronizer's last stage for the valid outputs, and plain multiplexers in place
of the clock gates of the AXI write address and data registers.
With both, the worst slack at SS fell from +12.6 ps to +3.7 ps, on the path
from ``m_axi_wready`` through the buffer tree of the 334-bit enable.

The cost of closing at 1,070 ps, against release 1.1 on the same outline, is in
cells, repair buffers and power, and the closure notes give it by kind.
The power at the 3733 grade is higher mostly by the clock.

Sign-off
--------

There is one level, ``l2p_engine``, signed off with the installed ``signoff``
command against the limits of this specification, once for each speed grade:
the same layout and views are judged at 1.070 ns against the 3733 grade's
limits and at 1.25 ns against the 3200 grade's, each run whole.
The block has no hardened sub-block, so the check of flat timing across a
hierarchy does not apply.
Sign-off runs the testbench on RTL and netlists, coverage and mutants,
equivalence, clock-domain crossings, timing in both modes at both corners,
electrical rules, placement, routing, the power grid, static IR drop, DRC and
LVS.
For ASAP7, DRC and LVS may show no class of error beyond a stock block's.

The project's own scripts check the rest:

=============================== ===============================================================
Check                           Pass condition
=============================== ===============================================================
Scan shift                      On the final netlist, a pattern shifted through each of the
                                eight chains at the shift clock comes out after the chain's
                                length, complemented when the length is odd
Four-state reset                In a short four-state simulation from unknown state, no
                                valid, ready or ``m_axi_wlast`` output is unknown after reset
Insertion delay and skew        Within the caps under Clock tree
SLVT share                      SLVT cells are at most 25% of the cells
Withdrawn shape                 No ``fakeram7_256x256`` in the netlist or the GDS
Utilization                     Measured as under Floorplan on the placed design, within
                                five points of the 53% that sizes the outline
Spare cells                     Every kind within 30 um of every core row site, each spare as
                                planned (cell, place, held inputs, open outputs), area at most
                                2% of release 2.0's cell area
Layout digest                   Digests of the final DEF's components, wires and grid, equal
                                to the committed ones where those are committed
Floorplan                       Pin sides, macro orientation, keep-outs and halos, eight
                                chains, and no signal above M7, on the placed design
Hand-off views                  The views agree with each other and with each grade's limits
=============================== ===============================================================

Hit latency and the sustained rates are goals that sign-off reads from the
testbench's figures.
CI runs the lock, design and bench checks at the 3733 grade, the flow through
global placement with the early sign-off of that grade on the placed design and
the floorplan check, and the equivalence of that netlist with the RTL.
Until a whole run passes, every miss stands in the pending list with its
figure.

Verification
------------

The reference model and the self-checking testbench are written from the
interface document alone, not from the RTL.
The model predicts each response, the map segments, header records and
journal beats written to DRAM, the counters and the register values.
The testbench drives the three request ports and the ring, models the DRAM with
random read and write latencies, at most 40 and 24 cycles in the workload run, and with injected
errors, and checks every protocol rule of the interface document at the pins.

The runs and what each covers are listed in the testbench's own README.
They are ``workload`` (the sustained lookup and commit phases, which also give
the activity for power), ``hazards``, ``pages``, ``errors``, ``flush``,
``core_reset``, ``axi_reset``, ``ring`` and ``random`` with three seeds.

The workload run prints ``FIGURE hit_latency_cycles``, the worst hit latency in
its lookup phase, and ``FIGURE lookup_cycles_per_op`` and
``FIGURE commit_cycles_per_op``.
The limits hold them to 6, 1.0 and 2.0.
The design gives five cycles of hit latency, one lookup a cycle and one commit
every two cycles.

Before the RTL of the in-flight table and the map cache, two Murphi models
check their ordering, fill, writeback and replay rules at the smallest size at
which requests collide, three in-flight entries with two LBAs in one set.
The message model lets DRAM reorder reads and writes and includes failed reads
and writes, the retries and the sticky error.
The pipeline model follows I1 to W cycle by cycle with the bypass, the I1 hold
and parking.
Both check ownership of each set, the data that every request reads, the order
of requests of one LBA, and deadlock.
Their sizes, their properties and what they leave out are in the protocol
models document.
``make model`` runs them outside CI.
