Bench patch of release 2.2
==========================

Release 2.2 adds ``STATUS`` [6], count underflow.
The released bench stays locked, and ``eco/l2p_engine_eco1_bench.patch`` is
applied to its copy in ``build/eco1/tb/`` by ``make eco-sources``.

The released bench on the patched RTL
-------------------------------------

The released model takes ``STATUS`` [31:6] as known zeros.
Run under the simulator against the patched RTL, every run passed except
``ring``, whose saturation-at-0 case debits a spilled location from two counts
of 0 and so sets [6] too::

  ring: BENCH FAIL register 00 reads 00000048, expected 00000008 under mask ffffffcc

The patch therefore begins with the model.

The patch
---------

The model keeps an underflow bit beside ``saturated``.
A debit that would take a count below 0 sets both, a credit past 65,535 sets
``saturated`` alone, a ``CONTROL`` write with bit 1 set clears both, and a
core reset clears both.
``STATUS`` reads ``{underflow, 0, 0, saturated, sticky error, 0, 0}`` in its
low seven bits, and its mask of known bits is unchanged, so bit 6 is the only
expectation that moves.

The bench has twelve runs: the eleven released runs and ``+test=counters``,
listed in ``ADDED_RUNS`` of ``scripts/eco_design.py``.
``ring`` gains one check, the refresh order of the ring's copy
(``2026-12-22-eco1-mutant11.rst``).
Every case of ``counters`` reads ``STATUS`` over the ring:

.. list-table::
   :header-rows: 1

   * - Case
     - How
     - STATUS [6] and [3]
   * - Small counts debited past 0
     - Four counts of 0 to 15 written through ``COUNTER_DATA``, each debited by up to 48 units more, then a debit of exactly 32 from a count of 32
     - 1 and 1, cleared to 0 and 0; the exact debit leaves 0 and 0
   * - Counts credited past 65,535
     - Four counts within 40 of 65,535, each credited past it, then a credit to exactly 65,535
     - 0 and 1, cleared to 0 and 0; the exact credit leaves 0 and 0
   * - Underflow and overflow in one commit
     - Old page (file 1) at 5, new page (file 0) at 65,525, 64 units
     - 1 and 1
   * - Spills
     - Old location over counts of 10 and 500, new over 1,000 and 65,530; then a credit and a debit whose two halves both saturate
     - 1 and 1; then 0 and 1, and 1 and 1
   * - Overflow beside a debit of the other file
     - 64 hitting relocations from a count of 60,000 to a full count, over the 16 phases of the refresh read, with the shown count in each file, in both directions and with no clear in between
     - 0 and 1 after all 64
   * - ``CONTROL`` [1] during underflowing debits
     - 7 single debits to find the offset at which a clear just misses the last debit, then 24 runs of 1 to 4 debits with the clear at 8 offsets around it
     - [6] equal to [3] after each run
   * - Core reset
     - A core reset with both bits set
     - 0 and 0

Results
-------

``make eco-bench`` (3733 grade) and the same checks of
``signoff/l2p_engine_eco1.toml`` (3200 grade), on commit 36a3139::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        16 of 16 items passed, 64 s

``counters`` takes about 50 us of simulated time, 0.7 s under Verilator, and
the twelve runs take 9.0 s at 1.25 ns and 9.7 s at 1.070 ns, against the bar
of 40 s.

Coverage and mutants, ``signoff run ... --only lock,design,bench,coverage,mutants -j 4``
on the same commit, beside the release sign-off of 2.1:

=================================== ============== ============== ============== ==============
Figure                              2.1, 3200      2.2, 3200      2.1, 3733      2.2, 3733
=================================== ============== ============== ============== ==============
Lines                               99.566 %       99.570 %       99.566 %       99.570 %
                                    (1606 / 1613)  (1620 / 1627)  (1606 / 1613)  (1620 / 1627)
Branches                            99.433 %       99.438 %       99.292 %       99.298 %
                                    (702 / 706)    (708 / 712)    (701 / 706)    (707 / 712)
Mutants, full draw                  28 of 30       28 of 30       27 of 30       28 of 30
Mutants, control draw               19 of 20       19 of 20       19 of 20       19 of 20
=================================== ============== ============== ============== ==============

The draw is the same as in 2.1.
Mutant 11 is now caught at both grades, and the survivors are 2, 28 and 96 at
both, each explained in ``tb/README.rst``.
The lines and branches that the patched RTL adds are all covered, and the
places left uncovered are those of 2.1.
No mutant of the draw falls in the new logic. Mutant 23, which ``hazards``
caught in 2.1, is now reported as caught by ``counters``.

What was not run
----------------

- The gate-level runs, on the resynthesized patched RTL and on the netlist of
  the change, which need the change's synthesis and layout.
- CI, which does not yet apply the patches.
- ``tb/README.rst`` is not patched. ``scripts/eco_design.py`` refuses a
  patched file that the design description does not name, so the new run is
  described here instead.
