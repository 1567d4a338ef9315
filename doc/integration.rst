Buckthorn-L2P integration
=========================

``l2p_engine`` is a hardened block that maps the logical blocks of the SSD to
places in flash pages.
It talks to the DRAM controller over its own AXI4 manager, takes commits,
lookups and relocations on three valid/ready ports, and is configured over the
register ring.
This document tells you how to place it in the controller, bring it up and keep
it running.
The behavior at the pins and registers is defined in the interface document,
which you need beside this one.

Two copies
----------

The controller holds two copies of the block and steers each LBA to one of
them by an interleave bit.
Remove that bit before the request reaches the block, so that each copy sees a
dense LBA of its own in which every bit is significant.
If the bit reached the block inside LBA[9:0], half of each copy's cache would
never be used.

Each copy is a separate ring node with its own registers, so give each its own
map table (``MAP_BASE``, ``LBA_COUNT`` x 8 bytes), its own journal buffer and
its own page runs.
The copies may share ``HEADER_BASE``, because header records are placed by page
and two copies never write the same page as long as their runs are disjoint.
A relocation goes to the copy that owns its LBA, so garbage collection can put
blocks of both copies into one page.
The live byte count of such a page is then the sum of the two copies' counts.

The two AXI managers use the same ID values, so the interconnect must keep them
apart, for instance by adding a port bit to the ID.

Pins and budgets
----------------

================================ ======================= ========= ==============================
Ports                            Edge                    Clock     Input and output delay
================================ ======================= ========= ==============================
``m_axi_*``                      north                   core_clk  680 ps
``commit_*``, ``lookup_*``       east                    core_clk  500 ps
``relocation_*``                 south                   core_clk  560 ps
``ring_in_*``, ``ring_out_*``    west                    ring_clk  4.5 ns
``core_clk``                     south-west corner       --        --
``ring_clk``, ``*_rst_n``        west                    --        asynchronous resets
``scan_*``                       west                    per chain half the clock period
================================ ======================= ========= ==============================

The delays are the part of the period that your side of each port may use, and
they count from the mean clock arrival at the block's port registers.
They are the same at both speed grades, so the block's side of each port gets
180 ps less at the 3733 grade (350 ps on the AXI port at 1.070 ns, 530 ps at
1.25 ns).
The block was timed with every input driven by ``BUFx2_ASAP7_75t_L`` and every
output loaded with 5 fF, and with a minimum delay of zero outside.
A longer wire on your side needs a register or a repeater close to the pin.
The AXI port faces the DRAM controller, and the clock pin sits under that
controller's clock divider.

Clocks
~~~~~~

``core_clk`` is the DRAM controller's half-rate clock: 1.070 ns (about
933 MHz) with LPDDR4X-3733 and 1.25 ns (800 MHz) with LPDDR4X-3200.
One layout serves both, closed at 1.070 ns and signed off at both periods.
The block's clock tree has an insertion delay of 350 ps or less, so that you
can balance it against the DRAM controller's tree.
On the signed-off layout the latest register or SRAM clock pin is reached
283.1 ps after the pin at the slow corner, and the mean arrival at the
registers, from which the port delays count, is 241 ps at SS, 187 ps at TT
and 159 ps at FF at either grade (sign-off of commit 938858b).
The AXI read-data registers are clocked up to 42 ps before that mean at SS,
so that their inputs need less hold padding at a zero minimum input delay.
``ring_clk`` is the register ring's 100 MHz clock, asynchronous to
``core_clk``.
For scan shift, run both pins at 100 MHz with ``scan_en`` high.
Chains 0 to 6 shift on ``core_clk`` and chain 7 on ``ring_clk``, and every chain
inverts.
Keep ``scan_en`` low in functional mode.

Resets
~~~~~~

All resets are active low and asynchronous at the pins, and every register
behind them resets on a clock edge, so keep both clocks running while any reset
is low.
Hold a reset low for at least four edges of its clock.

At power-up:

1. Hold ``axi_rst_n``, ``core_rst_n`` and ``ring_rst_n`` low while the clocks
   start.
2. Release ``axi_rst_n`` and ``core_rst_n`` together, no earlier than the reset
   of the interconnect and the DRAM controller.
3. Release ``ring_rst_n``.
   The ring master sends nothing until the ring reset has ended, and its first
   valid flit is a header.

The block then clears its counters and raises the ready of its request ports.
Until then, ring writes get retry and reads of the block's registers get retry.

