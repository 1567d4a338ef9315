Buckthorn-L2P design review
===========================

The plan of ``l2p_engine`` was reviewed against the Buckthorn-L2P block
implementation specification before any design work, by working concrete cases
through it step by step and recomputing its budgets.
The plan was then fixed, reviewed again, changed, and the changed plan reviewed
a third time.
Each table below keeps one review's failing cases, how serious each one is, the
fix now in the specification and the interface document (or the reason for
none), and the testbench run or flow run that covers it.
Bench runs are named as their plusargs (``+test=NAME``).

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 37 15

   * - Ref
     - Case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A lookup of LBA a + 1,024 misses set S and sends a fill. A commit to LBA a
       still hits the old tag and ends done, then the fill overwrites S, so the
       commit is lost while the counters have already moved its bytes.
     - serious
     - A miss marks its set busy, and every later request to that set parks
       until the fill is written, hits included.
     - ``+test=hazards``
   * - O2
     - A commit to (T0, S) writes in W while a request to (T1, S) is in M2. That
       request misses with a victim that lacks the commit and its dirty bit, so
       the change is never written back. The flush walker races the same way.
     - serious
     - Every segment write in W and every fill forwards the segment and the
       set's tag, valid and dirty bits to M1, M2 and the flush walker. The victim
       is taken at the end of M2.
     - ``+test=hazards``, ``+test=flush``
   * - O3
     - A request that read S one cycle before a fill wrote it sees the old tag in
       M2, sends a second fill with a stale victim, and that fill overwrites a
       commit made in between.
     - serious
     - Fill writes are forwarded like W writes, and the busy set parks every
       later request of the set.
     - ``+test=hazards``
   * - O4
     - Two lookups of one LBA arrive on consecutive edges. The second waits for
       the first to finish, answers after nine cycles, and the rate falls below
       one lookup a cycle.
     - serious
     - A request waits only behind an older parked request of its LBA.
       Otherwise it follows in pipeline order and takes older writes from the
       bypass.
     - ``+test=workload``, ``+test=hazards``
   * - O5
     - The spare cycle of hit latency did not exist. With an extra output stage,
       the count from the accepting edge to the sampling edge is six, not five.
     - minor
     - The lookup response register is loaded at the end of M2 next to the east
       pins, the count is defined as five, and no stage may be added.
     - ``+test=workload``
   * - O6
     - A fill address of map base plus set address puts every tag of a set on
       one DRAM beat.
     - serious
     - The fill address is ``MAP_BASE`` + LBA[31:2] x 32.
     - ``+test=hazards``
   * - O7
     - With blocks of 256 units a page closes every four commits. Reading all 32
       slots and sending eight beats costs about nine header RAM cycles and 2.25
       write cycles a commit, more than the two cycles a commit has.
     - serious
     - Only used slots were read and sent, and the journal gathers records in a
       register while its RAM is empty. The second review replaced the header
       part with one-beat group writes (its case 6).
     - ``+test=pages``, ``+test=workload``
   * - O8
     - If the controller's interleave bit lies in LBA[9:0] and reaches the block,
       half of the cache entries are never used.
     - minor
     - The ports carry the copy's own LBA, with the interleave bit removed by
       the controller.
     - ``+test=random +seed=1``
   * - O9
     - Four counters share a 64-bit word, so a whole-word write undoes a
       neighbor's update that is still in the pipe.
     - minor
     - The counter wrapper writes one 16-bit counter under the register file's
       bit mask.
     - ``+test=ring``
   * - L1
     - A core reset alone arrives with reads outstanding on IDs 0 to 31 and a
       header burst partly sent. After the reset a stale read response with ID 0
       fills a new miss of entry 0 with another segment, and the next write's
       data completes the old burst.
     - serious
     - A core reset first quiesces the AXI manager. The ports drop ready, no new
       address is sent, a started write is finished with zero strobes and
       outstanding responses are taken, for at most 4,096 cycles.
     - ``+test=core_reset``, ``+test=axi_reset``
   * - L2
     - A dirty victim's writeback returns SLVERR after its request has ended
       done, and the next lookup refills the old location from DRAM. A failed
       fill was installed as valid.
     - serious
     - A failed fill installs nothing and its issuer ends with AXI error. A
       failed write is sent again up to three times with its data kept, and then
       the sticky error stops commits and relocations. The journal pointer does
       not pass a failed beat.
     - ``+test=errors``
   * - L3
     - Firmware writes two registers back to back. The handshake into the core
       takes about five ring cycles and the node has one data register and may
       not stall the ring, so the second write is lost. During a core reset all
       writes but one are lost.
     - serious
     - Writes cross in an asynchronous FIFO of four entries with Gray-coded
       pointers. A write that finds it full, or the core in reset, gets retry.
     - ``+test=ring``
   * - L4
     - The ring domain is reset while a flush runs. A read of the flush status
       in the first ring cycle after the reset shows idle, and firmware resets
       the core and loses the dirty segments.
     - serious
     - Each word of the ring's copy has a valid bit, cleared by the ring reset
       and set when the core sends the word again. A read of a word that is not
       valid gets retry.
     - ``+test=ring``, ``+test=core_reset``, ``+test=axi_reset``
   * - L5
     - After a core reset alone the counters are zero while the map in DRAM
       still points into the window, so the first debit wraps a 16-bit counter.
     - minor
     - Counters stop at 0 and 65,535 and set a sticky bit, and firmware can read
       and write each one through the ring to rebuild them.
     - ``+test=ring``
   * - B1
     - The drafted limits named ``cmt_*``, ``lkp_*`` and ``rlc_*``, so the
       500 ps and 560 ps budgets matched no port and the constraint check would
       fail.
     - serious
     - The limits name ``commit_*``, ``lookup_*`` and ``relocation_*``.
     - sign-off
   * - B2
     - No port entry gave a driver or a load, and no budget covered the shift
       mode or the scan ports.
     - serious
     - A catch-all entry gives ``BUFx2_ASAP7_75t_L`` and 5 fF. Every budget
       names both modes, and the scan ports get half their clock's period.
     - sign-off
   * - B3
     - A hand-placed trunk to the core's center leaves gated branches
       unbalanced (84 ps of skew was seen on an earlier ASAP7 block with 72 clock
       gates) and adds 50 to 80 ps to a tree of about 300 ps, against the caps
       on skew and insertion.
     - serious
     - The tree builder builds from the pin with M5 clock RC and strong buffers,
       the SRAM clock pins join the register tree after it, and SLVT clock
       buffers are the reserve.
     - clock tree run, sign-off
   * - B4
     - A crossing bound of one core period is 10 ns in shift mode, so a shift
       constraint file that bounds crossings by its own period fails the limit.
     - minor
     - The bound is 1.25 ns in both modes.
     - sign-off
   * - B5
     - A cell ceiling of twice the estimate lets synthesis reach 150,000 cells
       before the size check fails.
     - minor
     - None. The ceiling allows for synthesis settings, which alone move the
       count by half. The size is held by choosing the in-flight depth that
       comes nearest 50,000 instances and by fixing the outline at RTL freeze.
     - sign-off, placement run
   * - B6
     - Skew could be taken from sign-off's register skew figure.
     - minor
     - None. That figure covers registers only, not the SRAM clock pins, so the
       project's own script measures skew over both.
     - clock tree run

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 37 15

   * - Ref
     - Case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A commit parks in M2 to wait for a fill. A younger commit of the same LBA
       was searched in I1 before the older one parked, so it goes on, reaches M2
       just after the fill is written, and takes effect first.
     - serious
     - A request that parks in M2 parks every younger request of the same LBA in
       I1, M0 and M1 behind it.
     - ``+test=hazards``
   * - 2
     - The block shared its reset with the interconnect. When both were reset,
       the interconnect forgot the write addresses it had taken while the block
       still offered their data beats.
     - serious
     - A new input, ``axi_rst_n``, gates the AXI valids at once by its
       synchronized value and resets the core without a quiesce. The quiesce
       runs only for ``core_rst_n`` alone.
     - ``+test=core_reset``, ``+test=axi_reset``
   * - 3
     - A flush wrote back every changed segment and drained the journal, but the
       header records of open pages stayed in the header RAM, so DRAM lacked the
       headers of blocks that were already mapped.
     - serious
     - The flush closes every open page and writes the last partial group of
       each.
     - ``+test=flush``
   * - 4
     - Firmware writes a register and reads it at once. The ring's copy still
       holds the old value and the read returns it.
     - serious
     - A queued write makes the written word and ``STATUS``, ``RUN_STATUS`` and
       ``COUNTER_DATA`` not valid until an update arrives that carries the
       matching count of applied writes.
     - ``+test=ring``
   * - 5
     - After a writeback failed for good, a lookup that missed on that segment
       either refilled the old location from DRAM or waited for ever for the
       writeback buffer.
     - serious
     - Fixed without answering from the buffer. The segment stays in the
       writeback buffer, and in the sticky-error state a lookup that misses on
       that segment, or that would evict a changed segment, ends with AXI error.
     - ``+test=errors``
   * - 6
     - Writing a page's headers at page close could not keep up with one commit
       every two cycles over eight streams, because closes bunch up and each
       needs a burst of header RAM reads and write beats.
     - serious
     - Each group of four records is written as a one-beat write as soon as it
       is complete, the partial group at page close. The 32 slots of a stream
       are used as a ring across pages.
     - ``+test=pages``, ``+test=workload``

