Buckthorn-L2P interface
=======================

This document describes what you see at the pins and registers of ``l2p_engine``.
It is written so that you can build a testbench or a driver from it alone.
Internal structure is in the specification, and nothing here depends on it
except the latencies stated below.

The block maps a 4 KiB logical block (LBA) to a flash page, an offset in
16-byte units and a compressed length.
It keeps a 1,024-entry cache of the map, whose home is a table in DRAM, and it
places compressed blocks back to back into eight open pages, one for each
stream.
The controller holds two copies of the block and steers each LBA to one of
them; the LBA on these ports is already the copy's own LBA, so every bit is
significant.

Clocks and resets
-----------------

============== === ============ =================================================
Port           Dir Description
============== === ============ =================================================
``core_clk``   in  Core         clock, 1.070 ns or 1.25 ns by grade, 100 MHz in scan shift
``core_rst_n`` in  Core         reset, active low, asynchronous
``axi_rst_n``  in  Interconnect reset, active low, asynchronous
``ring_clk``   in  Register     ring clock, 100 MHz, asynchronous to ``core_clk``
``ring_rst_n`` in  Ring         reset, active low, asynchronous
============== === ============ =================================================

Every port except the ring ports and ``scan_*`` is sampled and driven on the
rising edge of ``core_clk``.
The ring ports belong to ``ring_clk``.
Each reset is synchronized inside the block, so a reset takes effect two to
three clock edges after it is asserted, and ends three edges after it is
released.
A core reset alone begins with a quiesce, and the core is reset only when that
is over (see Resets).

Drive ``axi_rst_n`` low whenever the AXI interconnect or the DRAM controller is
reset, including at power-up.
While it is low, ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_arvalid`` are
low without waiting for a clock, and the whole core is held in reset.
``core_rst_n`` alone resets the core while the interconnect keeps running; the
block then first quiesces its AXI manager, as described under Resets.

Request ports
-------------

Every port is a valid/ready pair with the usual rule: a transfer happens on a
rising edge where both are high, valid must not drop and the data must not
change until the transfer happens, and ready may change at any time.
The block raises a response valid without waiting for the response ready, so
you may hold a response ready low until you see the valid.
A port's ready is low through a core reset and the clearing after it (see
Resets), and while the table of requests in flight is full.

Commit port (east edge)
~~~~~~~~~~~~~~~~~~~~~~~

A commit places one compressed block into a stream's open page and maps the LBA
to it.

===================== === ===== ======================
Port                  Dir Width Description
===================== === ===== ======================
``commit_valid``      in  1     Request valid
``commit_ready``      out 1     Request ready
``commit_data``       in  64    Request fields, below
``commit_resp_valid`` out 1     Response valid
``commit_resp_ready`` in  1     Response ready
``commit_resp_data``  out 49    Response fields, below
===================== === ===== ======================

=========== ======= =============================================================
Bits        Field   Meaning
=========== ======= =============================================================
[31:0]      lba     Logical block
[39:32]     size    Compressed length in 16-byte units, minus one (1 to 256 units)
[42:40]     stream  Open stream, 0 to 7
[55:43]     --      Ignored
[63:56]     tag     Returned in the response
=========== ======= =============================================================

The commit response:

=========== ======= =============================================================
Bits        Field   Meaning
=========== ======= =============================================================
[27:0]      page    Page where the block starts
[37:28]     offset  Offset in that page, in 16-byte units
[40:38]     status  Status code, see Status codes
[48:41]     tag     The request's tag
=========== ======= =============================================================

The page and offset are valid whenever a location was assigned, which is the
case for status done and for status AXI error after a failed fill (see Errors).
They are zero otherwise.

Lookup port (east edge)
~~~~~~~~~~~~~~~~~~~~~~~

===================== === ===== =============================================
Port                  Dir Width Description
===================== === ===== =============================================
``lookup_valid``      in  1     Request valid
``lookup_ready``      out 1     Request ready
``lookup_data``       in  40    [31:0] lba, [39:32] tag
``lookup_resp_valid`` out 1     Response valid
``lookup_resp_ready`` in  1     Response ready
``lookup_resp_data``  out 58    [46:0] map entry, [49:47] status, [57:50] tag
===================== === ===== =============================================

