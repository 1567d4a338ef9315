Whole sign-off of the frozen RTL
================================

Two whole sign-offs ran on the RTL of commit 81c410c, each from a clean
checkout with ``make signoff SIGNOFF_FLAGS=--record``: the flow to GDS on four
threads (about twelve minutes), every check of the sign-off command in both
modes, and the project's own scripts.

First run, commit e7434fd
-------------------------

The flow carried the SRAM clock buffers and the SLVT clock tree of
``2026-12-20-clock-tree.rst``.
The verdict was ``SIGNOFF FAIL``, with 26 checks passed and one failed:

::

  FAIL  electrical   12 of 13 items passed, 520 s
          fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[7]
  SIGNOFF FAIL l2p_engine (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The scan stitch hands the last flop of each chain straight to its
``scan_out`` port.
Repair had buffered the long wires of chains 1 to 6, which end in the middle
of the core, but chains 0 and 7 end in the ring node by the west edge, so
their ports met the flops' functional fan-out directly.
The stitch now places a ``BUFx2`` beside every ``scan_out`` pin (commit
50fde02).
On a trial layout with the fix, ``--only electrical`` passed 13 of 13 items.

Every other check passed, among them timing (42 of 42 items), clocks (16 of
16), DRC, LVS, routing, equivalence, gate-level runs (22 of 22), power, IR drop,
coverage, mutants and goals.
All of the project's own scripts passed.

Second run, commit 50fde02
--------------------------

With the scan outputs buffered, the whole sign-off passed, and so did every
one of the project's own scripts; ``make signoff`` ended with status 0.
The run wrote ``runs/signoff.csv``.

::

  PASS  electrical   13 of 13 items passed, 539 s
  PASS  slack        42 of 42 items passed, 546 s
  PASS  clocks       16 of 16 items passed, 2883 s
  PASS  mutants      2 of 2 items passed, 2555 s
  SIGNOFF PASS l2p_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

================================ =============================== ===============================
Figure                           e7434fd                         50fde02
================================ =============================== ===============================
Verdict                          FAIL (electrical)               PASS
Setup slack, func, SS / TT / FF  +50.5 / +215.5 / +287.5 ps      +44.9 / +200.2 / +280.1 ps
Setup slack, shift, SS / TT / FF +449.6 / +680.4 / +808.9 ps     +561.0 / +779.8 / +898.5 ps
Hold slack, SS / TT / FF         +32.6 / +19.4 / +9.1 ps         +32.8 / +18.1 / +6.5 ps
                                 (both modes)                    (both modes)
Clock-pin slew at TT             32.8 ps                         32.5 ps
Port-register skew, SS           14.0 ps                         16.1 ps
Insertion delay, own report, SS  293.5 ps                        278.1 ps
Skew, own report, SS             44.8 ps                         39.6 ps
IR drop, VDD / VSS               1.85% / 1.82%                   1.86% / 1.82%
Power on the workload (TT)       53.95 mW                        54.09 mW
Placed cells                     62,311                          62,204
Utilization (final)              56.9%                           56.9%
SLVT share                       1.5%                            1.6%
Router violations, DRC markers   0, 0                            0, 0
================================ =============================== ===============================

The worst hold slack at each corner came out the same in both modes; the
reports were not read further to name the path.
Scan shift went through all eight chains, and the four-state simulation
showed no unknown control output after reset.
Mutants: 26 of 30 caught in the full draw (bar 85%) and 17 of 20 in the
control draw (bar 70%), the same survivors as in CI.
Coverage: 99.57% of lines and 99.43% of branches.

Unchecked or partly checked
---------------------------

- The DRC deck ran on 77 of the die's 384 windows, a sample that the sign-off
  command draws.
- Paths through the SRAMs are estimates, since their timing views are
  typical only (with a 10% derate).
- ASAP7 has one set of RC rules, so the three corners share their wires.
- Equivalence of the final netlist was proved with ``scan_en`` at 0, and the
  scan outputs were not compared; the scan shift simulation covers them.
- Activity for power comes from a simulation without cell delays, so glitch
  power is left out.

Bench change after the sign-off, commit 2613253
-----------------------------------------------

The testbench then gained a check of every register's ring copy once the core
is quiet, which changes the workload run's activity.
On the layout of 50fde02, ``signoff run --record --only
lock,design,bench,coverage,mutants,gatesim,power,ir,goals`` passed every one
of those checks with the new bench: 22 of 22 gate-level runs, the same 26 of
30 and 17 of 20 mutants, the same coverage and goals, power 54.02 mW (from
54.09) and IR drop VDD 1.85%, VSS 1.82%.
The run renewed the power figure in ``runs/signoff.csv``.
The layout checks were not run again, since the layout did not change.