Review of the changed plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 37 15

   * - Ref
     - Case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A lookup of LBA a waits in its port register while a commit of LBA a,
       accepted later on the commit port, wins the arbiter and takes effect
       first.
     - serious
     - Port registers keep the order of acceptance, and a request issues only if
       no older request of the same LBA waits in another port register.
     - ``+test=hazards``
   * - R2
     - The tag RAM has one port, and a commit wrote its tag word in W while M0
       read the tag RAM for another request.
     - serious
     - The valid and dirty bits are 512 flip-flops, only fills write the tag
       RAM, and every request is held in I1 while a fill is in M2.
     - ``+test=hazards``
   * - R3
     - A ring or core reset alone left the other side's FIFO pointers and write
       count as they were, so the counts never matched again and the copy stayed
       not valid. Framing after a ring reset was undefined.
     - serious
     - A reset of either domain clears both sides of both FIFOs and both counts.
       Writes acknowledged in the last ring cycles before a core reset are
       discarded. Framing starts at the first valid flit after the ring reset.
     - ``+test=core_reset``, ``+test=axi_reset``, ``+test=ring``
   * - R4
     - A miss took a dirty victim but left its set valid and dirty, so a second
       miss on the set took the same segment again and two writebacks of it were
       outstanding, free to complete in either order.
     - serious
     - A miss clears its set's valid and dirty bits when it takes the victim,
       and one writeback is outstanding at a time.
     - ``+test=hazards``, ``+test=errors``
   * - R5
     - A flush started while accepted commits waited for fills. The walker passed
       their sets first, and the flush ended with those commits' segments still
       changed.
     - serious
     - The flush first waits until no commit or relocation is left in the
       in-flight table, then walks the sets, then closes pages and drains the
       journal.
     - ``+test=flush``
   * - R6
     - Journal room was not reserved for requests already in the pipe, and the
       full test used the answered pointer, so beats sent but not answered could
       overrun the buffer in DRAM.
     - serious
     - A commit or relocation takes a journal credit in I1, and the full test
       counts beats sent.
     - ``+test=random +seed=1``, ``+test=flush``
   * - R7
     - Four write IDs at a write round trip of 40 cycles give 0.1 beats a cycle,
       less than header and journal records need at the full commit rate.
     - serious
     - A write buffer of eight beats uses IDs 0 to 7, and the interface
       document states the assumed DRAM latencies (24 cycles for a write, 40 for
       a read). The header RAM stays at its full port, as the requirements plan
       it.
     - ``+test=workload``
   * - R8
     - Some park reasons had no wake event, so a parked request could sleep for
       ever, and a full response queue on one port could block the other ports.
     - serious
     - A table gives each park reason its wake event. Four in-flight entries are
       kept for each port. A set is busy only while its fill is outstanding, and
       the owner replays right behind the fill.
     - ``+test=random +seed=1``, ``+test=hazards``
   * - R9
     - Replay of the lowest entry first lets wakes on low entries pass a parked
       request in a high entry for ever.
     - serious
     - Replays go oldest first, by an age matrix.
     - ``+test=hazards``
   * - R10
     - The combined rate of commits and relocations was undefined, so a commit
       and a relocation on alternate cycles would need a bank write every cycle.
     - serious
     - Commits and relocations together issue at most once in any two cycles.
     - ``+test=workload``
   * - R11
     - The quiesce changed a write beat whose valid was already raised, and did
       not cover responses that arrive after the timeout.
     - minor
     - Partly fixed. A raised valid keeps its payload. After the 4,096-cycle
       limit the block takes it that the interconnect was reset and expects no
       late response, as the plan assumes, so a late response is not handled.
     - ``+test=core_reset``, ``+test=axi_reset``
   * - R12
     - Several outcomes of the packer and of the status were not predictable:
       when a stream takes a new run, which status wins, and what a flush does
       to open pages.
     - minor
     - A run is latched at the ``RUN_PAGES`` write and taken by the commit that
       needs it, the status precedence is stated, and the flush closes every
       open page.
     - ``+test=pages``, ``+test=errors``, ``+test=flush``

