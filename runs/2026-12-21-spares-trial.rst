Spare cells: first layouts
==========================

The flow with the spare stage was run twice from the synthesized netlist of
release 2.0, in a scratch build folder, before the plan was fixed.
Both runs used four threads.

Equivalence before the first whole build
----------------------------------------

The first run stopped after global placement, and ``make equiv`` compared its
placed netlist, spares and chains included, with the RTL.
The spare flops have no partner in the RTL, and feed only their chain links, so
the proof had to show that no compared output depends on them::

    Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to
    one), assuming inputs held at constants: scan_en=0

It took about a minute and a half.

Two hold cells against four
---------------------------

The first whole layout had two ``HB4xp67`` cells a group, 38 core and 2 ring
groups, 640 cells and 85.7 um2.
Its routed-block hold stage ended at +15.0 ps of setup at SS and +13.0 ps of hold
at FF by the flow's own timing.
The second review of the plan then showed that one ``HB4xp67`` gives 37.8 ps
rising and 45.2 ps falling at FF, so an end that needs 40 ps can take both of a
group's hold cells, and a two-bit state fed from another clock leaf needs four.
The second run has four hold cells a group, and nothing else changed:

================================== ==================== ====================
Figure                             Two hold cells       Four hold cells
================================== ==================== ====================
Groups, core / ring                38 / 2               38 / 2
Spare cells, area                  640, 85.7 um2        720, 93.9 um2
Worst reach of any kind            28.9 um (hold)       28.9 um (inv)
Setup at SS, flow's timing         +15.0 ps             +33.9 ps
Hold at FF, flow's timing          +13.0 ps             +13.0 ps
================================== ==================== ====================

The difference in setup is the spread between two placements, not the hold
cells, which are tied and take no path.

Sign-off checks on the second layout
------------------------------------

``signoff run signoff/l2p_engine_3733.toml --only timing,logic`` passed size,
structure, equivalence with the synthesized netlist and with the RTL, crossings,
parasitics, electrical, corners and slack; the run was stopped during its clock
checks to leave the cores to the whole sign-off of release 2.0.
No allow entry was needed for the spares.

=============================== ==============================
Figure (3733 grade)             Second layout
=============================== ==============================
Setup, func, SS / TT / FF       +31.4 / +115.7 / +161.9 ps
Setup, shift, SS                +295.4 ps
Hold, SS / TT / FF              +35.1 / +20.7 / +13.0 ps
Clock insertion / skew, own     286.5 / 64.9 ps
Utilization, placed             55.3%, of which spares 0.27
                                points
=============================== ==============================

Every one of the project's own scripts passed on it, the spare report and the
layout digest included, and ``make check-views`` passed at both grades.
The latest clock pin of the tree is a spare flop's (``spare_g16_sdfh_1``,
286.5 ps at SS).
The electrical check notes that neither the Liberty nor the constraints limit
fanout, so one tie cell holding a group's 31 inputs is not judged there.

The second layout's views and digests were committed, and the record run
rebuilds it from an empty folder.
