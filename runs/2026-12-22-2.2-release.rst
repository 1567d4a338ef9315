Release run of 2.2
==================

The release commit 7fe8a87, which holds the rows of the record run
(``runs/2026-12-22-eco1-record.rst``), was rebuilt from nothing and its change
signed off whole at both grades under the release bars.

How it was run
--------------

A clean clone of commit 7fe8a87 beside the locked limits, with ``build/`` a link
to a new, empty folder under ``/var/cache`` (not a copy of another build), ran
``make eco-signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10 TOOL_THREADS=4``.
It rebuilt release 2.1's layout with the released flow, held it to
``views/layout_digest.txt``, applied the change list and signed off the change.

=================================== ======== =====
Stage                               Started  Took
=================================== ======== =====
Synthesis, with the macro list      06:40:25 1:39
Floorplan, spares                   06:42:04 1:00
Global placement                    06:43:04 0:41
Clock tree                          06:43:45 2:16
Routing                             06:46:01 1:01
Routed-block hold                   06:47:02 4:07
Final and GDS                       06:51:09 1:28
Start, digests checked              06:52:37 0:06
Change list applied and routed      06:52:43 1:28
Patched copies, change's views      06:54:11 1:59
Resynthesis of the patched RTL      06:56:10 1:26
Sign-off, 3733                      06:57:36 48:03
Sign-off, 3200                      07:45:39 41:59
Own scripts                         08:27:38 9:17
=================================== ======== =====

Started times are the clock (UTC) on 2026-12-22.

Verdicts
--------

=============================================== =============================== ===============================
Item                                            3733 grade                      3200 grade
=============================================== =============================== ===============================
Verdict                                         ``SIGNOFF PASS``, 31 passed     ``SIGNOFF PASS``, 31 passed
Record check                                    18 of 18 figures within the bar 18 of 18 figures within the bar
Not applicable                                  antenna, levels, faults         antenna, levels, faults
Frozen, cells added / removed / resized / moved 0 / 0 / 0 / 0                   0 / 0 / 0 / 0
Setup, func, SS / TT / FF                       +32.8 / +117.2 / +160.4 ps      +212.8 / +297.2 / +340.4 ps
Hold, SS / TT / FF                              +35.1 / +20.7 / +13.0 ps        +35.1 / +20.7 / +13.0 ps
Power on the workload, TT                       63.16 mW                        54.35 mW
Mutants, all / control                          93.3% / 95%                     93.3% / 95%
=============================================== =============================== ===============================

Every one of the project's own scripts on the changed layout passed after
both runs, the floorplan and scan check, the spare report against the change
list and the mask report included, and every figure of the table equals that
of the record run.
The whole run took 1:56:30.

Layout
------

The start's digests equal 2.1's, and the change's final DEF equals the record
build's byte for byte::

    start components 76242fdb24b260ce90a4285b642bc53d634f7daa6023d6d54bc01432b72542aa
    start wires      1fec1a705376437c8d674f47e0505b9843dc60c4eff7adaf3cf0cd9010584092
    start power      f8216dff48538f70a4699573f45259796ecd8f9f7786d7c9f99fb947216dd221
    2.2   components 76242fdb24b260ce90a4285b642bc53d634f7daa6023d6d54bc01432b72542aa
    2.2   wires      b9ed4244aeb73f2848cce6a8d7be3ead5bfa710faaa6d2e23f9a1cfc98cef8ca
    2.2   power      f8216dff48538f70a4699573f45259796ecd8f9f7786d7c9f99fb947216dd221