Review of the later changes
---------------------------

Two changes came after the changed plan: the clock gates moved from the RTL into
synthesis, and the last record of each header group is held in a register
instead of the header RAM.
The review of these two changes found the cases below; nothing was simulated
for it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 37 15

   * - Ref
     - Case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A page that closes without a record of its own (the next block does not
       fit in the last page of the run, or a flush) has its last record in the
       RAM already, so a group built only from the held register would carry a
       stale or missing record.
     - serious
     - Each queued group carries a bit that says whether its last record is
       held; a group closed without a record reads all of its records from the
       RAM.
     - ``+test=pages``, ``+test=flush``, which compare every header slot in
       DRAM
   * - C2
     - A clock gate that opens on the write enable alone would keep a register
       with a synchronous reset from being reset.
     - serious
     - None needed: synthesis gates on the whole load condition. Equivalence of
       the placed netlist with the RTL, resets included, is proved in the
       landing check.
     - equivalence in ``make ci``
   * - C3
     - A flush that sent the last group of a page whose fourth record completed
       it would send the group twice, the second time with no copy of the held
       record.
     - minor
     - The flush queues a group only when the page's record count is not a
       multiple of four.
     - ``+test=flush``
   * - C4
     - A flush can report done while a header group handed over before it is
       still waiting for its write response, for example with a DRAM write
       latency of 300 cycles.
     - minor
     - None needed. The flush's wait takes in the packer's count of header
       beats handed over and not yet answered, as well as the journal's and
       the writeback's own. Two flushes with 300-cycle writes, each started
       while eight writes were open, cleared ``STATUS`` [1] only after every
       write was answered.
     - ``+test=flush``
   * - C5
     - A core reset discards header records and journal records that are not
       yet written, which the interface did not list.
     - minor
     - The interface now lists them among what a core reset discards.
     - ``+test=core_reset`` (records before the reset are not checked)

Review of the clock-tree change
-------------------------------

