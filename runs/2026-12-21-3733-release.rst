Whole sign-off of release 2.0 at both grades
============================================

The layout of the flow pointed at 1,070 ps (``runs/2026-12-21-3733-start.rst``),
with no RTL change, was signed off whole at both speed grades.

How it was run
--------------

A clean clone of commit 938858b beside the locked limits ran
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12 TOOL_THREADS=4``.
Its build folder was a copy of the one that had built the same inputs, so the
flow's stages found their inputs unchanged and were not run again.
The flow repeats: the trial of the start record, built from the same inputs in
two folders, gave the same final DEF byte for byte, and the flow-only layout,
built twice from synthesis in one folder, gave a final database of the same
content both times (the views stage, which hashes it, did not run again).
The target ran the 3733 configuration (``signoff/l2p_engine_3733.toml``, 69
minutes), then the 3200 configuration (``signoff/l2p_engine.toml``, 56
minutes), then the project's own scripts, and the record wrote both sets of
rows into ``runs/signoff.csv``.

Verdicts
--------

=============================== =============================== ===============================
Item                            3733 grade                      3200 grade
=============================== =============================== ===============================
Verdict                         ``SIGNOFF PASS``, 29 passed     ``SIGNOFF PASS``, 29 passed
Not applicable                  frozen, antenna, levels,        frozen, antenna, levels,
                                faults, record (written)        faults, record (written)
=============================== =============================== ===============================

Every one of the project's own scripts passed after both runs.

Figures
-------

======================================= ============================ ============================
Figure                                  3733 grade (1.070 ns)        3200 grade (1.25 ns)
======================================= ============================ ============================
Setup, func, SS / TT / FF               +11.4 / +105.3 / +150.3 ps   +191.4 / +285.3 / +330.3 ps
Setup, shift, SS / TT / FF              +344.9 / +588.8 / +708.8 ps  +344.9 / +588.8 / +708.8 ps
Hold, both modes, SS / TT / FF          +35.9 / +21.9 / +12.2 ps     +35.9 / +21.9 / +12.2 ps
Port-register skew, SS / TT / FF        41.6 / 32.8 / 28.2 ps        41.6 ps (SS)
Clock-pin slew at TT                    31.3 ps                      31.3 ps
Static IR drop, VDD / VSS               2.16% / 2.13%                VDD 1.85%, VSS 1.82%
Power on the workload, TT               62.92 mW (SRAMs 50.16)       54.15
Mutants, all / control                  27 of 30 / 19 of 20          93.3% (28 of 30) / 95% (19 of 20)
Lines / branches covered                99.6% / 99.3%                99.6% / 99.4%
Gate-level runs                         22 of 22                     22 of 22
Placed cells, cell area                 60,190, 10,981.8 um2         same layout
Utilization after routing               56.2%                        same layout
======================================= ============================ ============================

The project's own scripts on the same layout:

================== ===================================================================
Script             Result
================== ===================================================================
scan-shift         pass, 8 chains of 2,378 to 2,379 flops and one of 1,318, 3 patterns
reset-x            pass, no control output unknown in 2,000 core cycles after reset
clock-report       insertion 283.1 ps, skew 68.1 ps at SS (register pins 215.1 to
                   283.1 ps, SRAM pins 237.5 to 259.8 ps)
slvt-share         2.1% (1,289 of 60,190 cells)
check-withdrawn    no ``fakeram7_256x256`` in the netlists or the GDS
check-floorplan    all checks passed, 17,969 scan flops in the chains
check-views        pass at the 3733 grade and, as check-views-3200, at the 3200 grade
================== ===================================================================

The buffer report of the layout gave 7,147 repair buffers: 1,067 for hold
(16 on scan links, 280 behind AXI inputs), 4,965 for timing, 1,072 at ports
and 43 for slew.
The scan chains' links are 58.4 mm long (29.4 mm as stitched by location).

What changed against release 1.1
--------------------------------

The RTL, the outline and the macros are those of release 1.1, so the function
checks differ only where the period enters.
Mutant 11 (an inverted bit of the read pointer that the ring node's update
FIFO synchronizes into the core) is caught by ``ring`` at 1.25 ns and survives
at 1.070 ns, so the full draw counts 27 of 30 at the 3733 grade and 28 of 30 at
the 3200 grade, as in release 1.1; both are above the 85% bar.
The cause was not analyzed, and ``tb/README.rst`` lists the survivor.
Branch coverage reads 99.3% at 1.070 ns and 99.4% at 1.25 ns with the same
runs; which branches differ was not analyzed.
The power on the workload rose from 54.15 mW at 1.25 ns to 62.92 mW at
1.070 ns, of which the SRAM estimate, which the limits scale with the clock,
takes 43.07 and 50.16 mW; the static drop rose from 1.85% to 2.16% on VDD.

The hold figures at FF are the same at both grades, as hold does not depend
on the period, and every setup figure at 1.25 ns is the one at 1.070 ns plus
the difference of the periods or more.

Release run
-----------

The release commit cfe8f58 holds these documents and both sets of rows in
``runs/signoff.csv``.
A clean clone of it beside the locked limits ran
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=14 TOOL_THREADS=4``, with
a copy of the record run's build folder, whose stages again found their inputs
unchanged.

=============================== =============================== ===============================
Item                            3733 grade                      3200 grade
=============================== =============================== ===============================
Verdict                         ``SIGNOFF PASS``, 30 passed     ``SIGNOFF PASS``, 30 passed
Record check                    18 of 18 figures within the bar 18 of 18 figures within the bar
Time                            53 minutes                      48 minutes
=============================== =============================== ===============================

Every one of the project's own scripts passed after both runs, check-views at
both grades included, and the whole target took 109 minutes.
Not applicable at both grades: frozen, antenna, levels and faults.
The figures equal those of the record run.
