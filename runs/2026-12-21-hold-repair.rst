Hold repair after routing
=========================

The whole sign-off of commit 50fde02 passed with +6.5 ps of hold slack at FF
in both modes.
The chip will time the block flat or through its timing views, and flat
timing has read hold inside a block 4 to 6 ps worse than the block alone, so
the block must keep at least 10 ps at FF.
This record names the worst paths, finds why the flow's own repair to 10 ps
ended at 6.5 ps, and gives the repair that now runs after routing.
The sign-off of the repaired layout is ``2026-12-21-release-signoff.rst``.

Worst paths before the repair
-----------------------------

``make path-report`` lists the ten worst paths of the ``func`` mode, timed on
the routed block with its extracted wires.
On 50fde02, with the sign-off's own parasitics, the ten worst hold paths at FF
were scan links and SRAM write-data pins:

==== ======== =========================================================================== =========
Rank Slack    Start -> end                                                                Passes
==== ======== =========================================================================== =========
1    +6.5 ps  u_packer.g_beat[1].data[77] -> u_map_cache.wb_data[41]/SI                   scan link
2    +6.7 ps  u_packer.g_beat[0].data[67] -> u_packer.g_beat[1].data[40]/SI               scan link
3    +8.0 ps  u_map_cache.w_line[145] -> g_bank[1].u_bank.u_macro/wd_in[145]              SRAM pin
4    +8.1 ps  u_axi_manager.slot_addr[4][32] -> slot_addr[0][32]/SI                       AXI band
5    +8.2 ps  u_packer.g_beat[0].data[77] -> u_packer.g_beat[0].data[40]/SI               scan link
6    +8.4 ps  u_axi_manager.slot_addr[4][30] -> slot_addr[0][30]/SI                       AXI band
7    +8.5 ps  scan_in[7] -> u_ring_node.shadow[23][10]/SI                                 ring port
8    +8.6 ps  u_packer.g_beat[0].data[84] -> u_map_cache.wb_data[23]/SI                   scan link
9    +9.0 ps  u_map_cache.w_line[63] -> g_bank[0].u_bank.u_macro/wd_in[63]                SRAM pin
10   +9.3 ps  ring_in_data[4] -> u_ring_node.input_data[4]/D                              ring port
==== ======== =========================================================================== =========

None passes the bank select.
The scan links join flops under different clock gates: in the first path the
capturing flop's branch (through ``clockgate$_351``) arrives 35 ps after the
launching one (through ``clockgate$_325``) at FF, derates included.

Cause
-----

The flow repairs hold to 10 ps twice, after the clock tree and after global
routing, both times on estimated wires and with both corners loaded.
The global-route repair ended at +10.0 ps; the detailed routes then took 3 to
4 ps off the shortest paths, and nothing repaired them again.
Reading the sign-off's parasitics back with both corners loaded, each read
for its own corner, gave +6.5 ps on the first path, the sign-off figure, so
loading both corners was not the cause.

Repair
------

A new flow stage (``eco``, ``flow/eco_hold.tcl``) runs after routing.
It extracts the routed wires, times both corners with them, and puts one
``BUFx2`` in front of the pin of every end with less than 13 ps of hold slack
at FF, unless that end has less than 30 ps of setup slack.
Only the new nets are then routed, and the stage repeats until no end is short
of 13 ps.
Three forms were tried on the layout of 50fde02:

===================================== ============= ============================================
Form                                  Buffers       Result
===================================== ============= ============================================
Stock hold repair on the routed       1,788         Added a buffer to 1,811 ends for the 232 that
database, router's extraction                       were short; worst FF hold +14.0 ps by its own
                                                    timing
One buffer per short end, router's    234           +13.0 ps by its own timing, +9.8 ps at
extraction                                          sign-off (``--only timing``)
One buffer per short end, OpenROAD    354           +13.0 ps by its own timing, on wires that
extraction with the vias' resistance                read as the sign-off's do
===================================== ============= ============================================

