Release run of 2.1
==================

The release commit e377ede, which holds the rows of the record run
(``runs/2026-12-21-spares-record.rst``), was rebuilt from nothing and signed off
whole at both grades under the release bars.

How it was run
--------------

A clean clone of commit e377ede beside the locked limits, with ``build/`` a link
to a new, empty folder under ``/var/cache`` (not a copy of another build), ran
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12 TOOL_THREADS=4``.
The lock copy left the clone unchanged.

================= ======== =====
Stage             Started  Took
================= ======== =====
Macro list        00:53:41 1 s
Synthesis         00:53:42 1:35
Floorplan, spares 00:55:17 0:59
Global placement  00:56:16 0:45
Clock tree        00:57:02 2:21
Routing           00:59:24 1:13
Routed-block hold 01:00:38 4:19
Final and GDS     01:04:59 1:15
Views             01:06:15 1:57
Sign-off, 3733    01:08:13 44:34
Sign-off, 3200    01:52:57 38:55
Own scripts       02:32:03 7:32
================= ======== =====

Started times are the clock (UTC) on 2026-12-22.

Verdicts
--------

=============================== =============================== ===============================
Item                            3733 grade                      3200 grade
=============================== =============================== ===============================
Verdict                         ``SIGNOFF PASS``, 30 passed     ``SIGNOFF PASS``, 30 passed
Record check                    18 of 18 figures within the bar 18 of 18 figures within the bar
Not applicable                  frozen, antenna, levels, faults frozen, antenna, levels, faults
Setup, func, SS / TT / FF       +31.4 / +115.7 / +161.9 ps      +211.4 / +295.7 / +341.9 ps
Hold, SS / TT / FF              +35.1 / +20.7 / +13.0 ps        +35.1 / +20.7 / +13.0 ps
Power on the workload, TT       63.16 mW                        54.35 mW
Static IR drop, VDD / VSS       2.16% / 2.13%                   1.86% / 1.83%
Mutants, all / control          27 of 30 / 19 of 20             28 of 30 / 19 of 20
=============================== =============================== ===============================

Every one of the project's own scripts passed after both runs, the spare
report and the layout digest included, and every figure of the table equals
that of the record run.

Layout
------

The final DEF's digests equal those of the record build and
``views/layout_digest.txt``::

    layout_digest: components 76242fdb24b260ce90a4285b642bc53d634f7daa6023d6d54bc01432b72542aa (156927 components)
    layout_digest: wires 1fec1a705376437c8d674f47e0505b9843dc60c4eff7adaf3cf0cd9010584092 (62472 nets, 62011 routed)
    layout_digest: power f8216dff48538f70a4699573f45259796ecd8f9f7786d7c9f99fb947216dd221 (2 special nets)

The final DEF is also byte for byte that of the record build.
This layout is the start of the next metal-only change.
