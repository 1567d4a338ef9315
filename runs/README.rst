Runs
====

One row for each run that decided something.
Timing is at the slow corner (SS) with ideal clocks and placement wire
estimates unless the stage says otherwise; WNS and TNS are for the ``func``
mode, and the ``shift`` mode is given where it was run.
Overflow is the global router's, and DRC the detailed router's count.
Area is the synthesized cell area without macros.

========== ======================== ============== ========= ========== ========= ======== ===== =========== ==========================================
Date       Run                      Stage reached  WNS (ps)  TNS (ps)   Hold (ps) Overflow DRC   Area (um2)  Record
========== ======================== ============== ========= ========== ========= ======== ===== =========== ==========================================
2026-12-20 first RTL, 32 entries    global place   -84       -3,638     --        --       --    9,991       ``2026-12-20-first-placement.rst``
2026-12-20 32 entries, gated by     synthesis      --        --         --        --       --    17,400.6    ``2026-12-20-inflight-size.rst``
           synthesis
2026-12-20 24 entries               synthesis      --        --         --        --       --    16,494.3    ``2026-12-20-inflight-size.rst``
2026-12-20 24 entries               global place   -95.4     -1,137.3   +20.0     --       --    16,494.3    ``2026-12-20-first-placement.rst``
2026-12-20 journal credit one       global place   -17.3     -67.8      +20.1     --       --    16,494.3    ``2026-12-20-first-placement.rst``
           cycle later                             (shift                                                   
                                                   +870)
========== ======================== ============== ========= ========== ========= ======== ===== =========== ==========================================

The area of the first row is the cell area of a synthesis without clock gating
and is not comparable with the later rows, which give the area figure of the
synthesis report.
