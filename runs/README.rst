Runs
====

One row for each run that decided something.
Timing is at the slow corner (SS) with ideal clocks and placement wire
estimates unless the stage says otherwise; WNS and TNS are for the ``func``
mode, and the ``shift`` mode is given where it was run.
Overflow is the global router's, and DRC the detailed router's count.
Area is the synthesis report's area, which includes the SRAM macros, except for
the full pass, which gives the placed standard-cell area of the sign-off
report.

.. list-table::
   :header-rows: 1

   * - Date
     - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 2026-12-20
     - first RTL, 32 entries
     - global placement
     - -84
     - -3,638
     - --
     - --
     - --
     - 9,991
     - ``2026-12-20-first-placement.rst``
   * - 2026-12-20
     - 32 entries, gates by synthesis
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 17,400.6
     - ``2026-12-20-inflight-size.rst``
   * - 2026-12-20
     - 24 entries
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 16,494.3
     - ``2026-12-20-inflight-size.rst``
   * - 2026-12-20
     - 24 entries
     - global placement
     - -95.4
     - -1,137.3
     - +20.0
     - --
     - --
     - 16,494.3
     - ``2026-12-20-first-placement.rst``
   * - 2026-12-20
     - journal credit a cycle later
     - global placement
     - -17.3 (shift +870)
     - -67.8
     - +20.1
     - --
     - --
     - 16,494.3
     - ``2026-12-20-first-placement.rst``
   * - 2026-12-20
     - held header record, outline re-derived
     - global placement
     - +23.8 (shift +985)
     - 0
     - +20.1
     - --
     - --
     - 16,675.1
     - ``2026-12-20-commit-rate.rst``
   * - 2026-12-20
     - full pass on 755f980
     - GDS and sign-off (routed, SS)
     - +39.8
     - 0
     - +6.8 (FF)
     - 197
     - 0
     - 10,987 (placed cells)
     - ``2026-12-20-first-signoff.rst``
   * - 2026-12-20
     - second layout on 81c410c
     - GDS, partial sign-off (routed)
     - met at every corner
     - 0
     - met at every corner
     - 239
     - 0 antenna
     - 16,675.1
     - ``2026-12-20-second-layout.rst``
   * - 2026-12-20
     - own SRAM clock buffers, SLVT tree
     - detailed route (routed, SS)
     - +51.9
     - 0
     - +8.6 (FF)
     - 203
     - 0
     - --
     - ``2026-12-20-clock-tree.rst``
   * - 2026-12-20
     - whole sign-off on e7434fd
     - GDS and sign-off (routed, SS)
     - +50.5
     - 0
     - +9.1 (FF)
     - 203
     - 0
     - 11,232 (placed cells)
     - ``2026-12-20-whole-signoff.rst``
   * - 2026-12-20
     - whole sign-off on 50fde02, SIGNOFF PASS
     - GDS and sign-off (routed, SS)
     - +44.9
     - 0
     - +6.5 (FF)
     - 209
     - 0
     - 11,218 (placed cells)
     - ``2026-12-20-whole-signoff.rst``
   * - 2026-12-21
     - hold padding after routing, layout of 4177e98
     - routed, extracted (FF)
     - +43.1
     - 0
     - +13.0 (FF)
     - 209
     - 0
     - --
     - ``2026-12-21-hold-repair.rst``
   * - 2026-12-21
     - whole sign-off on 80522c2, SIGNOFF PASS, lock judged
     - GDS and sign-off (routed, SS)
     - +44.5
     - 0
     - +13.0 (FF)
     - 209
     - 0
     - 11,244 (placed cells)
     - ``2026-12-21-release-signoff.rst``
   * - 2026-12-21
     - release run on 2755fff, SIGNOFF PASS under the release bars
     - GDS and sign-off (routed, SS)
     - +44.5
     - 0
     - +13.0 (FF)
     - 209
     - 0
     - 11,244 (placed cells)
     - ``2026-12-21-release-signoff.rst``
   * - 2026-12-21
     - check of the hand-off views of the release layout, passed
     - views of the routed layout
     - --
     - --
     - --
     - --
     - --
     - --
     - ``2026-12-21-view-check.rst``
   * - 2026-12-21
     - release bars on e096c8c with the view check, SIGNOFF PASS
     - GDS and sign-off (routed, SS)
     - +44.5
     - 0
     - +13.0 (FF)
     - 209
     - 0
     - 11,244 (placed cells)
     - ``2026-12-21-view-check.rst``
   * - 2026-12-21
     - hold recovery trials A to V4, repair buffers 10,361 down to 6,907
     - routed, flow's timing (FF)
     - --
     - --
     - +13.0 (FF)
     - --
     - --
     - --
     - ``2026-12-21-hold-recovery.rst``
   * - 2026-12-21
     - whole sign-off on 3f0ef5b, SIGNOFF FAIL (equivalence, gate-level runs)
     - GDS and sign-off (routed, SS)
     - +80.6
     - 0
     - +13.0 (FF)
     - 220
     - 0
     - --
     - ``2026-12-21-hold-recovery.rst``
   * - 2026-12-21
     - whole sign-off on 911cf26 with the record, SIGNOFF PASS, 7,000 repair
       buffers
     - GDS and sign-off (routed, SS)
     - +46.0
     - 0
     - +13.0 (FF)
     - 216
     - 0
     - 10,854 (placed cells)
     - ``2026-12-21-hold-recovery.rst``
   * - 2026-12-21
     - release run on 1d4ac16, rebuilt from synthesis, SIGNOFF PASS, same
       figures as 911cf26
     - GDS and sign-off (routed, SS)
     - +46.0
     - 0
     - +13.0 (FF)
     - 216
     - 0
     - 10,854 (placed cells)
     - ``2026-12-21-hold-recovery.rst``

The area of the first row is the cell area of a synthesis without clock gating
and is not comparable with the later rows, which give the area figure of the
synthesis report.
