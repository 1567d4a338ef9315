Release 2.2: the record run
===========================

``make eco-signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=10 TOOL_THREADS=4`` ran on
commit f2ab55e, in a clean clone beside the locked limits whose build folder
was a new empty folder.
It rebuilt release 2.1's layout with the released flow, started the change
only once the final DEF's digests equalled ``views/layout_digest.txt``, applied
the change list, wrote the change's views, and ran both sign-off
configurations of the change and the project's own scripts on it.

Stages
------

================================== ======== ================================== ========
Stage                              Time     Stage                              Time
================================== ======== ================================== ========
Synthesis                          1:32     Final database and GDS             1:34
Floorplan, grid, scan, spares      1:11     Start, digests checked             0:07
Placement and stitching            1:29     Change list applied and routed     1:27
Clock tree                         5:28     Change's views                     2:27
Routing                            2:04     Patched copies, resynthesis        1:56
Routed-block hold repair           6:42     Sign-off, 3733 grade               41:38
Own scripts                        9:20     Sign-off, 3200 grade               43:45
================================== ======== ================================== ========

The start's digests equal 2.1's, and the change's final DEF equals the one of
the working build byte for byte::

    start components 76242fdb24b260ce90a4285b642bc53d634f7daa6023d6d54bc01432b72542aa
    start wires      1fec1a705376437c8d674f47e0505b9843dc60c4eff7adaf3cf0cd9010584092
    start power      f8216dff48538f70a4699573f45259796ecd8f9f7786d7c9f99fb947216dd221
    2.2   components 76242fdb24b260ce90a4285b642bc53d634f7daa6023d6d54bc01432b72542aa
    2.2   wires      b9ed4244aeb73f2848cce6a8d7be3ead5bfa710faaa6d2e23f9a1cfc98cef8ca
    2.2   power      f8216dff48538f70a4699573f45259796ecd8f9f7786d7c9f99fb947216dd221

Verdicts
--------

::

    SIGNOFF PASS l2p_engine_3733_eco1: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS l2p_engine_eco1: 30 passed; not applicable: antenna, levels, faults, record

The frozen check found 0 changes to the base layers, pins and outline, and the
goals 0 cells added, removed, resized and moved; 21 nets were rerouted.
The committed views of the change equal the ones the run built.
Mutants: 28 of 30 and 19 of 20 at both grades; gate-level runs: 24 of 24.
``make eco-own-checks`` then passed every script: the scan shift of the eight
chains, the reset check on the patched RTL, the clock report (286.5 ps
insertion, 64.9 ps skew), the SLVT share (1.9%), the view checks at both
grades, the spare report against the change list and its mismatch case, and
the mask report (13 layers changed, 16 nets rerouted and 5 new).
The floorplan and scan check of the changed layout joined the own checks after
this commit and ran on the working build only.
The whole run took two hours, from 04:38 to 06:39.

Against 2.1
-----------

========================================== =========================== ===========================
Figure                                     2.1 (d64cb92, record run)   2.2 (f2ab55e, record run)
========================================== =========================== ===========================
Setup at 1.070 ns, func, SS / TT / FF      +31.4 / +115.7 / +161.9 ps  +32.8 / +117.2 / +160.4 ps
Setup at 1.25 ns, func, SS / TT / FF       +211.4 / +295.7 / +341.9 ps +212.8 / +297.2 / +340.4 ps
Setup, shift, SS / TT / FF                 +295.4 / +537.2 / +672.7 ps +295.4 / +537.2 / +672.7 ps
Hold, func, SS / TT / FF                   +35.1 / +20.7 / +13.0 ps    +35.1 / +20.7 / +13.0 ps
Cells after synthesis / placed             51,960 / 61,042             51,950 / 61,042
Utilization after routing                  56.5%                       56.5%
Clock insertion / skew, own report, SS     286.5 / 64.9 ps             286.5 / 64.9 ps
Port-register spread, SS                   34.3 ps                     34.4 ps
Power on the workload, TT, 1.070 / 1.25 ns 63.16 / 54.35 mW            63.16 / 54.35 mW
SLVT share                                 1.9%                        1.9%
IR drop VDD / VSS, 1.070 ns                2.16% / 2.13%               2.16% / 2.13%
IR drop VDD / VSS, 1.25 ns                 1.86% / 1.83%               1.86% / 1.83%
Mutants, 3733 / 3200                       90.0% / 93.3%               93.3% / 93.3%
========================================== =========================== ===========================

The worst setup figures moved by up to 1.5 ps, on paths that do not pass
through the change; the cause of the difference was not traced.
Hold at FF is unchanged.
The resynthesized patched RTL has 51,950 cells against 51,960 for 2.1, a
difference in synthesis only, since the layout keeps 2.1's cells.
