First placements at the real clock
==================================

The full-size RTL was synthesized at the slow corner and placed on the designed
floorplan (core 242.89 x 151.74 um, macros placed by query, power grid, scan
flop swap and chains stitched by location).
Timing was read from the DEF after global placement with ideal clocks, the
placement wire estimate, 5% derates (10% on the SRAMs) and 40 ps of setup
uncertainty, in both modes (``make timing-placed``).

The first placement of a 32-entry build missed by 84 ps.
After the table was cut to 24 entries the worst path moved to the journal
credit counter:

::

    Startpoint: u_intake.relocation_slot[129]   (port register)
    ... 16 OA332 cells of the same-LBA order check and slot select ...
    Endpoint: u_intake.journal_credit[7]
    slack (VIOLATED)  -95.4 ps

The credit counter took its decrement from the grant of the same cycle, so the
whole slot select sat in front of its adder.
Commits and relocations issue at most once in two cycles, so the reservation is
now registered and counted one cycle after the grant; the next commit or
relocation still sees it counted before its own check.

======================== =============== =============== ==================
Build                    func WNS (ps)   func TNS (ps)   shift WNS (ps)
======================== =============== =============== ==================
32 entries, first RTL    -84             -3,638          not read
24 entries               -95.4           -1,137.3        +907
journal credit fixed     -17.3           -67.8           +870
======================== =============== =============== ==================

The worst func paths now end at the packer's free header group counts
(u_packer.free_groups, -17 ps), within the 5% of the period (62 ps) that the
placement stage is held to.
Hold was +20 ps everywhere with ideal clocks; it is not meaningful before the
clock tree.
Nothing after global placement was run on this RTL.