The clock tree changed in two ways after the first layouts: each SRAM got a
clock buffer of its own, fed beside a leaf chosen by arrival, and the tree
moved to SLVT buffers.
The review worked from the requirements, the plan and the kit's Liberty tables;
nothing was run for it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 37 15

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - No ungated leaf lies within 40 um of the clock pins of map banks 0, 1
       and 2, under the AXI band, and the plan gave no fallback. Tapping a
       buffer that feeds the band's clock gates would clock a bank 55 to 92 ps
       ahead of the registers the rule measured.
     - serious
     - The plan now states the fallback, which the flow already had: the four
       nearest ungated leaves are candidates when fewer lie within 40 um, and a
       leaf is a buffer whose net reaches register clock pins only, never a
       clock gate. The banks took leaves 54 to 59 um away, and the routed SRAM
       pins fell inside the register arrivals.
     - clock report, ``runs/2026-12-20-clock-tree.rst``
   * - D2
     - The middle of the register arrivals is not the best aim for an SRAM: its
       inputs need 50 ps of hold at every corner, so an SRAM clocked after its
       launching registers needs more hold buffers on its 1,533 inputs.
     - minor
     - None for now. Hold repair closes the SRAM inputs at the flow's 10 ps
       margin, and utilization stays inside the floorplan check. Aiming each
       SRAM earlier by its own input registers is kept as a reserve.
     - sign-off slack, floorplan check
   * - D3
     - Repair may put the two SLVT buffers that the tree uses on data nets, and
       the plan gave no reason for barring the other SLVT cells.
     - minor
     - The plan now says that repair may use the two buffers and that the share
       check counts them, and gives the reason for the bar: timing closes
       without SLVT and SLVT leaks about six times as much.
     - SLVT share script
   * - D4
     - One macro pin on a 40-register leaf gives 44 ps of slew at the typical
       corner, inside the limit, so slew alone does not justify the SRAM
       buffer.
     - minor
     - The plan now gives the delay as the reason (about 10 ps at the slow
       corner for one pin) and the measured slew of the register files, whose
       two pins took a leaf to 70.7 ps.
     - ``runs/2026-12-20-clock-tree.rst``
   * - D5
     - The lookup read-cycle budget left out the 5% derates, about 30 ps on the
       unshared clock paths and 30 ps on the logic.
     - minor
     - The budget table now has a derate line and leaves 830 ps for logic.
     - sign-off slack
   * - D6
     - The SLVT tree moved the block's clock arrival about 54 ps earlier, and
       the port budgets follow the block's own mean arrival, so no check sees
       the shift against the DRAM controller's clock.
     - minor
     - None here. The DRAM controller's insertion delay is not known to this
       block. The insertion cap is what the block promises, and the
       integration notes give the measured mean arrival.
     - integration notes

Review of the hold recovery
---------------------------

