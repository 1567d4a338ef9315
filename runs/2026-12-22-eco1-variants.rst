Wrong builds of STATUS [6]
==========================

The ``counters`` run of the bench patch must fail on each likely wrong build
of the new bit, or its checks could not tell a correct [6] from a wrong one.
Each wrong build is a patch under ``tests/cases/eco1_variants/`` that is
applied on top of a copy of the patched RTL.
``make eco-variants`` (``flow/eco_variants.mk``) runs ``+test=counters`` under
the simulator on the patched RTL first, which must pass, and then on each copy,
which must fail.

================= ==========================================================
Wrong build       Change in the patched RTL
================= ==========================================================
swapped_direction The underflow pulse is taken from the credit's carry instead
                  of the debit's borrow, so [6] follows overflows
wrong_file        [6] is set by any saturation in a cycle where either file
                  modifies with a debit
clear_missing     The ``CONTROL`` [1] write leaves [6] set
one_edge_early    The sticky bit is set from the modify cycle, one edge before
                  [3]
================= ==========================================================

Runs
----

Commit 36a3139, seed 1, at the 3733 grade's 1.070 ns (the default) and again
with ``ECO_VARIANT_PERIOD=1.25``.
Each run is about 50 us of simulated time and takes a few seconds::

  eco-variants: +test=counters at 1.07 ns on the patched RTL, log in build/eco1/variants/intact.log
  eco-variants: clear_missing: BENCH FAIL register 00 reads 00000040, expected 00000000 under mask ffffffcc
  eco-variants: one_edge_early: BENCH FAIL STATUS 00000008 after a clear met 2 underflowing debits, the last 32 cycles after the write
  eco-variants: swapped_direction: BENCH FAIL register 00 reads 00000008, expected 00000048 under mask ffffffcc
  eco-variants: wrong_file: BENCH FAIL register 00 reads 00000048, expected 00000008 under mask ffffffcc
  eco-variants: every wrong build fails +test=counters, as it must

================= ========================================= ================================================
Wrong build       First failing case                        First failing line, 1.25 ns
================= ========================================= ================================================
swapped_direction Small counts debited past 0               ``register 00 reads 00000008, expected 00000048``
wrong_file        Overflow beside a debit of the other file ``register 00 reads 00000048, expected 00000008``
clear_missing     Small counts debited past 0, at the clear ``register 00 reads 00000040, expected 00000000``
one_edge_early    ``CONTROL`` [1] during underflowing       ``STATUS 00000008 after a clear met 1
                  debits                                    underflowing debits, the last 25 cycles after
                                                            the write``
================= ========================================= ================================================

The wrong file shows only in the sweep over the 16 phases of the counter
refresh read, where a refresh read in the debit's file delays the debit by one
modify slot onto the other file's overflowing credit.
A monitor in a copy of the patched RTL (not part of the project) counted two
or three such cycles in every run, at both periods and with seeds 1 to 6.
The bit one edge early shows only when a clear is applied in the cycle in which
[3] is set, where set wins for [3] and [6] was already set and is cleared.
The run finds from [3] alone the offset at which a clear just misses the last
debit (24 to 33 cycles after the write's header in these runs), and then
sweeps 8 offsets around it three times.
The same monitor counted 4 to 9 clears applied in the set cycle of [3] and 3 to
10 applied one cycle later per run, over the same seeds and periods.

Beyond the four
---------------

A build with the sticky bit one edge late (the pulse delayed by a register),
tried by hand and not kept as a case, failed both periods at the same case
with ``STATUS 00000040 after a clear met 1 underflowing debits``.
The ``one_edge_early`` build also fails ``counters`` when the bench is built as
sign-off builds it (Verilator), at both periods.
The wrong builds were not put through sign-off's bench, since the bench check
runs every run on the design of the configuration only.
