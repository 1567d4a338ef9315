Runs
====

One row for each run that decided something.
Timing is at the slow corner (SS) with ideal clocks and placement wire
estimates unless the stage says otherwise; WNS and TNS are for the ``func``
mode, and the ``shift`` mode is given where it was run.
Overflow is the global router's, and DRC the detailed router's count.
Synthesis area is the synthesis report's area, which includes the SRAM macros.
Placed cell area is the standard-cell area of the placed design in the sign-off
report, without the macros.
Period is that of ``core_clk`` in the functional mode that the run timed.

.. list-table::
   :header-rows: 1

   * - Date
     - Run
     - Period (ps)
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Synthesis area (um2)
     - Placed cell area (um2)
     - Record
   * - 2026-12-20
     - first RTL, 32 entries
     - 1,250
     - global placement
     - -84
     - -3,638
     - --
     - --
     - --
     - 9,991
     - --
     - ``2026-12-20-first-placement.rst``
   * - 2026-12-20
     - 32 entries, gates by synthesis
     - 1,250
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 17,400.6
     - --
     - ``2026-12-20-inflight-size.rst``
   * - 2026-12-20
     - 24 entries
     - 1,250
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 16,494.3
     - --
     - ``2026-12-20-inflight-size.rst``
   * - 2026-12-20
     - 24 entries
     - 1,250
     - global placement
     - -95.4
     - -1,137.3
     - +20.0
     - --
     - --
     - 16,494.3
     - --
     - ``2026-12-20-first-placement.rst``
   * - 2026-12-20
     - journal credit a cycle later
     - 1,250
     - global placement
     - -17.3 (shift +870)
     - -67.8
     - +20.1
     - --
     - --
     - 16,494.3
     - --
     - ``2026-12-20-first-placement.rst``
   * - 2026-12-20
     - held header record, outline re-derived
     - 1,250
     - global placement
     - +23.8 (shift +985)
     - 0
     - +20.1
     - --
     - --
     - 16,675.1
     - --
     - ``2026-12-20-commit-rate.rst``
   * - 2026-12-20
     - full pass on 755f980
     - 1,250
     - GDS and sign-off (routed, SS)
     - +39.8
     - 0
     - +6.8 (FF)
     - 197
     - 0
     - --
     - 10,987
     - ``2026-12-20-first-signoff.rst``
   * - 2026-12-20
     - second layout on 81c410c
     - 1,250
     - GDS, partial sign-off (routed)
     - met at every corner
     - 0
     - met at every corner
     - 239
     - 0 antenna
     - 16,675.1
     - --
     - ``2026-12-20-second-layout.rst``
   * - 2026-12-20
     - own SRAM clock buffers, SLVT tree
     - 1,250
     - detailed route (routed, SS)
     - +51.9
     - 0
     - +8.6 (FF)
     - 203
     - 0
     - --
     - --
     - ``2026-12-20-clock-tree.rst``
   * - 2026-12-20
     - whole sign-off on e7434fd
     - 1,250
     - GDS and sign-off (routed, SS)
     - +50.5
     - 0
     - +9.1 (FF)
     - 203
     - 0
     - --
     - 11,232
     - ``2026-12-20-whole-signoff.rst``
   * - 2026-12-20
     - whole sign-off on 50fde02, SIGNOFF PASS
     - 1,250
     - GDS and sign-off (routed, SS)
     - +44.9
     - 0
     - +6.5 (FF)
     - 209
     - 0
     - --
     - 11,218
     - ``2026-12-20-whole-signoff.rst``
   * - 2026-12-21
     - hold padding after routing, layout of 4177e98
     - 1,250
     - routed, extracted (FF)
     - +43.1
     - 0
     - +13.0 (FF)
     - 209
     - 0
     - --
     - --
     - ``2026-12-21-hold-repair.rst``
   * - 2026-12-21
     - whole sign-off on 80522c2, SIGNOFF PASS, lock judged
     - 1,250
     - GDS and sign-off (routed, SS)
     - +44.5
     - 0
     - +13.0 (FF)
     - 209
     - 0
     - --
     - 11,244
     - ``2026-12-21-release-signoff.rst``
   * - 2026-12-21
     - release run on 2755fff, SIGNOFF PASS under the release bars
     - 1,250
     - GDS and sign-off (routed, SS)
     - +44.5
     - 0
     - +13.0 (FF)
     - 209
     - 0
     - --
     - 11,244
     - ``2026-12-21-release-signoff.rst``
   * - 2026-12-21
     - check of the hand-off views of the release layout, passed
     - 1,250
     - views of the routed layout
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - ``2026-12-21-view-check.rst``
   * - 2026-12-21
     - release bars on e096c8c with the view check, SIGNOFF PASS
     - 1,250
     - GDS and sign-off (routed, SS)
     - +44.5
     - 0
     - +13.0 (FF)
     - 209
     - 0
     - --
     - 11,244
     - ``2026-12-21-view-check.rst``
   * - 2026-12-21
     - hold recovery trials A to V4, repair buffers 10,361 down to 6,907
     - 1,250
     - routed, flow's timing (FF)
     - --
     - --
     - +13.0 (FF)
     - --
     - --
     - --
     - --
     - ``2026-12-21-hold-recovery.rst``
   * - 2026-12-21
     - whole sign-off on 3f0ef5b, SIGNOFF FAIL (equivalence, gate-level runs)
     - 1,250
     - GDS and sign-off (routed, SS)
     - +80.6
     - 0
     - +13.0 (FF)
     - 220
     - 0
     - --
     - --
     - ``2026-12-21-hold-recovery.rst``
   * - 2026-12-21
     - whole sign-off on 911cf26 with the record, SIGNOFF PASS, 7,000 repair buffers
     - 1,250
     - GDS and sign-off (routed, SS)
     - +46.0
     - 0
     - +13.0 (FF)
     - 216
     - 0
     - --
     - 10,854
     - ``2026-12-21-hold-recovery.rst``
   * - 2026-12-21
     - release run on 1d4ac16, rebuilt from synthesis, SIGNOFF PASS, same figures as 911cf26
     - 1,250
     - GDS and sign-off (routed, SS)
     - +46.0
     - 0
     - +13.0 (FF)
     - 216
     - 0
     - --
     - 10,854
     - ``2026-12-21-hold-recovery.rst``
   * - 2026-12-21
     - layout of release 1.1 timed at the 3733 grade, no repair
     - 1,070
     - routed, extracted (SS)
     - -132.2 (shift +350.5)
     - -83,035.6
     - --
     - --
     - --
     - --
     - --
     - ``2026-12-21-3733-start.rst``
   * - 2026-12-21
     - flow pointed at 1,070 ps on 3bf233e, no RTL change, sign-off slack check
     - 1,070
     - GDS, sign-off slack (routed, SS)
     - +11.4 (shift +344.9)
     - 0
     - +12.2 (FF)
     - 254
     - 0
     - 16,782.8
     - --
     - ``2026-12-21-3733-start.rst``
   * - 2026-12-21
     - trial: AXI reset copy and no clock gates on the AXI write registers, left out
     - 1,070
     - routed, extracted (SS)
     - +3.7
     - 0
     - --
     - --
     - --
     - 16,818.7
     - --
     - ``2026-12-21-3733-start.rst``
   * - 2026-12-21
     - whole sign-off of both grades on 938858b with the record, SIGNOFF PASS at both
     - 1,070 and 1,250
     - GDS and sign-off (routed, SS)
     - +11.4 at 1,070, +191.4 at 1,250 (shift +344.9)
     - 0
     - +12.2 (FF)
     - 254
     - 0
     - --
     - 10,982
     - ``2026-12-21-3733-release.rst``
   * - 2026-12-21
     - release run on cfe8f58, SIGNOFF PASS at both grades under the release bars, same figures as 938858b
     - 1,070 and 1,250
     - GDS and sign-off (routed, SS)
     - +11.4 at 1,070, +191.4 at 1,250 (shift +344.9)
     - 0
     - +12.2 (FF)
     - 254
     - 0
     - --
     - 10,982
     - ``2026-12-21-3733-release.rst``
   * - 2026-12-21
     - release 2.0 rebuilt on cfe8f58 from an empty build folder, SIGNOFF PASS at both grades under the release bars, final DEF equal byte for byte to the released one
     - 1,070 and 1,250
     - GDS and sign-off (routed, SS)
     - +11.4 at 1,070, +191.4 at 1,250 (shift +344.9)
     - 0
     - +12.2 (FF)
     - 254
     - 0
     - 16,782.8
     - 10,982
     - ``2026-12-21-2.0-rebuild.rst``
   * - 2026-12-21
     - spare cells, first layout, two hold cells a group
     - 1,070
     - routed, flow's timing after the hold stage (SS)
     - +15.0
     - --
     - +13.0 (FF)
     - --
     - --
     - 16,782.8
     - --
     - ``2026-12-21-spares-trial.rst``
   * - 2026-12-21
     - spare cells, second layout, four hold cells a group, sign-off timing and logic checks only
     - 1,070
     - routed, sign-off timing (SS)
     - +31.4 (shift +295.4)
     - 0
     - +13.0 (FF)
     - 328
     - 0
     - 16,782.8
     - --
     - ``2026-12-21-spares-trial.rst``
   * - 2026-12-21
     - release 2.1 with spare cells, record run on d64cb92 from an empty build folder, SIGNOFF PASS at both grades
     - 1,070 and 1,250
     - GDS and sign-off (routed, SS)
     - +31.4 at 1,070, +211.4 at 1,250 (shift +295.4)
     - 0
     - +13.0 (FF)
     - 328
     - 0
     - 16,782.8
     - 11,070
     - ``2026-12-21-spares-record.rst``
   * - 2026-12-22
     - release run of 2.1 on e377ede from an empty build folder, SIGNOFF PASS at both grades under the release bars, digests equal to the record build's
     - 1,070 and 1,250
     - GDS and sign-off (routed, SS)
     - +31.4 at 1,070, +211.4 at 1,250 (shift +295.4)
     - 0
     - +13.0 (FF)
     - 328
     - 0
     - 16,782.8
     - 11,070
     - ``2026-12-22-2.1-release.rst``
   * - 2026-12-22
     - release 2.2, the first layout of the metal-only change on the rebuilt 2.1 database: logic, timing at 1,070 ps, layout and decks checks and own checks passed
     - 1,070
     - change routed, sign-off checks by group (routed, SS)
     - +32.8 (shift +295.4)
     - 0
     - +13.0 (FF)
     - --
     - 0
     - --
     - 11,070
     - ``2026-12-22-eco1-first-change.rst``
   * - 2026-12-22
     - release 2.2, the bench patch on the patched RTL: twelve runs, four wrong builds, mutant 11
     - 1,070 and 1,250
     - RTL simulation
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - ``2026-12-22-eco1-bench.rst``, ``2026-12-22-eco1-variants.rst``, ``2026-12-22-eco1-mutant11.rst``
   * - 2026-12-22
     - release 2.2, record run on f2ab55e from an empty build folder, SIGNOFF PASS at both grades, 0 cells added, removed, resized or moved
     - 1,070 and 1,250
     - change routed, GDS and sign-off (routed, SS)
     - +32.8 at 1,070, +212.8 at 1,250 (shift +295.4)
     - 0
     - +13.0 (FF)
     - --
     - 0
     - --
     - 11,070
     - ``2026-12-22-eco1-record.rst``
   * - 2026-12-22
     - release run of 2.2 on 7fe8a87 from an empty build folder, SIGNOFF PASS at both grades under the release bars, final DEF equal to the record build's
     - 1,070 and 1,250
     - change routed, GDS and sign-off (routed, SS)
     - +32.8 at 1,070, +212.8 at 1,250 (shift +295.4)
     - 0
     - +13.0 (FF)
     - --
     - 0
     - --
     - 11,070
     - ``2026-12-22-2.2-release.rst``
   * - 2026-12-22
     - release run of 2.2 repeated on a new machine on 3dbf9a1 from an empty build folder, SIGNOFF PASS at both grades under the release bars, the same final DEF
     - 1,070 and 1,250
     - change routed, GDS and sign-off (routed, SS)
     - +32.8 at 1,070, +212.8 at 1,250
     - 0
     - +13.0 (FF)
     - --
     - 0
     - --
     - 11,070
     - ``2026-12-22-2.2-release-rerun.rst``
   * - 2026-12-23
     - release 2.2's change folded into the RTL, laid out from synthesis (b308ef9)
     - 1,070
     - routed, sign-off slack (routed, SS)
     - +7.0
     - 0
     - +12.6 (FF)
     - --
     - 0
     - --
     - --
     - ``2026-12-23-2.3-record.rst``
   * - 2026-12-23
     - the seven mends of release 2.3, trial layout
     - 1,070
     - routed, sign-off slack (routed, SS)
     - +7.75
     - 0
     - +13.1 (FF)
     - --
     - 0
     - --
     - --
     - ``2026-12-23-2.3-record.rst``
   * - 2026-12-23
     - record run of release 2.3 on f1e0309 from an empty build folder, SIGNOFF OPEN at both grades (power goals of release 3.0 open)
     - 1,070 and 1,250
     - GDS and sign-off (routed, SS)
     - +7.75 at 1,070, +187.8 at 1,250 (shift +215.1)
     - 0
     - +13.1 (FF)
     - 229 tracks
     - 0
     - 16,741.0
     - 11,034
     - ``2026-12-23-2.3-record.rst``
   * - 2026-12-23
     - ``counters`` run: counts of the first and last words of both counter files through a core reset, on the design and with the clearing ended at word 126
     - 1,070 and 1,250
     - RTL simulation
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - ``2026-12-23-counter-clear-test.rst``

The area of the first row is the cell area of a synthesis without clock gating
and is not comparable with the later rows, which give the area figure of the
synthesis report.