Drive ``axi_rst_n`` low whenever the interconnect or the DRAM controller is
reset.
Use ``core_rst_n`` alone only while the interconnect keeps answering, because
the block then waits for the responses of every outstanding transaction before
it resets its core.
Once ``core_rst_n`` has been low for four edges, the quiesce and the core reset
run to their end however soon it rises.

AXI
---

Every transaction is one beat of 32 bytes.
The block brings out no burst length, size, burst type, lock, cache, protection
or QoS signal, so tie them at the interconnect to one beat, the full width,
INCR and your system's defaults.
Reads use IDs 0 to ``INFLIGHT_ENTRIES`` - 1 (0 to 23 as built) and writes IDs 0
to 7, with at most one transaction outstanding on each ID.
Responses may return in any order.
The block never reads a segment while a write of it is outstanding, so the
interconnect need not order a read behind a write to the same address.

The sustained rates in the interface document assume that a read is answered
within 40 cycles and a write within 24 cycles from its address.
Slower answers do not break the block, but commits stall once eight writes are
outstanding, and misses take longer.
A response of SLVERR or DECERR to a write makes the block send it again, up to
three times, and then set its sticky error.

Register ring
-------------

The block is one node of the daisy chain.
It passes every flit on exactly two ring cycles after it arrives, never stalls
the ring, and answers a request in the two slots that the request arrives in.

To reach a node, send a two-flit packet (a header and a data flit on
consecutive cycles) with hops set to the number of nodes that the request must
pass first, which is 0 for the first node after the master.
Every node delays every flit by the same two cycles, so responses come back to
the master in the order of the requests, a fixed number of cycles later.
Bits [23:18] of the header are copied through, and you can use them as a
sequence number.

A response's status is OK, retry or no such register.
On retry, send the same packet again.
A write answered with retry was not queued and changed nothing.
A read answered with retry found its word not valid, which happens after a
write that can change the word, after either reset and while the core is in
reset.
The core applies a queued write within about ten ring cycles, so wait at least
that long before you send the packet again.
An OK answer to a read after a write always shows the written value or a later
one.

Firmware
--------

Bring-up
~~~~~~~~

After each core reset, configure a copy in this order:

1. After a core reset alone, wait 4,096 core cycles and then ten ring cycles
   from the fall of ``core_rst_n``, because what is written during the quiesce
   is lost when the core reset follows it.
   Then read ``STATUS`` until it is answered OK with bit 0 (clearing) low.
2. Write ``MAP_BASE_LO`` and ``_HI``, and ``HEADER_BASE_LO`` and ``_HI``.
   The map table in DRAM must already hold the map. A table of zeros maps
   nothing.
3. Write ``LBA_COUNT`` with the number of LBAs that the copy serves.
4. Write ``COUNTER_WINDOW`` with the first page to be counted.
5. Write ``JOURNAL_BASE_LO`` and ``_HI`` and ``JOURNAL_BEATS`` for the journal
   buffer. These writes set ``JOURNAL_READ`` and ``JOURNAL_WRITE`` to zero.
6. For each stream n, write ``RUN_START``\ n and then ``RUN_PAGES``\ n.
7. Read back what you wrote. An OK read shows that the core has applied the
   write.

A register takes effect for requests accepted after the write was applied, and
a request accepted earlier that still waits in its port register may see either
value, so finish these steps before the compressor, the host command unit and
garbage collection send requests.

Running
~~~~~~~

Keep a next run waiting for every active stream.
When bit n of ``RUN_STATUS`` [7:0] is clear, stream n has no run waiting, and
its commits will end with status no page run once its current run ends.
Write the next run then.

Read ``JOURNAL_WRITE``, consume the beats up to it, skip the padding records
(kind 0), and write ``JOURNAL_READ``.
When the buffer is full, commits and relocations stop at their ports
(``STATUS`` [4] and [5]) until you move ``JOURNAL_READ`` on.
To move or resize the buffer, stop the requests and flush as for a core reset
(steps 1 to 3 below), and only then write ``JOURNAL_BASE`` or
``JOURNAL_BEATS``, because those writes set both pointers to zero.

Read a page's live byte count by writing its index in the window to
``COUNTER_INDEX`` and reading ``COUNTER_DATA``.
``STATUS`` [3] tells you that some count stopped at 0 or at 65,535 and no longer
matches the map.
Change ``COUNTER_WINDOW`` only while commits and relocations are stopped, and
then write every count of the new window.

Core reset
~~~~~~~~~~