A lookup returns the map entry of its LBA.
The entry is all zeros when the status is not done.

Relocation port (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A relocation moves a block that garbage collection has copied.
It is applied only if the map entry still equals the expected old location, so
a host commit to the same LBA always wins.

========================= === ===== ========================
Port                      Dir Width Description
========================= === ===== ========================
``relocation_valid``      in  1     Request valid
``relocation_ready``      out 1     Request ready
``relocation_data``       in  128   Request fields, below
``relocation_resp_valid`` out 1     Response valid
``relocation_resp_ready`` in  1     Response ready
``relocation_resp_data``  out 11    [2:0] status, [10:3] tag
========================= === ===== ========================

=========== =========== =========================================================
Bits        Field       Meaning
=========== =========== =========================================================
[31:0]      lba         Logical block
[59:32]     old_page    Expected page
[69:60]     old_offset  Expected offset
[97:70]     new_page    New page
[107:98]    new_offset  New offset
[115:108]   size        Compressed length minus one, for both locations
[119:116]   --          Ignored
[127:120]   tag         Returned in the response
=========== =========== =========================================================

The relocation is applied when the current map entry is valid and its page,
offset and size equal ``old_page``, ``old_offset`` and ``size``.
It then writes the entry {valid, new_page, new_offset, size}.
Otherwise nothing changes and the status is relocation rejected.

Map entry
~~~~~~~~~

The map entry is 47 bits wide. In DRAM and in the cache it is the low part of a
64-bit word whose upper 17 bits are ignored when read.
The block writes them as zero in an entry that it changes, and writes the other
entries of a segment back as it read them.

=========== ======= =============================================================
Bits        Field   Meaning
=========== ======= =============================================================
[27:0]      page    Flash page (16 KiB)
[37:28]     offset  Start in the page, in 16-byte units (0 to 1,023)
[45:38]     size    Compressed length minus one, in 16-byte units
[46]        valid   The LBA is mapped
=========== ======= =============================================================

A block spills into page + 1 when offset + size + 1 is more than 1,024.
Its first part then has 1,024 - offset units and its second part the rest.

Page numbers count modulo 2\ :sup:`28` in a run, a spill and the counter
window alike, so page 0 follows page 2\ :sup:`28` - 1.
Every DRAM address that the block forms is taken modulo 2\ :sup:`40`.

Status codes
~~~~~~~~~~~~

===== ===================== =====================================================
Code  Name                  Meaning
===== ===================== =====================================================
0     done                  The request took effect
1     relocation rejected   The map entry did not equal the expected location
2     LBA out of range      lba is not less than ``LBA_COUNT``; nothing changed
3     no page run           The stream has no page left; nothing changed
4     AXI error             A DRAM access failed, or the sticky error is set
===== ===================== =====================================================

Ordering and latency
~~~~~~~~~~~~~~~~~~~~

Responses on one port can come out of request order: a request that misses the
cache waits for DRAM while later ones go on.
Use the tag to match them.

Requests to one LBA take effect in the order in which the block accepted them,
over all three ports, including requests that wait in a port register after
they were accepted.
A lookup returns the entry left by every commit and relocation of the same LBA
that was accepted before it, and by none that was accepted after it.
Requests accepted on different ports in the same cycle are ordered by the
block's round-robin arbiter, and you must accept either order.
Requests to different LBAs are independent, whether or not they share a cache
set, a page or a counter, and their responses can come in any order.

Commits to one stream are given their locations in the order of acceptance.

When a lookup hits in the cache and nothing else contends, its response valid
is first sampled high five rising edges after the edge at which the request was
accepted.
A hit keeps this latency at one lookup every cycle.
A commit or relocation that hits writes its map bank (LBA bits [3:2]) as it
leaves the pipeline, and a request of the same bank accepted three cycles after
it waits one cycle for that write, so it answers after six rising edges.
This holds whether or not the two requests share an LBA.

A request accepted while an older request of the same LBA is still in the
block is not slowed by it when the older request hits.
With both hitting and nothing else contending, the younger request's response
valid is first sampled high five rising edges after its own acceptance, or six
when it meets the bank write above, so repeated lookups of one LBA keep one
lookup a cycle.
Requests of other LBAs that meanwhile wait for DRAM do not change this.
When the older request misses, the younger one waits for it, and with nothing
else contending its response valid is first sampled high at most eight rising
edges after the older request's.
Commits and relocations together enter the pipeline at most once in any two
cycles, and with hits and no contention they sustain that rate.
A commit or relocation that hits and enters the pipeline at once answers after
five rising edges, like a lookup.
When commits alone are offered every cycle, each waits in its port register
for the two-cycle spacing, and once that register has filled, each response
valid is first sampled high seven rising edges after its acceptance.
A miss adds the DRAM read latency and about ten cycles.

A response waits in the block while its ready is low.
The block holds four responses per port behind the response register and stops
issuing requests of that port into its pipeline while they are full.
Four in-flight entries are kept for each port, so a port whose responses are
not taken cannot fill the table.
A request of another port waits for it only when it shares an LBA with a waiting
request of that port, or when it needs the same cache set as a lookup whose fill
has returned while its response queue was full.

A request that waits in its port register for an older request of its LBA in
another port does not hold back the younger requests of its own port.
A younger request in the same port register may go first when its LBA differs
from every older waiting request of its port and, for a commit, its stream
differs as well.
Requests of one port to one LBA keep their order.
So while a lookup waits for a commit of its LBA that is held (response queue
full, or journal full), lookups of other LBAs are answered at hit latency, and
the same holds for every pair of ports.
The port register has two slots, so while one request waits this way the port
takes at most one request every two cycles, and a commit of the waiting
commit's stream waits too.
When a second request of the port must wait as well, the port register is full
and the port stops taking requests until one of them can go.

The sustained rates above assume that the DRAM answers a read within 40 cycles
and a write (address to response) within 24 cycles, which is 42.8 ns and
25.7 ns at the LPDDR4X-3733 grade (1.070 ns) and 50 ns and 30 ns at the 3200
grade (1.25 ns).
The block keeps up to eight writes outstanding.

Commit in detail
~~~~~~~~~~~~~~~~

A stream writes the pages of a page run in order.
Firmware gives each stream its next run through the registers ``RUN_START`` and
``RUN_PAGES``; the stream takes it when its current run ends, or at its first
commit.
A stream's fill point starts at offset 0 of the run's first page.

A commit of L = size + 1 units is placed as follows, where p is the open page
and f its fill point:

1. If f + L is at most 1,024, the block goes to (p, f) and f grows by L.
2. Otherwise, if p is not the last page of the run, the block goes to (p, f)
   and spills into p + 1. Page p closes, p + 1 opens with f = f + L - 1,024.
3. Otherwise, page p closes and the stream takes its next run. The block goes
   to offset 0 of the new run's first page, and f = L.
   When no next run has been given, the status is no page run, page p stays
   closed, and later commits of the stream return no page run until a run is
   given.

A stream with no open page takes its next run at the commit that needs it, not
before.
A run is given by a write of a value other than 0 to ``RUN_PAGES``\ n, which
latches it together with the value of ``RUN_START``\ n at that moment.
A later such write before the run is taken replaces it.

Page p also closes when f reaches exactly 1,024, and when its 32nd header
record is written.
The next commit then opens the next page of the run, or the next run when
that page was the last.

A commit is checked in this order: an LBA out of range ends with status 2, the
sticky error with status 4, and a stream without a page with status 3.
None of these moves the fill point or writes a header record, and their page and
offset read zero.
Every other commit is given a location and writes a header record for its page
(see DRAM layout), even if it later ends with AXI error because its fill failed.
When its status is done, it has also written the map entry, moved the live-byte
counters and written a journal record.

The old map entry's pages are debited first, by its length split as for a
spill, and then the new location's pages are credited.
A page that counts 40 units and is debited 100 and credited 50 by one commit
therefore ends at 50.
Nothing is debited when the old entry is not valid.
A relocation does the same with the expected and new locations.
A rejected relocation changes no counter.

DRAM layout and the AXI manager (north edge)
--------------------------------------------

The AXI4 manager has a 256-bit data bus, a 40-bit address and a 6-bit ID.
Every transaction is one beat of 32 bytes: AxLEN, AxSIZE and AxBURST are not
brought out and take their AXI4 defaults (one beat, the full bus width, INCR).

================= === ===== ===================================================
Port              Dir Width Description
================= === ===== ===================================================
``m_axi_awvalid`` out 1     Write address valid
``m_axi_awready`` in  1     Write address ready
``m_axi_awid``    out 6     Write ID, 0 to 7
``m_axi_awaddr``  out 40    Write address, 32-byte aligned
``m_axi_wvalid``  out 1     Write data valid
``m_axi_wready``  in  1     Write data ready
``m_axi_wdata``   out 256   Write data
``m_axi_wstrb``   out 32    Byte strobes
``m_axi_wlast``   out 1     Always high
``m_axi_bvalid``  in  1     Write response valid
``m_axi_bready``  out 1     Write response ready
``m_axi_bid``     in  6     Write response ID
``m_axi_bresp``   in  2     OKAY (0) or EXOKAY (1) pass, SLVERR and DECERR fail
``m_axi_arvalid`` out 1     Read address valid
``m_axi_arready`` in  1     Read address ready
``m_axi_arid``    out 6     Read ID, the in-flight entry
``m_axi_araddr``  out 40    Read address, 32-byte aligned
``m_axi_rvalid``  in  1     Read data valid
``m_axi_rready``  out 1     Read data ready
``m_axi_rid``     in  6     Read ID
``m_axi_rdata``   in  256   Read data
``m_axi_rresp``   in  2     As ``m_axi_bresp``
================= === ===== ===================================================

Reads use IDs 0 to ``INFLIGHT_ENTRIES`` - 1, and at most one read is
outstanding with each ID.
Writes use IDs 0 to 7, and at most one write is outstanding with each ID, so
responses may come back in any order.
The block presents a write's data beat in the same cycle as its address, never
earlier, and the interconnect may take the beat first.
The block never reads a segment while a write of that segment is outstanding.

Map segments
~~~~~~~~~~~~

The map in DRAM is an array of 64-bit entries, one for each LBA, starting at
``MAP_BASE``.
The block reads and writes it in segments of four entries (32 bytes): the
segment of an LBA is at ``MAP_BASE`` + lba[31:2] x 32, and entry lba[1:0] is
bytes 8 x lba[1:0] to 8 x lba[1:0] + 7, little-endian.
A segment is read when a request misses the cache, and written back, with all
strobes set, when a changed segment leaves the cache or at a flush.
Firmware fills the table before use; a table of zeros maps nothing.
A write of ``MAP_BASE_LO`` or ``MAP_BASE_HI`` makes every segment in the cache
not valid and writes none back, so the next request of each segment reads it
from the new table.

Header records
~~~~~~~~~~~~~~

Each page has 32 header slots of 64 bits in DRAM at ``HEADER_BASE`` + page x 256
+ slot x 8.
Slot k holds the k-th block that starts in the page.

=========== ===========================================================
Bits        Field
=========== ===========================================================
[31:0]      lba
[41:32]     offset
[49:42]     size
[50]        spill: the block continues in page + 1
[63:51]     zero
=========== ===========================================================

The records are written in groups of four: slots 0 to 3 as one beat once slot 3
is filled, and so on.
When a page closes with a group partly used, that group is written with strobes
only on its used slots.

Journal
~~~~~~~

Every commit and relocation that ends done adds a 64-bit record to a circular
buffer of ``JOURNAL_BEATS`` beats at ``JOURNAL_BASE``.
Beat w is at ``JOURNAL_BASE`` + w x 32 and holds four records, the oldest in
bytes 0 to 7.

=========== ===========================================================
Bits        Field
=========== ===========================================================
[31:0]      lba
[59:32]     new page
[61:60]     kind: 1 commit, 2 relocation, 0 padding
[63:62]     zero
=========== ===========================================================

The offset and size of a commit are in its page's header record.
The block writes a beat only when it holds four records, or at a flush, which
pads the last beat with zero records.
Beats may be written out of order, and ``JOURNAL_WRITE`` moves past a beat only
when it and every earlier beat have had an OKAY response.
A beat is sent only while beats sent + 1 differs from ``JOURNAL_READ`` modulo
``JOURNAL_BEATS``, counting the beats sent but not yet answered, so the buffer
never overflows.
Meanwhile the block holds further records, up to 128 in its own memory, four in
a register and a beat of four waiting to be sent.
Every commit and relocation reserves room for its record when it enters the
pipeline.
Without room, it waits in its port register, and the port stops accepting once
that register is full.
Lookups of other LBAs go on meanwhile.
With ``JOURNAL_READ`` left in place, a journal that starts empty takes the
records of 4 x (``JOURNAL_BEATS`` - 1) + 136 commits and relocations before the
next one waits.
Firmware moves ``JOURNAL_READ`` on as it consumes beats.
A write of ``JOURNAL_BEATS``, ``JOURNAL_BASE_LO`` or ``JOURNAL_BASE_HI`` sets
``JOURNAL_WRITE`` and ``JOURNAL_READ`` to 0, so the buffer of the new size and
place is written from its first beat.

Errors
~~~~~~

A read that fails installs nothing. The request that issued it ends with AXI
error; other requests that waited for it are served again from the start and
read the segment themselves if they still miss.

A write that fails is sent again up to three times with its data kept.
Only one writeback is outstanding at a time.
The journal's write pointer does not pass a beat that has not been written.
When the fourth attempt fails too, the block sets the sticky error bit in
``STATUS``.
From then on, every commit and relocation ends with AXI error and changes
nothing, lookups go on, and a lookup that misses ends with AXI error when its
segment is the one whose write failed or when it would have to evict a changed
segment.
Only a core reset clears the sticky error.
A flush runs and ends while it is set, and leaves it set.

Register ring (west edge)
-------------------------

================== === ===== ===========
Port               Dir Width Description
================== === ===== ===========
``ring_in_valid``  in  1     Flit valid
``ring_in_data``   in  32    Flit
``ring_out_valid`` out 1     Flit valid
``ring_out_data``  out 32    Flit
================== === ===== ===========

The ring is a daisy chain of nodes on ``ring_clk``.
Every flit that enters at ``ring_in`` leaves at ``ring_out`` exactly two ring
clock cycles later: a flit sampled at edge k is driven after edge k + 2.
The node never stalls the ring and has no identity strap.

A packet is two flits on consecutive cycles, a header and a data flit.

=========== ============= ============================================================
Bits        Field         Meaning
=========== ============= ============================================================
[15:0]      address       Register word address
[17:16]     status        In responses: 0 OK, 1 retry, 2 no such register
[29:24]     hops          In requests: nodes still to pass
[30]        write         1 write, 0 read
[31]        request       1 request, 0 response
=========== ============= ============================================================

Bits [23:18] are copied through.
A node that receives a request with hops not zero passes it on with hops less
one.
Framing starts at the first valid flit after the ring reset ends, which must be a
header, and alternates from there; the ring's master sends nothing across a ring
reset.
A node that receives a request with hops zero answers it in the same two slots:
the header leaves as a response (request cleared, status set, everything else
kept) and the data flit leaves carrying the read data, or the write data
unchanged.
Responses and flits without ``ring_in_valid`` pass unchanged.

A read is answered from a copy of the registers kept in the ring domain.
Each word of the copy is valid or not.
A read of a word that is not valid gets status retry.
The core sends the 32 words to the copy in turn, one word each ring cycle, so a
value that changes in the core is in the copy within 40 ring cycles, whether or
not writes are queued.

A write gets status OK when it has been queued for the core, which applies it
within about ten ring cycles.
It gets retry when the queue (four writes) is full or the core is in reset.
A write to a read-only register, or to an address not in the map, gets status 2
and changes nothing; so does a read of an address not in the map.

When a write is queued, the word written and the words ``STATUS``,
``RUN_STATUS`` and ``COUNTER_DATA`` become not valid until the core has applied
that write and sent their values again.
A write of ``JOURNAL_BEATS``, ``JOURNAL_BASE_LO`` or ``JOURNAL_BASE_HI`` makes
``JOURNAL_WRITE`` and ``JOURNAL_READ`` not valid as well.
A write leaves the validity of every other word as it is.
A read after an OK write therefore never shows a value from before the write:
it gets retry until the new value is there.
While the core runs and no other write is queued, a read of a word that the
write made not valid, whose header is sampled at ``ring_in`` 42 or more ring
cycles after the write's header, gets status OK.

Registers
~~~~~~~~~

Addresses are word addresses. Every register is 32 bits; bits not listed read as
zero and are ignored on write.

======= =================== ====== ========== ==================================================================================================================================
Address Name                Access Reset      Fields
======= =================== ====== ========== ==================================================================================================================================
0x00    ``STATUS``          RO     0          [0] clearing, [1] flush busy, [2] sticky error, [3] counter saturated, [4] journal full, [5] commits held (flush, or journal full), [6] count underflow (release 2.2 on)
0x01    ``CONTROL``         WO     --         [0] start flush, [1] clear counter saturated and count underflow
0x02    ``MAP_BASE_LO``     RW     0          [31:5] address bits 31:5
0x03    ``MAP_BASE_HI``     RW     0          [7:0] address bits 39:32
0x04    ``HEADER_BASE_LO``  RW     0          [31:5] address bits 31:5
0x05    ``HEADER_BASE_HI``  RW     0          [7:0] address bits 39:32
0x06    ``JOURNAL_BASE_LO`` RW     0          [31:5] address bits 31:5
0x07    ``JOURNAL_BASE_HI`` RW     0          [7:0] address bits 39:32
0x08    ``JOURNAL_BEATS``   RW     0x100      [15:0] buffer size in beats, 2 or more
0x09    ``JOURNAL_WRITE``   RO     0          [15:0] next beat to be written
0x0A    ``JOURNAL_READ``    RW     0          [15:0] next beat firmware will read
0x0B    ``LBA_COUNT``       RW     0xFFFFFFFF [31:0] LBAs served by this copy
0x0C    ``COUNTER_WINDOW``  RW     0          [27:0] first page of the counter window
0x0D    ``COUNTER_INDEX``   RW     0          [9:0] counter that COUNTER_DATA shows
0x0E    ``COUNTER_DATA``    RW     0          [15:0] live 16-byte units of page COUNTER_WINDOW + COUNTER_INDEX
0x0F    ``RUN_STATUS``      RO     0          [7:0] next run given and not yet taken, [15:8] stream has an open page
0x10+2n ``RUN_START``\ n    RW     0          [27:0] first page of stream n's next run
0x11+2n ``RUN_PAGES``\ n    RW     0          [15:0] pages in the run. A write of a value other than 0 gives the run, and a write of 0 gives none
======= =================== ====== ========== ==================================================================================================================================

n is 0 to 7, so the map ends at 0x1F.
A write of ``RUN_PAGES`` while bit n of ``RUN_STATUS`` [7:0] is set replaces
the run that has not been taken, unless the value written is 0, which leaves it
in place.
``RUN_START``\ n and ``RUN_PAGES``\ n keep the values written when the stream
takes the run, so only ``RUN_STATUS`` shows whether the run still waits.
A read of ``CONTROL`` returns zero.
Configuration registers take effect for requests accepted after the write has
been applied.
A request is range-checked, and a commit given its location, when it leaves its
port register, so a request accepted before the write that still waits there
may see either value.
Change ``MAP_BASE``, ``HEADER_BASE``, ``JOURNAL_BASE`` and ``JOURNAL_BEATS``
only while the ports are idle (every accepted request has its response, so no
fill is outstanding), nothing is dirty and no journal beat is outstanding, as
after a flush,
so that no request waits across the write.
A write of ``MAP_BASE_LO`` or ``MAP_BASE_HI`` empties the map cache, and a write
of ``JOURNAL_BEATS``, ``JOURNAL_BASE_LO`` or ``JOURNAL_BASE_HI`` sets
``JOURNAL_WRITE`` and ``JOURNAL_READ`` to 0.

Live-byte counters
~~~~~~~~~~~~~~~~~~

Each of the 1,024 pages from ``COUNTER_WINDOW`` on has a 16-bit count of its live
16-byte units.
A page outside the window is not counted.
A write of ``COUNTER_WINDOW`` leaves every count as it is, so firmware writes the
counts of the new window after it.
A count stops at 0 and at 65,535 instead of wrapping, and sets ``STATUS`` [3],
which stays set until firmware writes ``CONTROL`` [1].
A debit that stops a count at 0, because it is larger than the count, also
sets ``STATUS`` [6], on the same clock edge as [3], so that firmware can tell an
underflow (stale counts, for instance after ``COUNTER_WINDOW`` moved) from a
credit past 65,535.
A credit that stops a count at 65,535 sets [3] alone.
A debit that takes a count to exactly 0 sets neither.
A write of ``CONTROL`` [1] clears [3] and [6] together, and a core reset clears
both; when a count stops in the cycle that the clear is applied, the bits stay
set.
``STATUS`` [6] exists from release 2.2 on and reads 0 in earlier releases.
A write of ``COUNTER_DATA`` sets the selected count.
The order between a ring write of a count and the commits that move the same
count is free.

Flush
~~~~~

A write of ``CONTROL`` [0] starts a flush, and ``STATUS`` [1] is set from the
moment the write is queued.
While the flush runs, commits and relocations are not accepted and lookups go
on.
The flush first waits until every commit and relocation already accepted has
taken effect and queued its response, taken or not.
It then writes back every changed segment, closes every open page and writes
the last header group of each page that has records, and writes out the
journal, padding its last beat.
``STATUS`` [1] clears when every one of these writes has had its response.
After the flush each stream opens the next page of its run at its next commit.

Resets
------

A core reset alone (``core_rst_n`` low, ``axi_rst_n`` high) first quiesces the
AXI manager: no new address is sent, a valid already raised stays high with
its payload unchanged until it is taken, and the responses of every outstanding
ID are taken.
The rest of the core is then reset, or after 4,096 cycles (4.38 us at the 3733
grade, 5.12 us at the 3200 grade) if responses stop coming; the block then takes it that the interconnect was reset too, and a
response that comes later is not expected.
A request accepted before ready fell may get its response during the quiesce,
or none, and either is allowed.
The reset discards the cache, including changed segments, the queued responses,
every request in flight, which gets no response, and the header and journal
records that are not yet written to DRAM.
It returns the registers, the streams, the journal pointers and the counters to
their reset values.
After the reset ends, the block clears its counters, which takes about 130
cycles, and only then raises the ready of its request ports.
Every port's ready is low from the third ``core_clk`` edge after ``core_rst_n``
falls until that clearing is over, whether the quiesce ends by the responses or
by its limit.
Firmware issues a flush before a core reset when it can, and rebuilds the
counters through ``COUNTER_DATA`` afterwards.

A reset with ``axi_rst_n`` low does the same without the quiesce, since the
interconnect has forgotten every transaction.

Hold each reset low for at least four edges of its clock.
Once ``core_rst_n`` has been low that long, the quiesce runs to its end and the
core reset follows, however soon ``core_rst_n`` rises.

While the core is in reset or clearing, every ring write gets retry and every
word of the ring's copy is not valid; they become valid once the core has sent
them again after its reset.
During the quiesce the core still runs with its old state, so ring reads and
writes are answered as usual, and what is written then is discarded when the
core reset follows, as is a write answered OK in the last few ring cycles before
the core reset reaches the ring domain.

A ring reset alone leaves the core running.
Writes queued for the core that it has not yet taken are discarded, and every
word of the copy is not valid until the core has sent it again.
Requests on the other ports go on as before.

Scan (west edge)
----------------

============ === ===== =========================================
Port         Dir Width Description
============ === ===== =========================================
``scan_en``  in  1     Shift enable; hold low in functional mode
``scan_in``  in  8     Chain inputs
``scan_out`` out 8     Chain outputs
============ === ===== =========================================

There are eight chains. Chain 7 holds the ring-domain flip-flops and is
shifted by ``ring_clk``; chains 0 to 6 hold the core flip-flops and are
shifted by ``core_clk``.
The chains invert: a scan flip-flop stores the complement of its data and its
scan input.
Shift at 100 MHz on both clocks with ``scan_en`` high.
