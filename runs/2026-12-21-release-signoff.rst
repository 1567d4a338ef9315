Sign-off of the repaired layout and release 1.0
===============================================

The layout of this record carries the hold repair after routing
(``2026-12-21-hold-repair.rst``), the views committed in ``views/``, and the
testbench checks of the new interface rules.
Every run below is ``make signoff`` from a clean clone of ``main`` placed
beside the project's locked limits, so that the ``lock`` check compares them,
with the flow to GDS on four threads and the sign-off on eight.

Whole sign-off with the record, commit 80522c2
----------------------------------------------

The first attempt gave the sign-off command ``--release --record``, which it
refuses (``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``), so the figures were recorded in this run and
the release run compares against them.
With ``SIGNOFF_FLAGS=--record`` the verdict was ``SIGNOFF PASS``, and every one
of the project's own scripts passed; ``make signoff`` ended with status 0.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 9 s
  PASS  slack        42 of 42 items passed, 607 s
  PASS  gatesim      22 of 22 items passed, 2500 s
  PASS  mutants      2 of 2 items passed, 2886 s
  PASS  clocks       16 of 16 items passed, 3016 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS l2p_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record
  own-checks: all passed

The other 22 checks (design, size, structure, bench, placement, coverage,
grid, crossings, equiv, electrical, parasitics, corners, lvs, rtl, routing,
power, ir, macros, drc, exceptions, constrained, sdc) passed as well.
``frozen`` (nothing is frozen), ``antenna`` (the kit has no antenna rules),
``levels`` (no hardened sub-block) and ``faults`` (none listed) had nothing to
judge, and ``record`` wrote ``runs/signoff.csv``.
``rebuilt`` found the four committed views equal to the ones that this clone
built from scratch, and the outline goal (``die_area_um2`` at most 36,016) was
met at 36,015.8 um2.

================================ =============================== ===============================
Figure                           50fde02                         80522c2
================================ =============================== ===============================
Verdict                          PASS                            PASS, lock and rebuilt judged
Setup slack, func, SS / TT / FF  +44.9 / +200.2 / +280.1 ps      +44.5 / +199.3 / +280.7 ps
Setup slack, shift, SS / TT / FF +561.0 / +779.8 / +898.5 ps     +561.0 / +779.8 / +898.5 ps
Hold slack, SS / TT / FF         +32.8 / +18.1 / +6.5 ps         +36.5 / +21.8 / +13.0 ps
                                 (both modes)                    (both modes)
Clock skew, sign-off, SS         39.4 ps                         39.4 ps
Clock-pin slew at TT             32.5 ps                         32.5 ps
Port-register skew, SS           16.1 ps                         16.1 ps
Insertion delay, own report, SS  278.1 ps                        278.2 ps
Skew, own report, SS             39.6 ps                         39.7 ps
IR drop, VDD / VSS               1.86% / 1.82%                   1.85% / 1.82%
Power on the workload (TT)       54.09 mW (54.02 with the later  54.02 mW
                                 bench)
Placed cells                     62,204                          62,558
Utilization (final)              56.9%                           57.0%
SLVT share                       1.6%                            1.6%
Mutants, all / control           26 of 30 / 17 of 20             28 of 30 / 19 of 20
Lines / branches covered         99.57% / 99.43%                 99.57% / 99.43%
Gate-level runs                  22 of 22                        22 of 22
Router violations, DRC markers   0, 0                            0, 0
================================ =============================== ===============================

The worst hold paths at FF are the repaired ends, at +13.0 ps, led by scan
links in ``u_packer`` and the AXI band (``u_packer.queue[4][3]`` to
``u_packer.queue[0][22]``).
The worst setup path at SS runs from ``relocation_data[29]`` to
``u_intake.slot_block[33]``.
The surviving mutants are numbers 2 and 28 of the full draw and 96 of the
control draw, which ``tb/README.rst`` explains.

Release run, commit 2755fff
---------------------------

The release commit adds ``runs/signoff.csv`` and the records to 80522c2.
From a fresh clone, ``make signoff SIGNOFF_FLAGS=--release`` built the flow to
GDS again and ran every check with the release bars, in which nothing may be
open and the figures are compared with ``runs/signoff.csv``.
The verdict was ``SIGNOFF PASS``, and every one of the project's own scripts
passed; ``make signoff`` ended with status 0.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 8 s
  PASS  slack        42 of 42 items passed, 563 s
  PASS  gatesim      22 of 22 items passed, 2086 s
  PASS  clocks       16 of 16 items passed, 2974 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS l2p_engine: 30 passed; not applicable: frozen, antenna, levels, faults
  own-checks: all passed

The 30 passed checks are those of the run on 80522c2 and ``record``.
Every figure equals that run's: setup +44.5 / +199.3 / +280.7 ps in ``func``
and +561.0 / +779.8 / +898.5 ps in ``shift``, hold +36.5 / +21.8 / +13.0 ps
in both modes, power 54.02 mW, 62,558 placed cells, IR drop 1.85% and 1.82%,
mutants 28 of 30 and 19 of 20, clock report 278.2 ps and 39.7 ps.

Timing views against the routed block
-------------------------------------

``make view-compare`` timed each committed timing view and the routed block
in the same corner, with an ideal clock at the pin, zero port delays, a 10 ps
input slew and 5 fF loads; the block used the same extracted wires as the
views (layout of 4177e98, equal to this one by ``rebuilt``).

=============================================== ============= ============= =============
Arc, view / block (ps)                          SS            TT            FF
=============================================== ============= ============= =============
Setup slack, ``m_axi_rdata[0]``                 1205.4/1205.1 1232.4/1232.2 1245.8/1245.5
Setup slack, ``commit_data[0]``                 833.8/833.8   988.0/988.0   1073.9/1073.9
Hold slack, ``m_axi_rdata[0]``                  -114.4/-114.4 -109.5/-109.5 -107.4/-107.4
Hold slack, ``commit_data[0]``                  -125.6/-125.6 -114.4/-114.4 -109.9/-110.0
Clock to ``lookup_resp_data[0]``, late          478.9/503.0   341.3/358.7   266.8/280.3
Clock to ``lookup_resp_data[0]``, early         434.4/413.1   318.0/302.3   251.8/239.7
Clock to ``m_axi_wdata[0]``, late               451.7/474.3   329.4/345.9   263.0/276.2
Clock tree path of ``core_clk``, late           255.7/268.5   201.9/212.0   174.2/182.9
Clock tree path of ``core_clk``, early          205.1/194.9   161.6/153.5   138.2/131.3
=============================================== ============= ============= =============

The checks at the inputs agree within 0.3 ps and carry the block's derates.
The delays of the views are nominal: the block's late figures are 5.0% above
them and its early figures 5.0% below, which is the derate of the
constraints.
The hold slacks are negative only because the comparison puts each input at
the clock pin's edge, ahead of the clock tree.

Unchecked or partly checked
---------------------------

- The DRC deck ran on 77 of the die's 384 windows, a sample that the sign-off
  command draws.
- Paths through the SRAMs are estimates, since their timing views are
  typical only (with a 10% derate).
- ASAP7 has one set of RC rules, so the three corners share their wires.
- Equivalence of the final netlist was proved with ``scan_en`` at 0; the scan
  shift simulation covers the chains.
- Activity for power comes from a simulation without cell delays, so glitch
  power is left out.
- No check judges the GDS, the netlist, the SPEF or the SDC of ``make views``
  against a reference; ``rebuilt`` covers the abstract and the timing views.