The hold recovery of release 1.1 changes the scan stitching, the clock of the
AXI read-data registers and the cells and margins of hold repair (the
specification's clock tree section).
The review worked from the requirements and the changed plan alone, with
arithmetic on the plan's own figures; nothing was run for it.
It was held after the first three trial layouts (A to C of the run record) and
before the layouts that decided the release.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 37 15

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - H1
     - The clock move of the read-data registers is quoted at SS, while their
       hold shortfall of about 42 ps is at FF, where one buffer stage moves
       about 0.6 times as much (15 to 29 ps). Every one of the 526 ends would
       still be 13 to 27 ps short, which takes at least one cell each, and the
       fill buffer behind the read-data register loses the same time.
     - major
     - Confirmed: with the clock move alone the AXI inputs kept 500 to 800
       hold cells. Each read-data input now gets one hold cell behind its
       port, sized for the worse of its two registers, which serves both. The
       fill buffer paths are among the ten worst hold paths at FF, padded to
       13 ps.
     - ``runs/2026-12-21-hold-recovery.rst`` (trials V2, V3), path report
   * - H2
     - Where the walk climbs back up the tree it joins a branch's earliest
       flop to the next branch's latest. With 10% derate over a path that
       parts near the root and 40 ps of spread, such a link misses the 13 ps
       margin by up to 40 ps, and there is at least one such link per gated
       branch, about 400 in all.
     - major
     - Measured instead of estimated: the routed trials of the tree-ordered
       stitch held 18 to 28 hold cells on scan links, because most climbs
       are between leaves of one buffer or between gated branches under one
       leaf. No lockup latch is needed for the target, and the scan shift
       simulation traces only flops, buffers and inverters.
     - ``runs/2026-12-21-hold-recovery.rst``, scan shift simulation
   * - H3
     - Chains are cut by count, so a cut can fall on a synchronizer's first
       stage, and moving the cut would unbalance two chains.
     - minor
     - The restitch keeps the count: if a chain's last flop is a first stage,
       the nearest earlier flop that is not one takes its place at the end,
       within the same chain.
     - sign-off crossings check
   * - H4
     - The walk starts chain 0 at the latest flops, which may lie far from the
       west-edge scan pins, and the chain ends at the earliest. The scan port
       registers then sit far from their pins and at the extremes of the
       arrivals, which the port-register skew bar also judges.
     - minor
     - Accepted. The scan ports keep their buffers at the pins and half the
       period as budget; the longer wires are timed by sign-off in both modes,
       and the port-register skew is a sign-off figure.
     - sign-off slack and clocks
   * - H5
     - The plan's own figures leave 17 buffers of margin on the 7,500 target
       (5,270 other repair buffers, 1,613 other hold buffers, 300 and 300),
       and die-crossing scan wires load functional nets, which can add timing
       buffers and power.
     - major
     - Confirmed on the trials: the tree-ordered stitch nearly doubled the
       scan wire, and the timing buffers rose by up to 950. Hold repair at
       global route, which put in about five cells for each end that missed,
       was dropped, and surplus hold cells are taken out on the routed block;
       the other hold buffers fell to 767.
     - ``runs/2026-12-21-hold-recovery.rst``, sign-off power
   * - H6
     - The move leaves out the 80 ps skew limit: read-data registers moved to
       be the earliest sinks can push the spread over 80 ps.
     - major
     - Confirmed: gates hung directly on nets above the leaves slowed every
       leaf below those nets and took the skew to 81.9 ps. Gates now move only
       onto leaf nets, at most four to a net (67.5 ps), and the clock report
       judges the skew.
     - clock report, ``runs/2026-12-21-hold-recovery.rst`` (trials D, G1)
   * - H7
     - Only the hold cells' FF delays are given. An RVT ``HB4xp67`` costs
       about 85 ps at SS, and an end such as ``m_axi_awready`` with +46 ps of
       setup may have no cell that fits.
     - minor
     - The routed-block padding takes the smallest cell that covers the
       shortfall and whose SS delay (36, 50, 67 and 85 ps) the end's setup
       slack can pay with 30 ps to spare, and leaves an end alone with a
       message where none fits. The RVT libraries and LEF were already in
       every step.
     - sign-off slack, ECO log

Review of the 3733 grade
------------------------

Release 2.0 closes the same layout with ``core_clk`` at 1,070 ps and signs it
off at 1,250 ps as well (the specification's section on closing at the 3733
grade).
The review read the requirements, the changed plan, the constraints and
configurations of both grades, both limits files and the first run record of
the grade, and worked cases by arithmetic; nothing was run for it.
It was held after the first measurement and the flow-only layout, and before
the layout of the release.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 37 15

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - K1
     - The port-register skew bar falls from 62.5 ps to 53.5 ps, and on the
       1.1 layout the AXI slot and intake slot registers sat 44 to 47 ps
       before the mean at SS. The read-data gate move shifts each gate 21 to
       46 ps earlier without checking the bar, and no run at 1,070 ps had
       read the skew: a register 10 ps early and moved by 46 ps would sit
       56 ps early. The plan also said no useful skew is used, while the
       move clocks 526 port registers early on purpose.
     - serious
     - The skew is read on the release layout at every corner by sign-off's
       clock check, and the move is kept only if that passes. The plan now
       names the read-data gates as the one early clock on port registers,
       kept from release 1.1 for hold.
     - sign-off clocks, record run
   * - K2
     - The routed block's hold padding left 10.6 ps at FF on two ends that
       setup could not pay for, and sign-off once read 3 to 4 ps less hold
       than the padding step, which would leave about 7 ps.
     - minor
     - The two ends are ``u_axi_manager.reads_outstanding[1]`` and ``[4]``,
       with 57 ps of setup slack. Sign-off read +12.2 ps of hold at FF on
       that layout, so the 10 ps that the chip's flat timing needs stands.
       The record names the ends, and the bounds of the hold recovery are
       restated at 1,070 ps.
     - sign-off slack
   * - K3
     - The plan said the design closes at 1,070 ps while only the slack,
       electrical and corner checks had run: clock insertion, skew, slew,
       port-register skew, power and IR drop with the scaled macro power,
       SLVT share, the hold-cell counts and the whole 3200 configuration were
       unread. The SRAM paths rest on a typical view, and the trial's loss
       was put down to one of its two changes.
     - minor
     - The plan claims setup and hold only, marks the SRAM figures as
       estimates, leaves the other figures to the record run, and puts the
       trial's loss down to both changes together.
     - record run of both configurations
   * - K4
     - Figures tied to the period were not restated: the interface gave
       ``core_clk`` as 800 MHz, and the DRAM answer times and the quiesce
       time-out are counted in cycles, which are shorter at 1,070 ps. A read
       answered in 45 ns met the 40-cycle assumption at 1.25 ns and misses it
       at 1,070 ps.
     - minor
     - The interface document gives both periods, the DRAM answer times in
       ns at each grade (42.8 and 25.7 ns at the 3733 grade) and the
       time-out in us, and the integration notes give both grades.
     - interface document, integration notes
   * - K5
     - The record rows of release 1.1 hold the 1.25 ns crossing bound and
       +46 ps of setup, so the record check fails in both configurations on
       the new layout until they are recorded again, and the 3733
       configuration has no rows.
     - minor
     - Both configurations are recorded on one commit before the release run.
     - record check

Review of the spare cells
-------------------------

Release 2.1 adds spare cells to the base layers (the specification's section on
spare cells).
The plan was reviewed before the flow changed.
The review read the requirements, the plan, the released specification, the
closure notes and flow scripts, and the sign-off command's help on the logic,
layout and project checks, and worked cases by arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 37 15

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With dont-touch on every spare, the scan stitch, the clock tree
       builder, the restitch and the routed block's hold stage all stop when
       they connect a spare flop's ``SI`` or ``CLK``. Without it, the
       timing-driven global placement removes each group's buffer, and the
       hold stage buffers spare pins.
     - serious
     - The combinational spares, the tie cells and the tie nets are fixed and
       dont-touch. The spare flops are fixed only and wired like any scan
       flop. The spare report checks at the end that each spare keeps its
       cell, place, held inputs and open outputs.
     - ``make spare-report``, scan restitch log
   * - R2
     - Every spare flop is on ``core_clk``. A fix in the ring node's framing
       or valid bits would need a core flop sampling ring logic, an
       unsynchronized crossing that the crossings check fails and that metal
       cannot make safe.
     - serious
     - Two groups beside the ring node have their flops on the ``ring_clk``
       tree and in chain 7.
     - ``make spare-report`` (clock traced to ``ring_clk``), chain 7 length
   * - R3
     - The group's only delay cell, one ``BUFx4``, gives about 17 ps at FF.
       A fix that feeds a spare flop from another clock leaf needs about
       40 ps there, and no cell can be added in metal.
     - serious
     - Two ``HB4xp67`` hold cells, the hold repair's kind, in each group.
     - mix table, ``make spare-report``
   * - R4
     - The next release's frozen check compares against the database that
       ``make`` rebuilds from the 2.1 commit. The record bar (2%, 21.4 ps of
       slack) passes a different placement, so a fix could be made against a
       base that was never released.
     - serious
     - Digests of the final DEF's components, signal wires and grid are part
       of ``make signoff``. The record and release builds must give equal
       digests, and the README gives 2.1's.
     - ``make layout-digest``, release record
   * - R5
     - Each bank channel has 17.7 um of rows and is 46.8 um tall, and a group
       outside reaches only about 11 um of its width within 30 um.
     - minor
     - A group at the middle of each channel, planned first.
     - ``tests/cases/spares_channel_empty.def``
   * - R6
     - On a square grid, taking out an interior group leaves the worst
       distance at the pitch, so that bad input would not show a fault.
     - minor
     - The spare report's bad input takes out a channel's group; the reach
       there is about 42 um.
     - ``make check-cases``
   * - R7
     - The specification gave two points of utilization and the floorplan
       check five, and release 2.0 read 56.2% after routing.
     - minor
     - One bar, within five points of 53%, in both, with the spares' share
       reported by the floorplan check.
     - ``make check-floorplan``

The plan as written into the specification was reviewed again before the flow
ran with it, against the requirements and the floorplan and scan sections, with
the kit's cell views and worked cases.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 37 15

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Q1
     - Groups are added until a group's point is within 29 um of every site,
       while a group spans up to 6 um, so a kind at its far end could be 32
       to 35 um away.
     - serious
     - No fault in the plan as built: the plan and the report both measure
       each kind to the centre of each of its cells, and the worst reach of
       any kind is 28.9 um. The text now says so.
     - ``make spare-report``
   * - Q2
     - Ring flops stand only beside the ring node, so a per-kind bar over
       every site fails for them, and pooled with the core flops it passes a
       site whose only flop is on ``ring_clk``.
     - minor
     - The flop kind is judged over the core flops only; the ring spares are
       reported by their distance from the ring node's own flops.
     - ``make spare-report``
   * - Q3
     - One ``HB4xp67`` gives 37.8 ps rising and 45.2 ps falling at FF, so an
       end that needs 40 ps can take both of a group's two hold cells, and a
       two-bit state fed from another leaf needs four.
     - minor
     - Four hold cells in each group.
     - mix table
   * - Q4
     - The plan names a comparator, but one group holds one XOR2, and an
       8-bit compare needs eight spread over groups up to about 60 um apart.
     - minor
     - The specification states what one group serves and that a wider
       function spans groups and must be timed so.
     - specification
   * - Q5
     - The utilization bar is set at five points inside a change that keeps
       every limit, and 2.0's cell area gives 55.8% against the 56.2% stated.
     - minor
     - No locked limit holds utilization: the requirements fix the starting
       utilization at 53%, which the outline meets. The two points were the
       specification's own text, which release 2.0 did not meet either (55.1%
       placed, 56.2% routed), while the floorplan check held five. 56.2% is
       sign-off's figure, whose area count differs from the floorplan
       check's.
     - ``make check-floorplan``, sign-off placement
   * - Q6
     - The floorplan section still gave the first estimate's 69, 24 and 27 um
       for the south part, the gap before the tag RAM and the rows under the
       bank row.
     - minor
     - Restated from the fixed outline: 84.2, 49.0 and about 40 um.
     - specification
   * - Q7
     - A later metal-only change must take dont-touch off what it reconnects,
       keep a spare first stage of a synchronizer off a chain's end, pair a
       spare flop with its new register in equivalence and show that the base
       layers did not change; the plan said none of this.
     - minor
     - The specification's section on using the spares gives each.
     - specification
   * - Q8
     - One ``TIELOx1`` holds every input of its group on a dont-touch net, so a
       fanout limit below that count could not be repaired.
     - minor
     - The kit's tie cell has no fanout or capacitance limit on its output,
       and sign-off's electrical check judges the final layout.
     - sign-off electrical

