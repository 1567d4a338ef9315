Release 2.0 rebuilt from an empty build folder
==============================================

The record and release runs of release 2.0 used a copy of an earlier build
folder, so no stage of the flow ran in them.
This run rebuilt 2.0 from nothing and signed it off again under the release
bars, to show that the released layout is what ``make`` gives from its commit.

How it was run
--------------

A clean clone of commit cfe8f58 beside the locked limits, with ``build/`` a
link to a new, empty folder under ``/var/cache``, ran
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10 TOOL_THREADS=4``.
The lock copy left the clone unchanged.

=================== ========== ========
Stage               Started    Took
=================== ========== ========
Macro list          21:37:13   1 s
Synthesis           21:37:14   1:22
Floorplan           21:38:36   0:26
Global placement    21:39:02   0:45
Clock tree          21:39:48   3:43
Routing             21:43:32   1:35
Routed-block hold   21:45:08   4:21
Final and GDS       21:49:29   1:08
Views               21:50:37   1:46
Sign-off, 3733      21:52:25   45:38
Sign-off, 3200      22:38:14   41:23
Own scripts         23:19:47      6:41
=================== ========== ========

Times are minutes and seconds of the clock on 2026-12-21 (UTC).

Verdicts
--------

=============================== =============================== ===============================
Item                            3733 grade                      3200 grade
=============================== =============================== ===============================
Verdict                         ``SIGNOFF PASS``, 30 passed     ``SIGNOFF PASS``, 30 passed
Record check                    18 of 18 figures within the bar 18 of 18 figures within the bar
Not applicable                  frozen, antenna, levels, faults frozen, antenna, levels, faults
Setup, func, SS / TT / FF       +11.4 / +105.3 / +150.3 ps      +191.4 / +285.3 / +330.3 ps
Hold, SS / TT / FF              +35.9 / +21.9 / +12.2 ps        +35.9 / +21.9 / +12.2 ps
Power on the workload, TT       62.92 mW                        54.15 mW
Static IR drop, VDD / VSS       2.16% / 2.13%                   1.85% / 1.82%
Mutants, all / control          27 of 30 / 19 of 20             28 of 30 / 19 of 20
=============================== =============================== ===============================

Every one of the project's own scripts passed after both runs, and every
figure of the table equals that of the release run of 2.0.

Layout
------

The final DEF of this build is byte for byte the final DEF of the build that
the 2.0 record and release runs used, and ``scripts/layout_digest.py`` gives the
same digests for both::

    layout_digest: components e7a721d1803dc7e2acc0b9c3c632b0d7902d453e3de9025d47df1dbf1ce09b11 (156404 components)
    layout_digest: wires 31c4defb9bb955c0768b3da01ddfd5bb31e289329c3e934158a0e595f6540802 (62218 nets, 61759 routed)
    layout_digest: power f8216dff48538f70a4699573f45259796ecd8f9f7786d7c9f99fb947216dd221 (2 special nets)

No figure moved, so the record check passed at both grades with the rows of
release 2.0, and nothing needed finding out.