The second form showed that the router's extraction reads the SRAM
write-data nets up to 3 ps better than sign-off.
OpenROAD, run on the routed DEF with each cut layer's resistance from the
platform's RC settings, gave the sign-off's +9.8 ps on the same layout, so the
repair, the views and the clock report now take their wires from it.
The third form is the flow's stage: 350 buffers in the first round and 4 in
the second, with setup at SS unchanged.

Worst paths after the repair
----------------------------

On the final layout (commit 4177e98 onward), timed on OpenROAD's extraction:

==== ========= ============================================================= ============
Rank Setup, SS Start -> end                                                  Passes
==== ========= ============================================================= ============
1    +43.1 ps  relocation_data[29] -> u_intake.slot_block[33]/D              port
2    +45.0 ps  relocation_data[29] -> u_intake.slot_block[27]/D              port
3    +46.4 ps  m_axi_awready -> u_axi_manager.slot_send[5]/D                 AXI band
4    +50.6 ps  commit_data[9] -> u_intake.slot_block[10]/D                   port
5    +51.1 ps  commit_data[9] -> u_intake.slot_block[4]/D                    port
6    +51.5 ps  relocation_data[20] -> u_intake.slot_block[31]/D              port
7    +51.6 ps  relocation_data[29] -> u_intake.slot_block[32]/D              port
8    +51.7 ps  relocation_data[29] -> u_intake.slot_block[26]/D              port
9    +52.8 ps  relocation_data[20] -> u_intake.slot_block[25]/D              port
10   +54.0 ps  u_live_counters.modify_op[1][12] -> g_file[1] u_macro/wdata   SRAM pin
==== ========= ============================================================= ============

The bank select is not among them: its worst path, from
``g_bank[2].u_bank.u_macro/rd_out[133]`` to ``u_map_cache.m2_line[133]``, has
+609 ps at SS.
Setup is limited by the port budgets of the relocation and commit ports, whose
data reaches the intake's slot registers through the same-LBA search.

Every one of the ten worst hold paths at FF now has +13.0 ps, the repair's
margin, and eight of them are scan links (four in the AXI band).
The sign-off figures of this layout are in the release record.

Repair buffers
--------------

``make buffer-report`` sorts every buffer and inverter that a repair added by
what it finally drives.
The final layout holds 10,579 of them (10,225 on 50fde02), besides the 920
clock buffers:

================= ============ ========== ========= =========== ======= ============
Kind              Scan links   AXI inputs AXI band  SRAM pins   Other   Total
                                                                ports,
                                                                logic,
                                                                fanout
================= ============ ========== ========= =========== ======= ============
Hold              2,650        1,046      316       309         988     5,309
Port buffers      --           275        386       --          414     1,075
Slew              8            --         6         6           37      57
Timing            7            --         669       644         2,818   4,138
================= ============ ========== ========= =========== ======= ============

The timing kind's other column holds 1,490 buffers on nets of more than 16
loads, 828 on other logic and 500 at the other ports.
Two causes carry most of the hold buffers:

- Scan links (2,650): the chains are stitched by location, so a link often
  joins two clock-gate branches that arrive tens of picoseconds apart, with no
  logic between the flops.
- AXI inputs (1,046, about four per input bit): the port budget counts from
  the mean clock arrival, and the reference register of the constraints is
  reached early at FF (141.5 ps on ``u_journal.beat[0][0]``, early-derated)
  while a read-data register is reached late (170.7 ps), so each bit needs
  about 42 ps of delay at zero minimum input delay.

Neither has a plain fix inside the frozen design and the agreed budgets, so
nothing was changed.
They are listed for area and power recovery after release: stitching chains
within each clock gate's group would take most of the scan-link buffers, and
a minimum input delay agreed with the DRAM controller (its clock to output is
above zero) would take most of the AXI input buffers.

Unchecked
---------

The three forms were judged by the repair's own timing; only the second was
also run through sign-off's timing before the third replaced it.
The flat timing of the chip was not run here.