Review of release 2.2
---------------------

Release 2.2 adds ``STATUS`` [6] as a metal-only change in the spares of
release 2.1 (the specification's section on release 2.2).
The plan was reviewed twice.
The first review read the requirements and the written plan before any design
work and found E1 to E7.
The second read the requirements, the specification's section on the change,
the interface text, the RTL patch, the change list and both netlists, after the
first layout of the change, and worked each gate's next state, the taps and the
timing figures by hand and by its own simulation and timing runs (F1 to F8).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 37 15

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - The plan fell back on a registered form of the underflow. Whether a
       count stopped by a debit or a credit is known only in the modify cycle,
       from ``sum[f][16]`` with the debit of each file. ``saturated`` ORs both
       files and directions, and ``written_data`` holds only the clamped count,
       which is 0 for an exact debit too, so any registered form taps the same
       net or calls a credit overflow in one file an underflow while the other
       file debits.
     - serious
     - No fallback. The taps are the two files' underflow nets of the modify
       stage, found in 2.1's netlist, and the timing plan starts from 2.1's
       slack at ``saturated`` D and at the files' write-data pins.
     - specification; sign-off equivalence and slack of both configurations
   * - E2
     - A single spare flop fed from the modify cycle sets [6] one edge before
       [3], so a ``CONTROL`` [1] write between the two edges leaves [3] set and
       [6] clear after an underflow, and one more stage gives the opposite.
     - serious
     - Two registers that mirror [3]'s: a pulse register beside the counters and
       a sticky register beside the configuration registers, with [3]'s reset
       and priority of set over clear. Hold cells would go only on the clear
       and reset branches.
     - ``+test=counters`` (clears swept over underflowing debits); the wrong
       build ``one_edge_early`` fails it; sign-off equivalence
   * - E3
     - The planned cases passed a design that sets [6] from ``saturated``
       whenever some file debits, since debits and credits meet in one modify
       cycle in ordinary traffic, and no case cleared next to a saturating
       cycle.
     - serious
     - A credit overflow in one file beside a debit that does not saturate in
       the other, over the 16 phases of the counter refresh read; clears at
       random points during underflowing debits; the wrong file and one edge
       off among the builds that must fail.
     - ``+test=counters``; ``make eco-variants`` (four wrong builds)
   * - E4
     - The plan edited the frozen design instead of patching a copy, so CI
       would synthesize and place a layout that is never shipped, or compare
       2.1's placed netlist with the new RTL and fail.
     - serious
     - ``rtl/``, ``tb/``, the constraints and the flow stay as in 2.1. The RTL and
       bench patches in ``eco/`` are applied to copies in ``build/eco1/``, and
       each grade has its own configuration with new locked limits of its name,
       ``[frozen]`` and its own goals.
     - ``make eco-start`` (digests of the rebuilt 2.1 layout); sign-off frozen
       and lock; ``make eco-bench`` in CI
   * - E5
     - Dont-touch cannot be lifted from pins: the database holds it on
       instances and nets, and the tie nets carry it, so taking a spare input
       off a tie net fails.
     - minor
     - The stage lifts it from the used spares and their groups' tie nets and
       restores it on the tie nets, whose wires are routed again.
     - ``make eco-change``; ``make eco-spare-report``; ``make eco-masks`` (tie
       nets among the nets rerouted)
   * - E6
     - The plan looked for a ring-domain copy of bit 6, which exists since bit 6
       is live in other words. The change needs the ``STATUS`` term of
       ``reg_rd_data[6]``, and a ring flop fed from the core's sticky register
       would be an unsynchronized crossing.
     - minor
     - The read term is one ``OAI22`` on the path into the update queue's entry
       register, and no ring-domain spare is used.
     - sign-off crossings and equivalence; ``make eco-spare-report`` (groups
       used)
   * - E7
     - The bench may hold twelve runs and held eleven, so two new runs fail
       the design check. The components and power digests are cheap evidence
       that no cell moved and the grid is untouched.
     - minor
     - One new run, ``+test=counters``. The change's digests are reported
       beside 2.1's, and the frozen check stays the judge.
     - sign-off design check; ``make eco-masks``
   * - F1
     - The change's own equivalence run of the routed netlist against the
       patched RTL came back undecided, with the two spare flops unpaired, so
       the plan's claim that the change is proved did not yet stand.
     - serious
     - That run used the equivalence job of the placed netlist on a netlist
       with the clock tree and was dropped. Sign-off's equivalence and RTL
       checks pair the spare flops with ``u_live_counters.underflow`` and
       ``u_config_regs.underflow`` unaided and pass, with no allow or inserted
       entry.
     - sign-off equiv and rtl of both configurations
   * - F2
     - The bench patch was a stand-in that changed no check, so the released
       model's ``STATUS`` expectation (bit 6 read as 0) would fail any run
       that underflows a count.
     - serious
     - The bench patch models [6] and adds ``+test=counters``; the released
       ``ring`` run underflows a count and passes only with the patched model.
     - ``make eco-bench``; sign-off bench and gate-level runs
   * - F3
     - The plan's count of the change list (26 pins off tie nets, seven outputs)
       did not add up to its 47 lines.
     - minor
     - 20 inputs moved off tie nets (40 lines), the entry pin (2) and five
       outputs (5); the flops' QN pins stay on their scan nets.
     - specification
   * - F4
     - The tap table named the wrong driver of ``net13283``
       (``rebuffer13583``, an INVx4) and of ``_048307_`` (an OR3x1), and
       said every tap gains one load, while ``net6801`` and ``_048405_`` gain
       two.
     - minor
     - Table corrected.
     - specification
   * - F5
     - The hold figures of the two tap rows were the worst at each file's
       write-data pins, not the paths through the taps, and the new wire from
       the sticky register to the read term had no row.
     - minor
     - Every row is now the worst path through the pin named, with rows for the
       new reset, clear and read branches.
     - specification
   * - F6
     - The changed DEF no longer lists the five reused logic spares under the
       supply nets of its NETS section, since the layout writer lists there only
       cells under dont-touch; a net-level comparison counts VDD and VSS as
       changed.
     - minor
     - No fix: the cells' supply pins stay on VDD and VSS through the special
       nets' connection to every cell, and the power digest is unchanged. The
       mask report names VDD and VSS among the nets whose pins changed.
     - sign-off grid and LVS; ``make eco-masks``
   * - F7
     - The plan gave neither the change's configurations, limits, frozen table
       and goals nor whether ``make signoff`` includes the change.
     - minor
     - The specification gives them, and ``make signoff`` runs the change's
       sign-off after the release's.
     - specification; ``make signoff``
   * - F8
     - The plan strung facts on semicolons and colons.
     - minor
     - Rephrased.
     - specification

Review of release 2.3
---------------------

Release 2.3 mends seven faults of release 2.2 (the specification's section on
release 2.3).
The review read the requirements, the plan and the interface document with the
changes for the mends, before the new layout, and worked the cases below by
hand; it ran no simulation.
G1 to G5 are its faults and G6 to G10 its smaller points.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 37 15

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - After a ``core_rst_n`` pulse of four edges with the interconnect slow,
       firmware reads ``STATUS`` during the quiesce, gets OK with bit 0 low,
       and configures the block, and the core reset that follows the quiesce
       returns every register to its reset value.
     - serious
     - The interface document says that what is written during the quiesce is
       discarded, and bring-up after a core reset alone waits 4,096 core cycles
       and ten ring cycles from the fall of ``core_rst_n``.
     - interface document and integration guide; no run writes during a
       quiesce
   * - G2
     - A fill still outstanding when ``MAP_BASE`` is written installs the old
       table's segment as valid after the cache has been emptied.
     - serious
     - Outside the rule for that write, which now says that idle ports mean
       every accepted request has its response, so no fill is outstanding; no
       journal beat may be outstanding either.
     - ``pages`` and ``errors`` write ``MAP_BASE`` with the ports idle; a write
       against the rule is not run
   * - G3
     - The plan's flush waited only for the in-flight table, while the interface
       counts a request in a port register as accepted, so a commit waiting
       there would issue after the pages had closed.
     - moderate
     - The plan was wrong, not the block: the flush waits until no commit or
       relocation is left in a port register or in the table.
     - ``flush``: a commit held at its port until the flush is done
   * - G4
     - With two slots per port register, a second waiting request fills the
       port, one waiting request halves the port's rate, and a commit of the
       waiting commit's stream cannot pass.
     - moderate
     - The interface document states these limits.
     - ``hazards`` (latency and order); the rate while a request waits is not
       checked
   * - G5
     - The rule on reset crossings named only the write sides of the two
       queues, while the read sides also write storage that a reset leaves.
     - moderate
     - The read sides follow the same rule. The core side takes the ring hold
       through a two-flop synchronizer and its own hold from registers, so no
       reset reaches the enable that applies a queued write, or the queue's
       read side, between edges. The ring copy's words take their enable from
       the registered ring hold, under valid bits that the ring reset clears.
     - ``make check-fifo-enable`` (write sides only); the read sides by reading
       the RTL only
   * - G6
     - The seven-edge latency of commits offered every cycle holds only once
       the port register has filled.
     - minor
     - Reworded as the steady state of one busy port.
     - not checked by a run
   * - G7
     - Firmware that stops requests and flushes with the journal full waits
       for ever, because commits wait for journal room.
     - minor
     - The integration guide says to keep consuming the journal through those
       steps.
     - integration guide
   * - G8
     - The quiesce gave a zero-strobe beat for a write whose address was sent
       without its data, which cannot happen since the block presents both in
       one cycle.
     - minor
     - The sentence is gone.
     - AXI checker in every run
   * - G9
     - "A reset ends three edges after it is released" is untrue of a short
       ``core_rst_n`` pulse, which resets the core after the quiesce.
     - minor
     - The interface document says so beside that sentence.
     - ``core_reset``: short pulses
   * - G10
     - The documents did not say whether a request accepted before ready fell
       may answer during the quiesce.
     - minor
     - Either is allowed, and the interface document says so.
     - interface document
