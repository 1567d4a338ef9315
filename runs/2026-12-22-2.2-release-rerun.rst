Release run of 2.2, repeated on a new machine
=============================================

The machine that ran the release run of 2.2 (``runs/2026-12-22-2.2-release.rst``)
was replaced, with its build folders.
The release run was repeated on the new machine, on commit 3dbf9a1, which
differs from the release commit 7fe8a87 only in documents and run records.
It shows that 2.2 rebuilds from the committed files alone and passes again
under the release bars.

How it was run
--------------

A clean clone of commit 3dbf9a1 beside the locked limits, with ``build/`` a
link to a new, empty folder under ``/var/cache``, ran
``make eco-signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10 TOOL_THREADS=4``
under sign-off command version 1.6d.
The copy of the locked limits differed from the committed files in their dates
only.

The stage times below are read from the times of the files that each stage
wrote. This machine is faster than the old one, so the times are not
comparable with those of the first release run.

=================================== ======== =====
Stage                               Ended    Took
=================================== ======== =====
Synthesis, with the macro list      14:28:28 0:43
Floorplan, spares                   14:28:48 0:20
Global placement                    14:29:08 0:20
Clock tree                          14:30:12 1:04
Routing                             14:30:45 0:33
Routed-block hold                   14:32:43 1:58
Final and GDS                       14:33:21 0:38
Change list applied and routed      14:33:46 0:25
Patched copies                      14:34:50 1:04
Resynthesis of the patched RTL      14:35:26 0:36
Sign-off, 3733                      14:54:06 18:40
Sign-off, 3200                      15:12:57 18:51
Own scripts, change's views         15:17:53 4:56
=================================== ======== =====

The run started at 14:27:45 UTC on 2026-12-22 and took 50:08.

Verdicts
--------

=============================================== =============================== ===============================
Item                                            3733 grade                      3200 grade
=============================================== =============================== ===============================
Verdict                                         ``SIGNOFF PASS``, 31 passed     ``SIGNOFF PASS``, 31 passed
Record check                                    18 of 18 figures within the bar 18 of 18 figures within the bar
Not applicable                                  antenna, levels, faults         antenna, levels, faults
Setup, func, SS                                 +32.8 ps                        +212.8 ps
Hold, worst                                     +13.0 ps                        +13.0 ps
Power on the workload, TT                       63.16 mW                        54.35 mW
Cells after synthesis                           51,950                          51,950
=============================================== =============================== ===============================

Every one of the project's own scripts on the changed layout passed.
This includes the floorplan and scan check, the spare report against the change
list, the mask report (13 of 20 layers changed, M1 to M7 and V1 to V6), and
the checks of the change's views at both grades.

Layout
------

The start's digests equal ``views/layout_digest.txt``.
The wires digest of the change's final DEF is
b9ed4244aeb73f2848cce6a8d7be3ead5bfa710faaa6d2e23f9a1cfc98cef8ca, the same as in
the record and release runs.
Its components and power digests equal 2.1's.
The release commit of 2.2 stays 7fe8a87.
