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

Release 2.0 closes the outline, pins, macros and RTL of release 1.1 at the
3733 grade (``runs/2026-12-21-3733-start.rst`` and
``runs/2026-12-21-3733-release.rst``).
Its release commit is cfe8f58, whose release run passed at both grades
(``SIGNOFF PASS``, 30 checks each, every own script passed), as the README's
Release table records.
The figures below come from the whole sign-off of commit 938858b in both
configurations, run from a clean clone beside the locked limits with
``make signoff SIGNOFF_FLAGS=--record``, which passed at both grades
(``SIGNOFF PASS``, 29 checks each) with every one of the project's own
scripts, unless a row says otherwise.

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

================================ ================== ==================================== ==========
Target                           Limit              Measured                             Source
================================ ================== ==================================== ==========
Setup slack, func at 1.070 ns,   0 ps               +11.4 / +105.3 / +150.3 ps           sign-off
SS / TT / FF
Setup slack, func at 1.25 ns,    0 ps               +191.4 / +285.3 / +330.3 ps          sign-off
SS / TT / FF
Setup slack, shift, SS / TT / FF 0 ps               +344.9 / +588.8 / +708.8 ps          sign-off
Hold slack, SS / TT / FF         0 ps, and 10 ps at +35.9 / +21.9 / +12.2 ps, both modes sign-off
                                 FF                 and grades
Clock insertion, registers and   350 ps             283.1 ps at SS                       own report
SRAMs
Clock skew, registers and SRAMs  80 ps              68.1 ps at SS                        own report
Clock-pin slew at TT             60 ps              31.3 ps                              sign-off
Port-register skew               53.5 ps (3733),    41.6 ps                              sign-off
                                 62.5 ps (3200)
SLVT share                       25% of cells       2.1%                                 own report
Static IR drop, VDD / VSS        3%                 2.16% / 2.13% at 1.070 ns,           sign-off
                                                    1.85% / 1.82% at 1.25 ns
Hit latency, sustained run       6 cycles           5 cycles                             testbench
Commit rate, sustained run       2 cycles per op    1.998                                testbench
Lookup rate, sustained run       1 cycle per op     1.000                                testbench
Die area                         36,016 um2         36,015.8 um2 (238.626 x 150.93 um)   sign-off
Withdrawn shape                  none               none in netlist or GDS               own check
Power on the workload, TT        --                 62.92 mW at 1.070 ns, 54.15 mW at    sign-off
                                                    1.25 ns
Cells                            about 50,000       51,960 after synthesis, 60,190       sign-off
                                                    placed
Repair buffers                   --                 7,147, 1,067 of them for hold        own report
================================ ================== ==================================== ==========

Every figure of the table was measured on the layout of commit 938858b
(``runs/2026-12-21-3733-release.rst``).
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

Worst paths
-----------

At 1,070 ps the worst setup paths at SS enter at the request ports and at
``m_axi_awready``: ``relocation_data[17]`` to the intake's
``slot_block[30]`` through the same-LBA search (+12.6 ps on the extracted
wires, +11.4 ps at sign-off), the lookup and commit ports into the same search
(+42.3 and +48.5 ps), and AWREADY into the AXI manager's slot state (+17.0 ps).
The worst path between registers has +54.8 ps, and the worst into an SRAM pin
+74.6 ps.
At 1.25 ns every path has 180 ps more.
The worst hold path at FF runs from ``m_axi_arready`` into the AXI manager's
outstanding-read counter (``reads_outstanding[1]``), at +12.2 ps at sign-off;
the next are links between the AXI manager's write-data slots at about 13 ps.
The routed-block padding left two bits of that counter at 10.6 ps on its own
extraction, because setup at SS could not pay for a hold cell with 30 ps to
spare.
The chip's flat timing may read hold up to 6 ps worse, which leaves 6 ps.

Clock insertion
---------------

``core_clk`` enters at the south-west corner and reaches the registers and
SRAM clock pins between 215.1 and 283.1 ps at SS (derated, own report on the
extracted wires).
The earliest are the AXI read-data registers whose clock gates were moved one
stage nearer the root.
The port budgets count from the mean arrival at the registers, which
sign-off measured at 240.7 ps at SS, 187.3 ps at TT and 159.2 ps at FF, the
same at both grades; every port register lies within 41.6 ps of it.
Balance the DRAM controller's tree against that mean, because the port
budgets assume it.
The timing views carry the tree as the clock pin's clock tree paths, nominal,
from 185.4 to 260.3 ps at SS, 145.7 to 204.9 ps at TT and 124.4 to 176.0 ps
at FF at a 10 ps clock slew; add your own 5% derate to them.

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

- Three mutants survive, against bars of 85% and 70%: 28 of 30 of the full
  draw and 19 of 20 of the control draw are caught. Each survivor changes
  logic that decides nothing (a compare bit that only an unused state code
  sets, the order of the counter clear, and a redundant term of the fill issue
  condition); the testbench's README gives the reasons.
- The scan chains follow the clock tree, so they no longer start and end
  beside the scan pins, and their links are 53.8 mm long against 28.9 mm when
  stitched by location.
- The timing buffers (4,780) are not minimized; the repair after the clock
  tree varies by several hundred of them from one layout to the next.