A core reset discards the cache with its changed segments, the open pages and
the counters.
Flush first whenever the DRAM still answers:

1. Stop the compressor and garbage collection, and wait for the responses of
   the requests that they have sent.
   Keep consuming the journal meanwhile, since commits wait for its room.
2. Write ``CONTROL`` [0] and read ``STATUS`` until bit 1 (flush busy) is clear,
   again consuming the journal, which takes the flush's last beats.
3. Consume the journal up to ``JOURNAL_WRITE``.
4. Save the 1,024 counts through ``COUNTER_INDEX`` and ``COUNTER_DATA``.
5. Reset the core.
6. Bring the copy up again as above, write the saved counts back, and give
   every stream a new run. The partly used pages of the old runs stay closed.

If the flush cannot run, the changed segments are lost.
Rebuild the map table from the journal and the header records, and the counts
from the map table, before you bring the copy up again.

Hand-off
--------

``make views`` writes the views below into ``build/l2p_engine/views/`` from the
final layout, one corner a session, with the parasitics that OpenROAD extracts
from the routed DEF with each via's resistance.
The abstract and the three timing views are also committed in ``views/``, and
every sign-off checks that a fresh build gives the same files.
The SPEF files of the three corners are equal because ASAP7 has one set of RC
rules.
``make check-views`` checks that all the views give the same ports, that the
fast timing view is faster than the typical one and that faster than the slow
one at every delay, and that the constraints hold the port budgets; the closure
note (``doc/closure.rst``) lists what it reads and gives the signed-off
figures.

=================== ==============================================================
View                Contents
=================== ==============================================================
GDS                 The final layout, merged with the standard cells; the SRAMs
                    are empty cells, since the kit holds no layout for them
LEF                 The abstract, with pins on their edges and layers, signals
                    blocked on M1 to M7, and supply on M8 and M9
Liberty             A timing model for each of SS, TT and FF
Netlist             The final Verilog netlist, scan included
SPEF                The parasitics extracted from the final layout
SDC                 The ``func`` and ``shift`` constraints as timed, with the
                    port delays counted from the built tree
Kit set-up          ``scripts/kit_setup.tcl``, which builds the macro list from
                    the installed kit without ``fakeram7_256x256`` and writes
                    the paths of the kit and the views (see below). Use it at
                    your level too, so that both levels see the same macros
=================== ==============================================================

Spare cells
~~~~~~~~~~~

From release 2.1 the block carries spare cells in its base layers, so that a
logic fix found after the base layers are made needs new metal and via masks
only.
There are 40 groups of 18 cells: two scan flops, NAND2, NOR2 and inverter pairs,
an AOI22, an OAI22, an XOR2, an AO22 as the 2:1 select, a ``BUFx4f``, four hold
cells and a tie cell.
Every site of the block's rows is within 30 um of a spare of each kind, each
bank channel has a group at its middle, and two groups beside the ring node on
the west edge have their flops on ``ring_clk``.
All spares are named ``spare_*``, their inputs are tied low and their outputs
are open.
The spare flops are scan flops on their domain's clock tree and in the chains,
so they count in the chain lengths and clock sinks that the views and the scan
notes give.
The specification's section on spare cells gives the mix, the places and how a
change uses them.
At your level, keep ``spare_*`` out of any netlist clean-up that removes
unloaded cells, and leave the block's metal as the abstract shows it.

Release 2.2
~~~~~~~~~~~

Release 2.2 adds ``STATUS`` [6], count underflow, in seven spares of release
2.1 (groups g04, g07 and g08), with no cell added, removed, resized or moved.
Its base layers are 2.1's, so a chip that has 2.1's base layers takes 2.2 as new
masks for M1 to M7 and V1 to V6 only; M8, M9, V7 to V9 and every layer below
M1 are unchanged.
The final DEF keeps 2.1's components and power digests, and the specification's
section on release 2.2 lists the nets that were routed again.

======================= =================================================== ===================================
View                    Release 2.2                                         Against 2.1
======================= =================================================== ===================================
Abstract                ``views/eco1/l2p_engine.lef``                       equal but for its header
Timing views            ``views/eco1/l2p_engine_SS.lib``, ``_TT``, ``_FF``  new figures, same pins
GDS, netlist, SPEF, SDC ``build/eco1/views/`` (``make eco-views``)          new metal and connections
======================= =================================================== ===================================

