Hold recovery
=============

Release 1.0 (commit 2755fff) held 10,579 repair buffers, 5,309 of them for
hold, and the buffer report traced 2,650 of those to scan links and 1,046 to
the AXI inputs (``2026-12-21-hold-repair.rst``).
This record gives the trial layouts that decided the changes of release 1.1,
what each showed, and the figures of the final layout.
The plan is in the specification's clock tree section, and its review in the
design review.

Trials
------

Each trial ran the flow from the clock tree step (from the floorplan where the
cells that the layout steps may use changed) to the final database, then
``make buffer-report`` and ``make clock-report``.
The counts are the buffer report's hold cells on scan links, on the AXI input
ports and in all, the repair buffers of every kind, and the clock report's
skew at SS (limit 80 ps).

===== ========================================================= ====== ===== ===== ====== ======
Trial Layout steps                                              Scan   AXI   Hold  Repair Skew
                                                                links  in    all   all    (ps)
===== ========================================================= ====== ===== ===== ====== ======
1.0   stitched by location, stock hold repair                   2,650  1,046 5,309 10,579 39.7
A     chains restitched in arrival groups of 10 ps              1,760  1,004 4,450 10,361 --
B     A, and every read-data gate one stage nearer the root     1,487    565 3,771  9,561 83.2
C     B, and the kit's hold cells free for repair               1,714    472 3,378  9,777 83.2
D     chains in clock tree order, B's gates, hold cells, the       24    500 1,816  8,030 81.9
      routed block padded with sized hold cells
E     D with no hold margin before routing                         24    632 2,023  7,887 --
G1    D with gates moved onto leaf nets only, four to a net        28    726 2,130  8,065 66.4
G2    D with no gate moved                                         24    798 2,175  8,215 38.2
H     D, and surplus hold cells taken out on the routed block      21    453 1,562  7,776 81.9
G1R   G1 and H's removal (commit 115a0b0)                          25    535 1,618  7,553 66.4
V1    G1R, and gates under upper nets on a buffer of their own     24    511 1,518  7,490 69.2
V2    G1R, and one hold cell behind each read-data port            26    413 1,283  7,152 68.2
V3    V2, and no hold repair at global route                       19    289 1,038  6,907 67.5
V4    V3 with the port cells sized to 25 ps                        18    304 1,103  8,268 69.3
F1    V3 with the restitch fixed (commit 6022145)                  22    307 1,096  7,010 68.6
F2    F1, port cells swapped up before new cells (f3faca1)         22    297 1,086  7,000 68.6
===== ========================================================= ====== ===== ===== ====== ======

Scan links.
Grouping the flops of a chain by clock arrival (A) left 1,760 links padded.
The arrivals matched, but neighbours in a group came from all over a band, so
their clock paths parted near the root, and hold is checked with the early
derate on one path and the late derate on the other below that point: about
10% of 150 ps at FF, against the 28 ps of hold slack of a link on one leaf.
Stitching in the order of the tree (D onward) makes neighbours share their
clock path down to the leaf or its parent, and took the scan links to 18 to
28 cells in every trial.
The chains' links grew from 28.9 mm to 53.8 mm.

AXI inputs.
Moving every read-data gate one stage nearer the root (B, D) cut the AXI input
cells to 500 to 565, but gates hung on nets above the leaves slowed the whole
subtree below each such net: in D, ``clknet_4_2__f_core_clk`` went from 4 to
14 loads and 18 to 42 fF, its buffer from 25 to 35 ps at SS, and the latest
register (``u_journal.gather[2][34]``) from 289 to 301 ps, for a skew of
81.9 ps.
Moving gates onto leaf nets only (G1) kept the skew at 66.4 ps but moved only
six gates.
A buffer of their own for the other gates (V1) gained only 8 to 15 ps at SS,
since it drove ten gates spread along the AXI band.
Left to repair, each read-data bit then took one or two cells in front of each
of its two registers, mostly ``HB1xp67``.
One hold cell behind each port (V2), sized for the worse of the two, serves
both, and took the AXI inputs to 413.

Repair margins.
Repair at global route found 159 ends short of hold in V2 and put in 788
cells, about five an end, on wires that detailed routing then changed.
Without it (V3), the routed block's padding found 250 ends under 13 ps and
took each with one sized cell, and a second round took nine.
A zero hold margin before routing (E) gave more cells than D, not fewer.
Taking out surplus cells on the routed block (H) removed 257 of D's cells and
put back 35; after V3 only 28 were surplus.

