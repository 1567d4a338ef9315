Buckthorn-L2P closure note
==========================

``l2p_engine`` is delivered as one flat hardened block on the ASAP7 kit of
OpenROAD-flow-scripts, at 800 MHz on ``core_clk`` and 100 MHz on ``ring_clk``,
with nine SRAM macros.
It was built against the memory release that withdraws ``fakeram7_256x256``:
the macro list is the installed kit's less that shape, and neither the netlist
nor the GDS holds it.
This note is for the team that places the block in the controller.
The pins and registers are defined in the interface document, and the
integration notes tell you how to connect, clock and configure the block.

Delivery
--------

Release 1.1 recovers most of the repair buffers of release 1.0 (commit
2755fff), with the same RTL, outline, pins and limits
(``runs/2026-12-21-hold-recovery.rst``).
The README's Release table names its commit and the verdict of its release
run.
The figures below come from the whole sign-off of commit 911cf26, run from a
clean clone beside the locked limits, which passed (``SIGNOFF PASS``, 29
checks) with every one of the project's own scripts, unless a row says
otherwise.

=================== =========================================================== =========================
View                File                                                        Source
=================== =========================================================== =========================
Abstract            ``views/l2p_engine.lef``                                    committed
Timing views        ``views/l2p_engine_SS.lib``, ``_TT.lib``, ``_FF.lib``       committed
GDS                 ``build/l2p_engine/views/l2p_engine.gds``                   ``make views``
Netlist             ``build/l2p_engine/views/l2p_engine.v``                     ``make views``
Parasitics          ``build/l2p_engine/views/l2p_engine_SS.spef`` and so on     ``make views``
Constraints         ``build/l2p_engine/views/l2p_engine_func.sdc`` and              ``make views``
                    ``l2p_engine_shift.sdc``, both as timed
Kit set-up          ``scripts/kit_setup.tcl`` (``make kit-setup``)              committed
=================== =========================================================== =========================

Sign-off checks that the committed abstract and timing views equal the ones
that a fresh build of the same layout writes.
The GDS, netlist and parasitics are large, so you rebuild them from the
release commit with ``make views``; the layout is reproducible from the
committed files.

``make check-views`` judges all the views of a build against each other and
against the specification's limits (``runs/2026-12-21-view-check.rst``):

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
Setup slack, func, SS / TT / FF  0 ps               +46.0 / +193.0 / +272.1 ps           sign-off
Setup slack, shift, SS / TT / FF 0 ps               +530.8 / +761.4 / +885.8 ps          sign-off
Hold slack, SS / TT / FF         0 ps               +37.1 / +23.0 / +13.0 ps, both modes sign-off
Clock insertion, registers and   350 ps             287.9 ps at SS                       own report
SRAMs
Clock skew, registers and SRAMs  80 ps              68.6 ps at SS                        own report
Clock-pin slew at TT             60 ps              33.9 ps                              sign-off
Port-register skew               62.5 ps            39.9 ps at SS                        sign-off
SLVT share                       25% of cells       1.6%                                 own report
Static IR drop, VDD / VSS        3%                 1.85% / 1.82%                        sign-off
Hit latency, sustained run       6 cycles           5 cycles                             testbench
Commit rate, sustained run       2 cycles per op    1.998                                testbench
Lookup rate, sustained run       1 cycle per op     1.000                                testbench
Die area                         36,016 um2         36,015.8 um2 (238.626 x 150.93 um)   sign-off
Withdrawn shape                  none               none in netlist or GDS               own check
Power on the workload, TT        --                 53.8 mW, 43.0 mW of it in the        sign-off
                                                    SRAMs (an estimate)
Cells                            about 50,000       50,927 after synthesis, 58,954       sign-off
                                                    placed
Repair buffers                   --                 7,000, 1,086 of them for hold        own report
================================ ================== ==================================== ==========

Every figure of the table was measured on commit 911cf26
(``runs/2026-12-21-hold-recovery.rst``).

Worst paths
-----------

The worst setup paths at SS enter at ``m_axi_awready`` and end on the AXI
manager's slot registers, at +46.0 ps at sign-off; the next come from the
journal's sent pointer into the packer.
The bank select of the map cache has more than 600 ps in hand.
The worst hold paths at FF are scan links, SRAM write-data pins and the fill
buffer behind the earlier-clocked read-data registers, which the repair after
routing padded to +13.0 ps; the chip's flat timing may read them up to 6 ps
worse, which still leaves 7 ps.
The run record ``runs/2026-12-21-hold-recovery.rst`` lists the ten worst hold
paths and the repair buffers by kind against release 1.0.

Clock insertion
---------------

``core_clk`` enters at the south-west corner and reaches the registers and
SRAM clock pins between 219.3 and 287.9 ps at SS (derated, own report on the
extracted wires).
The earliest are the 174 AXI read-data registers whose clock gates were moved
one stage nearer the root; the SRAM clock pins lie between 249.8 and 269.2 ps.
The port budgets count from the mean arrival at the registers, which
sign-off measured at 243.4 ps at SS, 190.5 ps at TT and 162.6 ps at FF.
Balance the DRAM controller's tree against that mean, because the port
budgets assume it.
The timing views carry the tree as the clock pin's clock tree paths, nominal,
from 189.8 to 263.8 ps at SS, 149.9 to 207.8 ps at TT and 128.3 to 179.0 ps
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
- The cells' power comes from the sustained workload at TT, 800 MHz, and each
  SRAM adds the estimate below.

====================== ========= ==========
Macro                  Each      Instances
====================== ========= ==========
``fakeram7_64x256``    3.0 mW    4
``fakeram_256x64``     1.5 mW    1
``fakeram7_256x32``    1.0 mW    1
``fakeram7_128x64``    1.2 mW    1
``fakeregfile_128x64`` 1.2 mW    2
====================== ========= ==========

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
