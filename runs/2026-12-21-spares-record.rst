Record run of release 2.1
=========================

Release 2.1 adds 40 groups of spare cells to the layout of release 2.0
(the specification's section on spare cells, ``runs/2026-12-21-spares-trial.rst``).
This run rebuilt it from an empty build folder and signed it off whole at both
speed grades, renewing the rows of both configurations in ``runs/signoff.csv``.

How it was run
--------------

A clean clone of commit d64cb92 beside the locked limits, with ``build/`` a link
to a new, empty folder under ``/var/cache``, first ran
``make views TOOL_THREADS=4``, while the rebuild of release 2.0 finished its
sign-off, and then ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12
TOOL_THREADS=4``, which found every stage of the flow done in that folder and
went on to the two sign-offs and the project's own scripts.

=================== ========== ========
Stage               Started    Took
=================== ========== ========
Macro list          22:47:47   1 s
Synthesis           22:47:48   1:31
Floorplan, spares   22:49:19   0:52
Global placement    22:50:11   0:39
Clock tree          22:50:50   2:30
Routing             22:53:20   1:07
Routed-block hold   22:54:28   3:50
Final and GDS       22:58:19   1:04
Views               22:59:24   1:45
Sign-off, 3733      23:19:37   43:24
Sign-off, 3200      00:03:11   41:36
Own scripts         00:44:58   7:32
=================== ========== ========

Started times are the clock (UTC) on 2026-12-21, and from 00:00 on 2026-12-22.

Layout
------

The final DEF is byte for byte that of the second spare layout
(``runs/2026-12-21-spares-trial.rst``), and the committed views equal the
fresh ones.
Its digests, which ``make layout-digest`` held to ``views/layout_digest.txt``::

    layout_digest: components 76242fdb24b260ce90a4285b642bc53d634f7daa6023d6d54bc01432b72542aa (156927 components)
    layout_digest: wires 1fec1a705376437c8d674f47e0505b9843dc60c4eff7adaf3cf0cd9010584092 (62472 nets, 62011 routed)
    layout_digest: power f8216dff48538f70a4699573f45259796ecd8f9f7786d7c9f99fb947216dd221 (2 special nets)

Verdicts
--------

=============================== =============================== ===============================
Item                            3733 grade                      3200 grade
=============================== =============================== ===============================
Verdict                         ``SIGNOFF PASS``, 29 passed     ``SIGNOFF PASS``, 29 passed
Not applicable                  frozen, antenna, levels,        frozen, antenna, levels,
                                faults, record (written)        faults, record (written)
=============================== =============================== ===============================

Every one of the project's own scripts passed after both runs: the scan shift
through the eight chains (2,389 and 2,390 flops in chains 0 to 6, 1,322 in
chain 7), the four-state reset check, the clock report (286.5 ps of insertion
and 64.9 ps of skew at SS, the latest sink a spare flop), the SLVT share (1.9%),
the withdrawn shape, the floorplan check, the view checks at both grades, the
spare report (28.9 um worst reach, every spare as planned, the ring spare flops
a median 14.9 um and at most 32.7 um from the ring node's flops) and the layout
digest, equal to ``views/layout_digest.txt``.

Figures
-------

======================================= ============================ ============================
Figure                                  3733 grade (1.070 ns)        3200 grade (1.25 ns)
======================================= ============================ ============================
Setup, func, SS / TT / FF               +31.4 / +115.7 / +161.9 ps   +211.4 / +295.7 / +341.9 ps
Setup, shift, SS / TT / FF              +295.4 / +537.2 / +672.7 ps  +295.4 / +537.2 / +672.7 ps
Hold, both modes, SS / TT / FF          +35.1 / +20.7 / +13.0 ps     +35.1 / +20.7 / +13.0 ps
Port-register skew, SS                  34.3 ps                      34.3 ps
Clock-pin slew at TT                    30.7 ps                      30.7 ps
Static IR drop, VDD / VSS               2.16% / 2.13%                1.86% / 1.83%
Power on the workload, TT               63.16 mW (SRAMs 50.16)       54.35 mW (SRAMs 43.07)
Mutants, all / control                  27 of 30 / 19 of 20          28 of 30 / 19 of 20
Lines / branches covered                99.6% / 99.3%                99.6% / 99.4%
Gate-level runs                         22 of 22                     22 of 22
Placed cells, cell area                 61,042, 11,069.9 um2         same layout
Utilization after routing               56.5%                        same layout
======================================= ============================ ============================

The record wrote the rows of both configurations into ``runs/signoff.csv``.
Against release 2.0 the worst setup at SS is 20.0 ps better, the worst hold at
FF 0.8 ps better, and the power at TT 0.24 mW higher at 1.070 ns.
The structure, equivalence (with the synthesized netlist and with the RTL) and
crossings checks passed with the spares in the final netlist, and no allow
entry names them.
The gate-level runs of both netlists passed with the spare flops in the chains.

``make view-compare`` at both grades, on the build of the second spare layout
(the same final DEF), timed each timing view against the routed block in its
corner: the port slacks agree within 1 ps (``m_axi_rdata[0]`` setup at SS
1,063.8 ps on the block and 1,064.5 ps on the view at 1.070 ns), and the views'
clock-to-output and clock tree figures are nominal, 5% under the block's
derated ones, as the integration notes say.