V3, with the two fixes below (F1, F2), is the flow of release 1.1.
V4 shows how far the counts of timing buffers move from one layout to the
next: the same flow with larger port cells gave 1,361 more timing buffers,
from the repair after the clock tree.

First sign-off
--------------

The first whole sign-off of the flow, on commit 3f0ef5b with V3's layout,
failed equivalence with both the synthesized netlist and the RTL, and the
gate-level runs:

.. code-block:: text

   FAIL  equiv        4 of 6 items passed, 1213 s
           fail outputs: 1 of 543 outputs differ from the synthesised netlist: m_axi_wdata[12]
           fail registers: 386 of 17975 registers' next states differ from the synthesised netlist:
           u_config_regs.counter_index[4], u_config_regs.counter_wdata[4], ...
   FAIL  gatesim      11 of 22 items passed, 1677 s

The logic cone of ``u_config_regs.index[4]`` read ``rd_ret_data[27]`` in place
of ``u_ring_node.reg_wr_data[4]``.
That flop had ended chain 0, and repair before the clock tree had put
``load_slew9396`` on its output, driving both its logic and the scan-out
buffer.
Walking back from ``scan_out[0]``, the restitch took ``load_slew9396`` for the
scan-out buffer and moved its input to the new last flop, and the logic went
with it.
The walk now passes only buffers that feed nothing else (commit 6022145), and
the restitch stops unless the buffer that it hands to scan_out feeds scan_out
alone and no other input pin but the scan inputs changed its driver (commit
f619f40).
With the faulty walk put back, the clock tree step stops on
``load_slew9396``.
Every trial above carried the fault on some chains; it moved logic loads onto
another flop, which changes their timing but not the kind of repair that they
took, so the trials' comparison stands, while their netlists were wrong.

Final layout
------------

On the layout of f3faca1, with the restitch fixed, the padding of 301 short
ends after routing took 32 cells onto read-data paths whose hold cell behind
the port could have served, and the AXI inputs came to 307 cells.
The padding now swaps such a port cell for the next one up first; it did so
behind 11 ports, and the AXI inputs came to 297.
Of the 253 port cells 146 are ``HB4xp67``, the largest, which can't be
swapped; those ports took a new cell where short.

``make buffer-report`` on the final layout, against release 1.0:

================= ============ ========== ========= =========== ======= ============
Kind              Scan links   AXI inputs AXI band  SRAM pins   Other   Total
================= ============ ========== ========= =========== ======= ============
Hold, 1.0         2,650        1,046      316       309         988     5,309
Hold, 1.1         22           297        38        222         507     1,086
Port, 1.0 / 1.1   -- / --      275 / 275  386 / 386 -- / --     414/414 1,075 / 1,075
Slew, 1.0 / 1.1   8 / 1        -- / --    6 / 4     6 / 21      37 / 33 57 / 59
Timing, 1.0       7            --         669       644         2,818   4,138
Timing, 1.1       23           --         732       900         3,125   4,780
All, 1.0 / 1.1                                                          10,579 / 7,000
================= ============ ========== ========= =========== ======= ============

The other column holds other ports, other logic and nets of more than 16
loads.
The timing buffers rose by 642, of which 256 drive SRAM pins and 93 nets of
more than 16 loads (1,583 against 1,490).
The trials show that the repair after the clock tree varies by several hundred
timing buffers between layouts (V3 and V4), so no cause is claimed for the
rise beyond the longer scan wires that load the flops' outputs.

``make path-report`` on the final layout (OpenROAD extraction), the ten worst
hold paths of the ``func`` mode at FF:

