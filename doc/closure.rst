Buckthorn-L2P closure note
==========================

``l2p_engine`` is delivered as one flat hardened block on the ASAP7 kit of
OpenROAD-flow-scripts, with nine SRAM macros and ``ring_clk`` at 100 MHz.
One layout serves two speed grades of the DRAM controller: it is closed with
``core_clk`` at 1.070 ns (about 933 MHz, the LPDDR4X-3733 grade) and signed off
at 1.25 ns (800 MHz, the LPDDR4X-3200 grade) as well.
It was built against the memory release that withdraws ``fakeram7_256x256``:
the macro list is the installed kit's less that shape, and neither the netlist
nor the GDS holds it.
This note is for the team that places the block in the controller.
The pins and registers are defined in the interface document, and the
integration notes tell you how to connect, clock and configure the block.

Delivery
--------

Release 2.3 is built again from synthesis with seven mends of release 2.2 in
the RTL (the specification's section on release 2.3), on release 2.1's outline,
pins, macros, floorplan, grid, constraints and flow settings.
The ports, registers and latencies of the interface document are unchanged, so
the abstract keeps 2.2's outline and pins.
Release 2.3 is not signed off: its whole sign-off passes every check at both
grades but the power goals that the locked limits set for release 3.0, which
stand open (63.15 mW against 56.8 mW at 1.070 ns, 54.34 mW against 48.9 mW at
1.25 ns, ``SIGNOFF OPEN``).
The figures come from the whole sign-off of commit f1e0309 at both grades, run
from a clean clone beside the locked limits whose build folder started empty,
with ``make signoff SIGNOFF_FLAGS=--record``, and every one of the project's own
scripts passed (``runs/2026-12-23-2.3-record.rst``).
Against 2.2:

========================================== =========================== ===========================
Figure                                     2.2 (f2ab55e, record run)   2.3 (f1e0309, record run)
========================================== =========================== ===========================
Setup at 1.070 ns, func, SS / TT / FF      +32.8 / +117.2 / +160.4 ps  +7.8 / +120.6 / +163.8 ps
Setup at 1.25 ns, func, SS / TT / FF       +212.8 / +297.2 / +340.4 ps +187.8 / +300.6 / +343.8 ps
Setup, shift, SS / TT / FF                 +295.4 / +537.2 / +672.7 ps +215.1 / +499.6 / +643.3 ps
Hold, func, SS / TT / FF                   +35.1 / +20.7 / +13.0 ps    +33.1 / +20.4 / +13.1 ps
Cells after synthesis / placed             51,950 / 61,042             51,207 / 60,223
Clock insertion / skew, own report, SS     286.5 / 64.9 ps             284.9 / 53.1 ps
Port-register spread, SS                   34.4 ps                     27.3 ps
Power on the workload, TT, 1.070 / 1.25 ns 63.16 / 54.35 mW            63.15 / 54.34 mW
IR drop VDD / VSS, 1.070 ns                2.16% / 2.13%               2.16% / 2.12%
========================================== =========================== ===========================

The worst setup path at 1.070 ns, +7.8 ps at SS, runs from
``relocation_data[19]`` through the intake's same-LBA search, the path with the
least margin in the block.
Release 2.2, a metal-only change of 2.1, is described in this note at commit
baeca9f.
The rest of this note describes release 2.1, whose outline, floorplan,
constraints and flow 2.3 keeps; its figures are 2.1's.

Release 2.1 is release 2.0 with spare cells in its base layers: 40 groups, 720
cells, placed before global placement so that a later logic fix needs only
new metal and via masks (see Spare cells below).
Function, RTL, outline, pins, macros, constraints and both locked limits files
are those of release 2.0 (cfe8f58), whose closure at the 3733 grade is
described under Closing at 1,070 ps.
The figures below come from the whole sign-off of commit d64cb92 in both
configurations, run from a clean clone beside the locked limits whose build
folder started empty, with ``make signoff SIGNOFF_FLAGS=--record``, which
passed at both grades (``SIGNOFF PASS``, 29 checks each) with every one of the
project's own scripts (``runs/2026-12-21-spares-record.rst``), unless a row says
otherwise.
Its release commit is e377ede, whose release run passed at both grades from a
clean clone whose build folder started empty (``SIGNOFF PASS``, 30 checks
each, every own script passed, the same digests), as the README's Release
table records (``runs/2026-12-22-2.1-release.rst``).

=================== =========================================================== =========================
View                File                                                        Source
=================== =========================================================== =========================
Abstract            ``views/l2p_engine.lef``                                    committed
Timing views        ``views/l2p_engine_SS.lib``, ``_TT.lib``, ``_FF.lib``       committed
GDS                 ``build/l2p_engine/views/l2p_engine.gds``                   ``make views``
Netlist             ``build/l2p_engine/views/l2p_engine.v``                     ``make views``
Parasitics          ``build/l2p_engine/views/l2p_engine_SS.spef`` and so on     ``make views``
Constraints         ``build/l2p_engine/views/l2p_engine_func.sdc`` (3733),          ``make views``
                    ``l2p_engine_func_3200.sdc`` and ``l2p_engine_shift.sdc``,
                    all as timed
Kit set-up          ``scripts/kit_setup.tcl`` (``make kit-setup``)              committed
=================== =========================================================== =========================

Sign-off checks that the committed abstract and timing views equal the ones
that a fresh build of the same layout writes.
The GDS, netlist and parasitics are large, so you rebuild them from the
release commit with ``make views``; the layout is reproducible from the
committed files.

``make check-views`` judges all the views of a build against each other and
against the specification's limits of the 3733 grade, and
``make check-views GRADE=3200`` against those of the 3200 grade
(``runs/2026-12-21-view-check.rst``); both passed on the release layout:

- the abstract, the three timing views, the netlist, the three SPEF files and
  the GDS labels give the same 1,113 signal ports with the same directions;
- the abstract and the GDS have the die's size, and every GDS label lies on
  its pin in the abstract;
- each timing view is at its corner's voltage and temperature, marks only
  ``core_clk`` and ``ring_clk`` as clocks, checks every input that the logic
  reads and times every output that is not constant, and gives a minimum
  period within the clock's;
- every delay table of the FF view is faster than the TT one, and that faster
  than the SS one (2,208 tables), which a view written with several corners
  loaded fails;
- the constraints of each mode stand alone, without sourcing another file,
  define both clocks at that mode's periods and hold the port budgets of the
  specification on every port (2,216 delays in each mode).

It does not time the views (``make view-compare`` does) and reads nothing of
the GDS but its top cell, outline and labels. The GDS of the views is a copy of
the final GDS, which the sign-off's DRC and LVS read.

Targets
-------

============================= ================== =========================================== ==========
Target                        Limit              Measured                                    Source
============================= ================== =========================================== ==========
Setup, func at 1.070 ns       0 ps               +31.4 / +115.7 / +161.9 ps at SS / TT / FF  sign-off
Setup, func at 1.25 ns        0 ps               +211.4 / +295.7 / +341.9 ps at SS / TT / FF sign-off
Setup, shift                  0 ps               +295.4 / +537.2 / +672.7 ps at SS / TT / FF sign-off
Hold, both modes, both grades 0 ps, and 10 ps at +35.1 / +20.7 / +13.0 ps at SS / TT / FF    sign-off
                              FF
Clock insertion               350 ps             286.5 ps at SS, registers and SRAMs         own report
Clock skew                    80 ps              64.9 ps at SS, registers and SRAMs          own report
Clock-pin slew at TT          60 ps              30.7 ps                                     sign-off
Port-register skew            53.5 ps (3733),    34.3 ps at SS                               sign-off
                              62.5 ps (3200)
SLVT share                    25% of cells       1.9%                                        own report
Static IR drop, VDD / VSS     3%                 2.16% / 2.13% at 1.070 ns,                  sign-off
                                                 1.86% / 1.83% at 1.25 ns
Spare reach, every kind       30 um              28.9 um at worst (core domain)              own report
Spare cell area               2% of 2.0's        93.9 um2, 0.86%                             own report
                              10,981.8 um2
Hit latency, sustained run    6 cycles           5 cycles                                    testbench
Commit rate, sustained run    2 cycles per op    1.998                                       testbench
Lookup rate, sustained run    1 cycle per op     1.000                                       testbench
Die area                      36,016 um2         36,015.8 um2 (238.626 x 150.93 um)          sign-off
Withdrawn shape               none               none in netlist or GDS                      own check
Power on the workload, TT     --                 63.16 mW at 1.070 ns,                       sign-off
                                                 54.35 mW at 1.25 ns
Cells                         about 50,000       51,960 after synthesis, 61,042              sign-off
                                                 placed, 720 of them spares
Repair buffers                --                 7,238, 1,158 of them for hold               own report
============================= ================== =========================================== ==========

Every figure of the table was measured on the layout of commit d64cb92
(``runs/2026-12-21-spares-record.rst``).
The SRAM timing views are typical only, so every figure on an SRAM path is an
estimate.

Closing at 1,070 ps
-------------------

Timed at 1,070 ps, the routed layout of release 1.1 failed by 132.2 ps at SS,
with 1,834 failing endpoints and -83.0 ns of total negative slack
(``runs/2026-12-21-3733-start.rst``).
At TT and FF it passed, by 14.6 and 96.2 ps.

==================================== ======== ========= ==================================
Failing group, 1.1 layout at SS      Failing  Worst     Release 2.0 at SS
==================================== ======== ========= ==================================
Register to register, to and from    1,485    -118.1 ps +54.8 ps (register to register),
SRAM pins                                               +74.6 ps (to SRAM pins)
``m_axi_awready`` and ``wready`` to  316      -132.2 ps +17.0 ps (awready to ``slot_send``)
the AXI manager
Request ports into the same-LBA      30       -110.5 ps +12.6 ps (``relocation_data`` to
search of the intake                                    ``slot_block``)
AXI reset synchronizer to the AXI    3        -66.2 ps  +86.7 ps worst AXI output
valid outputs
==================================== ======== ========= ==================================

The release figures are from the project's slack profile on the extracted
wires (``make slack-profile``); sign-off read +11.4 ps as the worst.

One fix closed every group: synthesis, placement and every repair step now aim
at 1,070 ps (commit 3bf233e).
The 1.1 netlist had been mapped and sized for 1,250 ps, and its repair stopped
once that was met.
Mapped for 1,070 ps, the same RTL came to 51,969 cells and 16,782.8 um2 in
synthesis, against 50,936 and 16,717.5 um2 at 1,250 ps, and the layout closed
with no RTL change and no added stage.
After the clock tree, repair left 16 endpoints failing by up to 13.4 ps, all
from AWREADY and WREADY into the clock gates of the AXI write registers, which
repair at global route met.
A trial that gave the AXI valid outputs their own copy of the reset
synchronizer's last stage and took the clock gates off the AXI write registers
ended 8.9 ps worse, on WREADY into the 334-bit enable, and was left out.

Against release 1.1 (1.25 ns), the layout holds 1,236 more placed cells,
127.5 um2 more cell area, and 147 more repair buffers:

==================== ======== ========
Repair buffers       1.1      2.0
==================== ======== ========
Hold                 1,086    1,067
Timing               4,780    4,965
Port                 1,075    1,072
Slew                 59       43
All                  7,000    7,147
Hold, scan links     22       16
Hold, AXI inputs     297      280
==================== ======== ========

The power on the workload at TT is 62.9 mW at 1.070 ns and 54.15 mW at
1.25 ns, against 53.83 mW for release 1.1 at 1.25 ns.
The SRAMs take 50.2 mW of the 62.9 mW, an estimate that scales with the clock.

Spare cells
-----------

Release 2.1 carries 40 groups of spare cells in its base layers, 38 on
``core_clk`` and 2 beside the ring node on ``ring_clk``, 720 cells in all, so
that a later logic fix needs only new metal and via masks.
The specification's section on spare cells gives the mix, the plan and how a
change uses them; ``doc/images/l2p_engine_spares.png`` marks the groups on the
final placement.

========= ============================ ===== ===== ==========
Kind      Cell                         Core  Ring  Area (um2)
========= ============================ ===== ===== ==========
``sdfh``  ``SDFHx1_ASAP7_75t_R``       76    4     29.16
``nand2`` ``NAND2x1_ASAP7_75t_L``      76    4     7.00
``nor2``  ``NOR2x1_ASAP7_75t_L``       76    4     7.00
``inv``   ``INVx2_ASAP7_75t_L``        76    4     4.66
``aoi22`` ``AOI22x1_ASAP7_75t_L``      38    2     5.83
``oai22`` ``OAI22x1_ASAP7_75t_L``      38    2     5.83
``xor2``  ``XOR2x2_ASAP7_75t_L``       38    2     6.41
``ao22``  ``AO22x1_ASAP7_75t_L``       38    2     5.25
``buf``   ``BUFx4f_ASAP7_75t_L``       38    2     4.66
``hold``  ``HB4xp67_ASAP7_75t_R``      152   8     16.33
``tie``   ``TIELOx1_ASAP7_75t_L``      38    2     1.75
All                                    684   36    93.9
========= ============================ ===== ===== ==========

The worst reach of any kind is 28.9 um against the bar of 30 um, and the ring
spare flops stand 1.5 to 22.8 um from the centre of the ring node's 1,318 flops.

The spares take 93.9 um2 of cell area and 0.27 points of utilization (55.3%
placed, against 55.1% for release 2.0), and add 80 clock sinks, 11 flops to
each of chains 0 to 6 and 4 to chain 7.
The power on the workload at TT rose by 0.24 mW at 1.070 ns (63.16 against
62.92 mW), 0.19 mW of it in the clock (4.81 against 4.62 mW).
Against release 2.0, with the placement and repairs that follow from the fixed
groups:

======================================= =================== ===================
Figure                                  2.0                 2.1
======================================= =================== ===================
Placed cells                            60,190              61,042
Cell area                               10,981.8 um2        11,069.9 um2
Repair buffers, hold / timing / port /  1,067 / 4,965 /     1,158 / 4,967 /
slew / all                              1,072 / 43 / 7,147  1,072 / 41 / 7,238
Hold cells on scan links / AXI inputs   16 / 280            12 / 274
Scan-chain links                        58.4 mm             60.2 mm
Global-route overflow                   254                 328
======================================= =================== ===================

Worst paths
-----------

At 1,070 ps the worst setup paths at SS still enter at the request ports and at
``m_axi_awready``: ``relocation_data[17]`` to the intake's ``slot_block[26]``
through the same-LBA search (+28.9 ps on the extracted wires of
``make path-report``, +31.4 ps at sign-off), and AWREADY into the clock gates
and slot state of the AXI manager (+31.4 to +37.2 ps).
At 1.25 ns every path has 180 ps more.
The worst hold paths at FF are scan-chain links and AXI write-data slots at
13.0 to 13.2 ps, the padding target of the routed block's hold stage, and
sign-off read +13.0 ps as the worst.
The chip's flat timing may read hold up to 6 ps worse, which leaves 7 ps.

Clock insertion
---------------

``core_clk`` enters at the south-west corner and reaches the registers between
221.6 and 286.5 ps at SS, and the SRAM clock pins between 246.6 and 282.4 ps
(derated, own report on the extracted wires).
The latest sink is a spare flop, ``spare_g16_sdfh_1``.
The earliest are the AXI read-data registers whose clock gates were moved one
stage nearer the root.
The port budgets count from the mean arrival at the registers, which
sign-off measured at 239.6 ps at SS, 186.3 ps at TT and 158.1 ps at FF, the
same at both grades; every port register lies within 34.3 ps of it.
Balance the DRAM controller's tree against that mean, because the port
budgets assume it.
The timing views carry the tree as the clock pin's clock tree paths, nominal:
``make view-compare`` reads them from 191.6 to 263.6 ps at SS, 150.8 to
207.0 ps at TT and 129.3 to 177.4 ps at FF; add your own 5% derate to them.

IR drop analysis
----------------

The static drop was analyzed on the block alone, fed at package bumps on M9,
with these assumptions:

- VDD and VSS bumps alternate on a 35 um grid whose first bump centre is 17.5 um
  in from the die's lower-left corner in both directions, so each supply's
  bumps are about 50 um apart along the diagonals.
- The outline holds six columns and four rows of bumps, 12 of each supply.
  The strip from x = 210 um to the east edge (28.6 um wide) and the strip from
  y = 140 um to the north edge (10.9 um) have no bump.
- Each bump is a pad of 16 um, modelled as the points every 4 um on its
  supply's M9 straps under the pad.
- The cells' power comes from the sustained workload at TT at the grade's
  clock, and each SRAM adds the estimate below, which scales with the clock.

====================== ============ ============ ==========
Macro                  Each, 3200   Each, 3733   Instances
====================== ============ ============ ==========
``fakeram7_64x256``    3.0 mW       3.51 mW      4
``fakeram_256x64``     1.5 mW       1.76 mW      1
``fakeram7_256x32``    1.0 mW       1.17 mW      1
``fakeram7_128x64``    1.2 mW       1.41 mW      1
``fakeregfile_128x64`` 1.2 mW       1.41 mW      2
====================== ============ ============ ==========

The whole 3% budget was given to the block.
If your bumps sit elsewhere or you feed the block through a grid of your own,
the drops add, and the analysis must be repeated with your feed.

What the checks leave out or estimate
-------------------------------------

- The SRAM Liberty views are typical only, so the sign-off derates them by 10%
  instead of 5%, and every figure on an SRAM path is an estimate.
- The kit has no layout for any of the five SRAM masters, so all nine macros
  are empty cells in the GDS. DRC and LVS see only their outlines and pins.
- The sign-off DRC deck runs on a sample of the die's windows that the
  sign-off command draws, not on the whole die.
- ASAP7 has one set of RC rules, so the three corners share their wires and
  their SPEF files are equal.
- Equivalence of the final netlist with the RTL was proved with ``scan_en`` at
  0. The scan chains are covered by a shift simulation of every chain.
- The timing views carry the block's 5% derate in their setup and hold checks
  but not in their delays (clock to output and the clock tree paths), which
  your own derate covers.
- Four mutants survive at the 3733 grade and three at the 3200 grade, against
  bars of 85% and 70%: 27 of 30 of the full draw (28 of 30 at 1.25 ns) and 19
  of 20 of the control draw are caught. Mutants 2, 28 and 96 change logic that
  decides nothing, and mutant 11 is caught by the ``ring`` run at 1.25 ns and
  not at 1.070 ns in 2.1; the testbench's README gives both. The patched bench
  of 2.2 catches mutant 11 at both grades (run record "Mutant 11 at the 3733
  grade"), so 28 of 30 are caught at each grade.
- The scan chains follow the clock tree, so they no longer start and end
  beside the scan pins, and their links are 60.2 mm long against 29.6 mm when
  stitched by location (release 2.0: 58.4 mm).
- The timing buffers (4,967) are not minimized; the repair after the clock
  tree varies by several hundred of them from one layout to the next.
- The spare report judges reach to each spare's centre, with 1 um of the
  30 um bar left for the distance to its pins, and does not time a fix made
  of spares; the tie cell of each group holds 31 inputs, which no check limits.