Firmware written for 2.1 reads ``STATUS`` [6] as 0 there; from 2.2 a debit that
stops a count at 0 sets it with [3], and ``CONTROL`` [1] clears both.
``make eco-signoff`` rebuilds 2.1's database, applies the change and signs off
2.2 at both grades.

Timing views
~~~~~~~~~~~~

The timing views were written from the ``func`` constraints without the input
driving cells, so that your level adds its own drivers once.
``make view-compare`` times each view against the routed block in the same
corner, both with an ideal clock at the pin, zero port delays, a 10 ps input
slew and 5 fF loads, at 1.070 ns and with ``GRADE=3200`` at 1.25 ns (run on
the layout of commit 938858b).
The setup and hold checks at the inputs agree with the block within 1.0 ps at
every corner and at both periods, and carry the block's 5% derate.
The delays (clock to output and the clock tree paths of ``core_clk``) are
nominal: the block's derated figures are 5% above them for the late value and
5% below for the early one.
Apply your own 5% cell-delay derate to the block's cell at your level, and
none to its checks.

=============================================== ============= ============= =============
Arc, view against block, 1.070 ns               SS            TT            FF
=============================================== ============= ============= =============
Setup slack, ``m_axi_rdata[0]``                 1082.0/1081.1 1087.4/1086.5 1089.9/1089.0
Setup slack, ``commit_data[0]``                 836.3/836.3   922.2/922.2   967.6/967.5
Hold slack, ``commit_data[0]``                  -144.9/-144.9 -126.5/-126.5 -121.2/-121.2
Clock to ``lookup_resp_data[0]``, late          510.0/535.5   361.1/379.1   280.0/294.0
Clock to ``m_axi_wdata[0]``, late               414.0/434.7   308.3/323.6   250.8/263.4
Clock tree path of ``core_clk``, late           260.3/273.3   204.9/215.1   176.0/184.8
=============================================== ============= ============= =============

At 1.25 ns every setup slack of the table is 180.0 ps larger, in the view and
the block alike, and the other rows are the same.
Figures are in ps.
The hold slacks are negative only because this comparison puts the inputs at
the clock pin's edge with no insertion delay in front of them.
The constraints that the views carry hold the specification's port budgets at
the grade's period (``l2p_engine_func.sdc`` at 1.070 ns,
``l2p_engine_func_3200.sdc`` at 1.25 ns): 680 ps on the AXI port, 500 ps on the
commit and lookup ports, 560 ps on the relocation port and 4.5 ns on the ring,
each counted from a reference register at the mean clock arrival, with a
minimum delay of zero.
``make check-views`` passed with the limits of each grade.

The worst path through each port group on the signed-off layout, at SS on the
extracted wires (``make slack-profile``).
The port delays do not change with the period, so each path has exactly 180 ps
more at 1.25 ns; ``make slack-profile GRADE=3200``, which lists the paths under
200 ps, read +197.0 and +192.6 ps for the first and third rows.

========================= ================================================= ========= =========
Ports                     Worst path                                        1.070 ns  1.25 ns
========================= ================================================= ========= =========
AXI inputs                ``m_axi_awready`` to the AXI manager's slot state +17.0 ps  +197.0 ps
AXI outputs               ``m_axi_wdata[74]`` from its register             +86.7 ps  +266.7 ps
Relocation inputs         ``relocation_data[17]`` to the same-LBA search    +12.6 ps  +192.6 ps
Lookup inputs             ``lookup_data[24]`` to the same-LBA search        +42.3 ps  +222.3 ps
Commit inputs             ``commit_data[19]`` to the same-LBA search        +48.5 ps  +228.5 ps
Commit outputs            ``commit_ready``                                  +147.4 ps +327.4 ps
Relocation outputs        ``relocation_ready``                              +121.7 ps +301.7 ps
Lookup outputs            ``lookup_ready``                                  +157.9 ps +337.9 ps
========================= ================================================= ========= =========

The block's static IR drop was analyzed with the block fed at bumps on M9 over
its own area, VDD and VSS alternating on a 35 um grid, and it takes the whole
drop budget.
If you feed it through a grid of your own instead, the two drops add, and the
budget must be shared out between your level and the block.

Kit set-up
----------

The block was built on the ASAP7 kit of OpenROAD-flow-scripts, less the SRAM
shape ``fakeram7_256x256`` that the memory release withdrew.
Your level must read the same kit with the same macro list, and the kit set-up
script gives you both.
It builds the list with ``scripts/macro_list.tcl``, checks it against the
block's SRAM masters, and writes the paths of the kit files and of the block's
views for Tcl and for the shell.

