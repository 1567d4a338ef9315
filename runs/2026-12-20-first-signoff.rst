First full pass to GDS and sign-off
===================================

The design at commit 755f980 (24 in-flight entries, clock gates put in by
synthesis, the older header packer) was taken from a clean checkout through the
whole flow with ``make final``: synthesis, floorplan, power grid, scan swap,
placement with the chains stitched, clock tree and its repair, routing on M1 to
M7, fill and GDS.
The flow took about twelve minutes on four threads.
The sign-off command then ran every check on that layout in both modes
(``signoff run signoff/l2p_engine.toml``), and the project's own scripts ran on
the same netlist and DEF.
The sign-off configuration then had no entries for unused ports or crossings
yet.

Flow figures
------------

================================ ===================================================
Stage                            Result
================================ ===================================================
Clock tree repair                setup WNS from -65.4 ps to +27.2 ps, 4,045 hold
                                 buffers, hold slack +10.0 ps
Global route                     overflow 197 tracks on 192 gcell edges after
                                 repair, no edge short of tracks
Detailed route                   0 violations, 0 antenna violations
Cells (final)                    61,725 standard cells, 933 clock buffers,
                                 10,850 repair buffers and inverters, 397 clock
                                 gates, 9 macros
Drop in the flow's own analysis  1.70% on VSS (not the sign-off model with bumps)
================================ ===================================================

Sign-off verdict: SIGNOFF FAIL
------------------------------

=========== ========================= ==================================================
Check       Result                    Lines from the report
=========== ========================= ==================================================
slack       PASS, 42 of 42            setup and hold met in func and shift at SS, TT and
                                      FF with extracted parasitics
electrical  PASS, 13 of 13
corners     PASS, 11 of 11
parasitics  PASS, 3 of 3
sdc         PASS, 23 of 23
constrained PASS, 19 of 19
exceptions  PASS, 3 of 3
equiv, rtl  PASS                      compared with scan_en = 0
routing     PASS, 5 of 5
drc         PASS, 3 of 3
lvs         PASS, 7 of 7              SRAMs are black boxes taken as their LEF pins
grid        PASS, 7 of 7
placement   PASS, 4 of 4
macros      PASS, 23 of 23
coverage    PASS, 3 of 3
bench       PASS, 15 of 15
size        PASS                      49,673 of the 100,000 cells planned
structure   FAIL, 4 of 6              ``constant_output: m_axi_wlast``;
                                      ``unread_input: commit_data[43]`` and 18 more
crossings   FAIL, 1 of 2              ``57386 crossings with no [[crossing]] entry``
clocks      FAIL, 14 of 16            ``slew/func/TT: 70.687 ps (at most 60),
                                      u_config_regs.counter_value[13]/CLK; 41 of 17543
                                      pins over``, and the same in shift
gatesim     FAIL, 2 of 22             ``synth/test=workload: fails from seed1, seed2,
                                      seed3, ones: requests still open after 20000
                                      cycles``; only the errors run passed
power, ir   ERROR                     ``the workload test=workload fails on the final
                                      netlist``
=========== ========================= ==================================================

Figures of the sign-off report
------------------------------

============================= ============= ============= =============
Figure                        SS            TT            FF
============================= ============= ============= =============
Setup slack, func             +39.8 ps      +200.9 ps     +281.3 ps
Setup slack, shift            +594.4 ps     +791.8 ps     +897.0 ps
Hold slack, func and shift    +26.7 ps      +13.3 ps      +6.8 ps
Clock arrival, core_clk       285 ps        214 ps        175 ps
============================= ============= ============= =============

Register clock skew 72 ps and port skew 38 ps (the report's figures, over
registers only), clock slew 70.7 ps at TT, utilization 52.4% on a core of
242.89 x 151.74 um (die 38,580 um2), 592,908 um of signal wire, 0 router
violations, lines 99.1% and branches 99.1% covered, 23 of 30 mutants caught
over all modules with the bench of that commit, and 2.002 cycles per commit.

Diagnosis and fixes
-------------------

The gate-level failure was the main finding.
Every netlist hung in the commit phase while the RTL passed.
A cycle-by-cycle comparison of the flip-flops of both simulations showed write
buffer slots 5, 6 and 7 of the AXI manager valid and never sent.
The send round robin built its slot index from an ``int`` through a size cast
that kept the sign, so synthesis took indices 4 to 7 as out of range and read
them as don't-care, while simulation took them as slots.
Equivalence checking had passed because the reference read those indices as
unknown.
The index is now an unsigned 3-bit sum (commit 81c410c); the workload and
hazards runs then pass on the synthesized netlist.
Power and IR drop could not run before that, since both need the workload on
the final netlist.

The unused port bits and the constant WLAST are now listed with their reasons,
and every crossing has an entry in the sign-off settings; neither has been run
again on a layout.

The clock slew misses at the typical corner sit on the leaves behind clock
gates that drive many flops, such as the counter value register of the
configuration block.
They are not fixed yet.

Project scripts on this layout
------------------------------

================================= ======================================= ===========
Script                            Result                                  Verdict
================================= ======================================= ===========
Clock insertion and skew, SS      latest 490.4 ps at a counter register   FAIL
(placement wire estimate)         file's read clock, earliest 339.5 ps at
                                  map bank 3; skew 150.9 ps
SLVT share                        0 of 61,725 cells                       PASS
Scan shift, every chain           7 chains of 2,317 and one of 1,318      PASS
                                  flops, three patterns each
Four-state reset (RTL)            no control output unknown in 2,000      PASS
                                  cycles after reset
Withdrawn SRAM shape              none in the netlist and the GDS         PASS
================================= ======================================= ===========

The insertion delay and skew are both over the limits of 350 ps and 80 ps, and
both extremes are SRAM clock pins, which the flow hangs on the register tree
after the tree is built.
The register and SRAM ranges are now reported apart, so the next run will show
which part misses.

The record check failed because no row had been recorded in
``runs/signoff.csv``; a partial run cannot record one.
Not run: the whole sign-off of the RTL after commit 755f980, which has the
fixes named above, a new outline and the held header record.
