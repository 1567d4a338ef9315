Release 2.3 laid out again and signed off
=========================================

Release 2.3 builds the block from synthesis with the seven mends in the RTL
(the specification's section on release 2.3), on release 2.1's outline, pins,
macros, floorplan, grid, constraints and flow settings.
Two trial layouts came first, then the record run.

Trial layouts
-------------

Each was built with ``make final`` in a clone beside the locked limits and
timed with ``signoff run signoff/l2p_engine_3733.toml --only slack,electrical``
(routed, extracted, func at SS and hold at FF).

======================================= ======== ========================================== ======= =========
RTL                                     Threads  Worst setup at 1,070 ps, SS                Hold FF Verdict
======================================= ======== ========================================== ======= =========
b308ef9: release 2.2's change folded    4        +7.0 ps, ``relocation_data[10]`` to        +12.6   pass
into ``rtl/``, no mend                           ``u_intake.slot_block[30]``
The seven mends, trial merge            4        +7.75 ps, ``relocation_data[19]`` to       +13.1   pass
                                                 ``u_intake.slot_block[31]``
======================================= ======== ========================================== ======= =========

Both layouts met timing, and the worst path is the same in both: a request
port through the intake's same-LBA search, which the mends do not lengthen
(the port-register select of the head-of-line mend is a register).
Release 2.1 read +31.4 ps on this path group with the same RTL of the search;
the difference is the layout's, since the folded RTL alone lost it too.
No closure change was made, because every bar is met.

Record run
----------

A clean clone of commit f1e0309 beside the locked limits, with ``build/`` a
link to a new, empty folder, ran
``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8 SIGNOFF_CORES=8`` under
sign-off command version 1.6d, from 01:27 to about 02:23 UTC on 2026-12-23.
The final DEF's digests equal those committed in ``views/layout_digest.txt``
from the trial build of the same RTL, so the layout rebuilds exactly.

========================== ===================================== =====================================
Item                       3733 grade (1.070 ns)                 3200 grade (1.25 ns)
========================== ===================================== =====================================
Verdict                    ``SIGNOFF OPEN``, 28 passed, open:    ``SIGNOFF OPEN``, 28 passed, open:
                           goals                                 goals
Open                       power 63.15 mW, goal 56.8 mW          power 54.341 mW, goal 48.9 mW
Setup, func, SS / TT / FF  +7.75 / +120.6 / +163.8 ps            +187.8 / +300.6 / +343.8 ps
Setup, shift, SS           +215.1 ps                             +215.1 ps
Hold, SS / TT / FF         +33.1 / +20.4 / +13.1 ps              +33.1 / +20.4 / +13.1 ps
Port-register skew, SS     27.3 ps (limit 53.5)                  27.3 ps (limit 62.5)
IR drop VDD / VSS          2.16% / 2.12%                         1.85% / 1.82%
Mutants, all / control     28 of 30 / 19 of 20                   28 of 30 / 19 of 20
Lines / branches           99.6% / 99.5%                         99.6% / 99.5%
Gate-level runs            24 of 24                              24 of 24
Cells after synthesis      51,207                                51,207
========================== ===================================== =====================================

Lines from the report of the 3733 grade::

  OPEN  goals        4 of 5 items passed, 0 s
          fail power_mw: 63.15 (at most 56.8) [open: ...]
  figures: ... power_mw=63.15 period_ns=1.07 setup_slack_ns=0.00775 hold_slack_ns=0.013131 ...
  SIGNOFF OPEN l2p_engine_3733 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

Every one of the project's own scripts passed: scan shift through eight chains,
the four-state reset check, the clock report (insertion 284.9 ps, skew
53.1 ps at SS), SLVT share 2.4%, the withdrawn shape, the floorplan and scan
check (utilization 55.4% placed), the views at both grades, the spare report
(every kind within 28.9 um, area 0.86% of release 2.0's cells) and the layout
digest.
The global router ended with 229 tracks of overflow on 226 gcell edges (0.2%
of the die over its capacity, the tightest at 58 um, 82 um); detailed routing
left 0 violations.

The power goals are those set for release 3.0, whose power work is deferred,
so they stand in ``signoff/pending`` and the verdict is ``SIGNOFF OPEN``:
release 2.3 is not signed off.
Against release 2.2 the power is the same within 0.01 mW at both grades.
The mutant that survives the control draw is 97, the owner-slot term of the
fill issue condition, which the bench notes give as 96 (the draw's numbers
follow the code).