Run ``make kit-setup`` from a checkout of this repository to set up the kit in
``$FLOW_HOME/platforms/asap7``.
To set up another installation, run
``tclsh scripts/kit_setup.tcl [--out DIR] [--build DIR] [--require-views] [KIT]``.
The kit is the folder ``KIT`` if you give one, else ``$PLATFORM_DIR``, else
``$FLOW_HOME/platforms/asap7``.
The results go to ``build/kit/`` unless you name another folder with
``--out``, and ``--build`` names the build folder that ``make views`` wrote to
if it is not ``build/``.

The script prints a table of every file that it looks for, marked present or
missing, and ends with ``kit_setup: PASS`` or ``kit_setup: FAIL``.
It prints one ``ERROR`` line for each problem and exits with 1 when:

- a technology LEF, cell LEF, cell Liberty file or the RC rules are missing
  from the kit,
- an SRAM master of the block has no LEF or no Liberty view in the list,
- the list holds ``fakeram7_256x256``, by file name, as a ``MACRO`` in a listed
  LEF or as a cell in a listed Liberty file, because a kit can ship the shape
  under another file name,
- a committed view is missing and you gave ``--require-views``.

A missing built view is only noted, because ``make views`` writes it from the
final layout.
On a failure the script removes the macro list from its output folder, so that
no flow reads a list that failed the check.

The block uses five SRAM masters in nine instances:

====================== ========= ====================================
Master                 Instances Memory
====================== ========= ====================================
``fakeram7_64x256``    4         Map cache banks
``fakeram7_256x32``    1         Map cache tags
``fakeram_256x64``     1         Page headers
``fakeram7_128x64``    1         Journal
``fakeregfile_128x64`` 2         Live byte counters
====================== ========= ====================================

Each SRAM has one typical Liberty view, which serves every corner.
The kit holds no layout of any SRAM master, so the macros are empty cells in
the block's GDS, and your GDS merge must accept them empty
(``GDS_ALLOW_EMPTY = fake.*`` in OpenROAD-flow-scripts).

The cell Liberty files are named with their dates.
Read exactly these files and no pattern, because the kit also holds
``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407.lib.gz``, which neither the flow nor
sign-off reads.
The script notes every kit file that is a link to another.

The output folder holds ``kit.tcl`` (``set`` commands, to source from Tcl),
``kit.sh`` (``export`` lines, to source from the shell), and the macro list
itself as ``macros.mk`` and ``macros.txt``.
Lists are Tcl lists in ``kit.tcl`` and words separated by spaces in ``kit.sh``.
A view's variable is written even while the view is missing, so check the
table before you use it.

===================== ==========================================================
Variable              Contents
===================== ==========================================================
``L2P_KIT_DIR``       The kit folder
``L2P_TECH_LEF``      The technology LEF
``L2P_CELL_LEFS``     The cell LEFs of LVT, RVT and SLVT
``L2P_CELL_LIBS_SS``  The 15 cell Liberty files of SS (AO, INVBUF, OA, SEQ and
                      SIMPLE for each threshold)
``L2P_CELL_LIBS_TT``  The same files for TT
``L2P_CELL_LIBS_FF``  The same files for FF
``L2P_MACRO_LEFS``    The LEF of every macro in the list (``MACRO_LEFS`` in
                      ``macros.mk``)
``L2P_MACRO_LIBS``    The Liberty view of every macro in the list (``MACRO_LIBS``)
``L2P_SRAM_LEFS``     The LEFs of the block's five SRAM masters
``L2P_SRAM_LIBS``     The Liberty views of the block's five SRAM masters
``L2P_RCX_RULES``     The extraction rules
``L2P_LEF``           The block's abstract, committed in ``views/``
``L2P_LIB_SS``        The block's timing view for SS, committed in ``views/``
``L2P_LIB_TT``        The same for TT
``L2P_LIB_FF``        The same for FF
``L2P_GDS``           The block's GDS, built by ``make views``
``L2P_NETLIST``       The block's netlist, built by ``make views``
``L2P_SPEF_SS``       The block's parasitics for SS, built by ``make views``
``L2P_SPEF_TT``       The same for TT
``L2P_SPEF_FF``       The same for FF
``L2P_SDC``           The block's ``func`` constraints, built by ``make views``
===================== ==========================================================

Status
------

What has been run and signed off so far, with its figures, is in the README.
