Second layout, with the gate-level fix
======================================

The design at commit 81c410c (the unsigned write-buffer index, the held header
record, the outline re-derived to 234.31 x 146.61 um) was taken from a clean
checkout through ``make final`` to GDS, and the checks that the first full pass
had failed were run again on it with the sign-off command
(``--only gatesim,power,ir,clocks,structure,crossings,slack``), with the bump
feed points and the crossing entries of commit 68017b3.
The project's own scripts ran on the same layout.
The whole sign-off was not run on this layout, so its verdict is not recorded.

Flow figures
------------

================================ ===================================================
Stage                            Result
================================ ===================================================
Clock tree repair                setup WNS +24.4 ps, hold +10.0 ps with 3,393 hold
                                 buffers
Global route                     overflow 239 tracks on 234 gcell edges, no edge
                                 short of tracks
Detailed route                   0 antenna violations
Cells (final)                    1,082 clock buffers, 10,502 repair buffers and
                                 inverters, 413 clock gates, 17,975 flip-flops,
                                 9 macros
================================ ===================================================

Sign-off checks run
-------------------

=========== ======================= ===================================================
Check       Result                  Lines from the report
=========== ======================= ===================================================
gatesim     PASS, 22 of 22          every bench run passes on the synthesized and on
                                    the final netlist, from three random starts and
                                    from all ones
slack       PASS, 42 of 42          setup and hold in both modes at SS, TT and FF
power       PASS                    53.9 mW on the workload run
ir          PASS                    1.85% on VDD and 1.82% on VSS, fed at the
                                    package bumps on M9
structure   PASS                    with the unused port bits and WLAST listed
crossings   PASS                    after the FIFO pointer synchronizers were given
                                    their hold signals under ``gated_by``; the first
                                    try failed with ``logic between stage 1 and
                                    stage 2 takes u_ring_hold_sync.stage2``
=========== ======================= ===================================================

The gate, power, IR, structure and crossing rows then left the open list.

Project scripts on this layout
------------------------------

================================= ======================================= ===========
Script                            Result                                  Verdict
================================= ======================================= ===========
Clock insertion and skew, SS,     insertion 254.5 ps; skew 103.0 ps:      FAIL
extracted parasitics              registers 180.3 to 254.5 ps, SRAM clock
                                  pins 151.4 to 254.5 ps
SLVT share                        0 of 62,655 cells                       PASS
Scan shift, every chain           lengths 2,378 to 2,379 and 1,318,       PASS
                                  three patterns each
Withdrawn SRAM shape              none in the netlists and the GDS        PASS
================================= ======================================= ===========

The insertion delay now meets its limit.
The skew over the registers alone is 74 ps, within 80 ps, and the miss comes
from the SRAM clock pins, which the flow joins to the nearest ungated leaf net
after the tree is built: map bank 3 is clocked 29 ps before the earliest
register.
The next step is to hang each SRAM clock pin on a leaf whose arrival lies near
the register mean, or to add a delay buffer in front of the early banks.