==== ======== ========================================================================== =========
Rank Slack    Start -> end                                                               Passes
==== ======== ========================================================================== =========
1    +13.0 ps ``u_packer.g_beat[0].data[103]`` -> ``u_packer.g_beat[1].data[107]/SI``    scan link
2    +13.1 ps ``u_map_cache.m2_line[270]`` -> ``u_map_cache.wb_segment[22]/D``           logic
3    +13.2 ps ``u_packer.queue[1][4]`` -> ``u_packer.queue[5][4]/SI``                    scan link
4    +13.3 ps ``u_packer.g_beat[1].data[31]`` -> ``u_journal.beat[0][43]/SI``            scan link
5    +13.3 ps ``u_inflight.g_payload[13].stored[69]`` -> ``...[12].stored[69]/SI``        scan link
6    +13.3 ps ``u_axi_manager.rd_ret_data[168]`` -> ``u_map_cache.fill_data[168]/D``     moved clock
7    +13.3 ps ``u_map_cache.w_line[274]`` -> ``u_map_cache.u_tags.u_macro/wd_in[18]``    SRAM pin
8    +13.4 ps ``u_map_cache.m2_line[264]`` -> ``u_map_cache.wb_segment[16]/D``           logic
9    +13.4 ps ``u_map_cache.w_line[169]`` -> ``g_bank[0].u_bank.u_macro/wd_in[169]``     SRAM pin
10   +13.4 ps ``u_axi_manager.slot_strb[1][31]`` -> ``slot_strb[2][31]/SI``              scan link
==== ======== ========================================================================== =========

The fill buffer behind a moved read-data register is among them, padded to the
margin.
The ten worst setup paths at SS now start at ``m_axi_awready`` (+47.8 ps at
worst, by this extraction), whose registers kept their clocks.

Sign-off
--------

The whole sign-off of commit 911cf26, from a clean clone beside the locked
limits with ``make signoff SIGNOFF_FLAGS=--record``, passed and wrote
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 454 s
   PASS  equiv        6 of 6 items passed, 579 s
   PASS  gatesim      22 of 22 items passed, 2086 s
   PASS  clocks       16 of 16 items passed, 3074 s
   SIGNOFF PASS l2p_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record
   own-checks: all passed

============================== ========================= =========================
Figure                         1.0 (80522c2)             1.1 (911cf26)
============================== ========================= =========================
Setup, func, SS / TT / FF      +44.5 / +199.3 / +280.7   +46.0 / +193.0 / +272.1
Setup, shift, SS / TT / FF     +561.0 / +779.8 / +898.5  +530.8 / +761.4 / +885.8
Hold, both modes, SS / TT / FF +36.5 / +21.8 / +13.0     +37.1 / +23.0 / +13.0
Mean clock arrival, SS/TT/FF   236.5 / 184.3 / 156.7     243.4 / 190.5 / 162.6
Port-register skew, SS         16.1                      39.9
Clock insertion / skew, SS     278.2 / 39.7 (own report) 287.9 / 68.6 (own report)
Placed cells                   62,558                    58,954
Cell area (um2)                11,244.2                  10,854.3
Wire length (um)               585,266                   605,849
Power on the workload, TT      54.02 mW                  53.83 mW
Static IR drop, VDD / VSS      1.85% / 1.82%             1.85% / 1.82%
============================== ========================= =========================

Times are in ps.
Shift setup fell by 30 ps, as the restitch plans: a link between branches goes
from a later clock to an earlier one.
The mean arrival rose by about 6 ps at SS. The floorplan and placement steps
ran again once the cells that the layout steps may use changed, and the tree
built on the new placement spanned 261.1 to 289.3 ps at the clock tree step,
against 254.3 to 283.9 ps for release 1.0.

Release run
-----------

The release run of 1.1, ``make signoff SIGNOFF_FLAGS=--release`` on commit
1d4ac16 from a clean clone beside the locked limits, rebuilt the layout from
synthesis with an empty build folder on another machine (85 minutes in all,
four threads for the layout steps) and passed:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 22 s
   PASS  slack        42 of 42 items passed, 726 s
   PASS  clocks       16 of 16 items passed, 3573 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS l2p_engine: 30 passed; not applicable: frozen, antenna, levels, faults
   own-checks: all passed

Its figures equal those of 911cf26 above (setup +46.0 ps, hold +13.0 ps,
53.83 mW, IR drop 1.85% and 1.82%), and the record check found them equal to
``runs/signoff.csv``, so the layout steps repeat exactly from the committed
files.

Unchecked
---------

The trials were judged by the buffer report, the clock report and the flow's
own timing; only V3's layout (which failed) and the final layout went through
sign-off.
The power of the trials was not measured.
The timing views of 1.1 were compared with the block (``make view-compare``)
on the final layout; the chip's flat timing was not run.
