Release 2.2: the first layout of the change
===========================================

The change list was applied to the rebuilt final database of release 2.1 in
the working build folder, before the plan's text was corrected after its
review, and every check that could judge it was run on the result.
All runs used four threads.

The start and the stage
-----------------------

``make eco-start`` found the final DEF of the build equal to
``views/layout_digest.txt`` and copied the database.
``make eco-change`` then took 2 minutes from the change list to the GDS::

    eco: 47 changes read from eco/l2p_engine_eco1.changes
    eco: dont-touch lifted from 7 spares and 3 tie nets
    eco: 21 nets to route
    [INFO DRT-0199]   Number of violations = 0.
    eco: detailed routing ends with 0 violations
    [INFO ANT-0002] Found 0 net violations.

The stage was run again after its script moved to ``eco/``, and gave the same
wires digest (``b9ed4244...``).

Logic checks
------------

``signoff run signoff/l2p_engine_3733_eco1.toml --only frozen,equiv,rtl,structure``
passed all four: structure (102 s), equiv (275 s), frozen (305 s) and rtl
(452 s).
The frozen check gave 0 cells added, removed, resized and moved, and 21 nets
rerouted.
Equivalence paired ``spare_g04_sdfh_0`` and ``spare_g08_sdfh_0`` with
``u_live_counters.underflow`` and ``u_config_regs.underflow`` with no allow or
inserted entry.

An own equivalence run, the placed netlist's job applied to the routed
netlist against the patched RTL, failed to decide in 4.5 minutes::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

It listed the clock gates and 577 registers without partners, so the job of
the placed netlist does not serve a netlist with its clock tree; the target was
dropped, and sign-off's checks stand for the proof.

Timing
------

``--only crossings,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
passed crossings, electrical, parasitics, slack (42 items) and corners at the
3733 grade.
The paths that the change touches, on the views' extracted wires of each
layout, in the functional mode at 1,070 ps (setup at SS, hold at FF):

======================================== ========= ========= =========
Path                                     2.1       2.2       FF hold
======================================== ========= ========= =========
File 1's write-data pins, worst          +49.3 ps  +44.9 ps  +17.3 ps
File 0's write-data pins, worst          +61.3 ps  +61.2 ps  +19.3 ps
Worst through ``_022209_``               +106.4 ps +87.9 ps  +78.1 ps
``u_live_counters.saturated`` D          +154.1 ps +154.0 ps +75.8 ps
``send_entry[14]`` D                     +229.5 ps +183.8 ps +71.4 ps
Pulse register D                         --        +249.1 ps +52.8 ps
Sticky register D                        --        +437.2 ps +45.2 ps
======================================== ========= ========= =========

The worst setup and hold paths of the block do not pass through the change.

Own checks and masks
--------------------

``make eco-own-checks`` passed: the scan shift of all eight chains, the reset
check on the patched RTL, the clock report (286.5 ps insertion, 64.9 ps
skew), the SLVT share (1.9%), the view checks at both grades, the spare
report and its mismatch case, and the mask report.
The mask report found the components and power digests equal to 2.1's, 16
nets rerouted and 5 new, and 13 of the 20 layers changed (M1 to M7 and V1 to
V6).
The taps ``_034107_``, ``_039549_`` and ``net13283`` reach M7, because their
new wires run 30 to 40 um to their groups, and each net touched is routed
whole.

Layout, decks and gate-level runs
---------------------------------

Once the bench patch stood, ``--only placement,macros,grid,routing,antenna,power,ir,drc,lvs,rebuilt,gatesim``
at the 3733 grade passed every check that applied: placement, macros, grid,
routing, LVS, power, IR drop, DRC, the rebuilt views (4 items) and the
gate-level runs (24 of 24, the twelve runs on the synthesized and the final
netlist); antennas were not applicable.
``make eco-view-compare`` agreed with the routed block within 1.0 ps of slack
at both grades, as it did for 2.1.

What was not run
----------------

The 3200 grade's timing was started and stopped, to leave the cores to the
record run, which judges it.
