Counter clearing through a core reset
=====================================

A one-line change to ``rtl/l2p_live_counters.sv`` ends the clearing after
reset at word 126 instead of word 127:

.. code-block:: systemverilog

   if (clear_index == 7'd126) begin   // the design compares with 7'd127

Word 127 of both counter files, counter indexes 1,016 to 1,023, then keeps
its count through a core reset.
The interface document's Resets section says that a core reset returns the
counters to their reset values, so the change shows at the ports of
``l2p_engine`` as a wrong ``COUNTER_DATA`` read.

Before the new test
-------------------

On commit 2299273 with the change applied, the simulator's single runs of
``+test=counters``, ``+test=ring`` and ``+test=core_reset`` (seed 1, core
clock 1.25 ns) each ended in ``BENCH PASS``.
No run held a non-zero count in word 127 across a core reset.

A read of the whole counter range right after the first reset was tried
first and left out.
It took about 260,000 cycles and still passed with the change.
A print added to a copy of the counter unit showed the reads of word 127
returning an unknown count, yet every ``COUNTER_DATA`` read through the ring
matched 0; where the unknown was lost on its way to the ring's copy was not
traced.
The macro's power-up contents are not defined either, so only a count that is
known before the reset can show a word that the clearing missed.

The new test
------------

The ``counters`` run ends by setting every lane of the first two and the last
two words of both files (indexes 0 to 15 and 1,008 to 1,023) to non-zero
values through ``COUNTER_DATA``, reading them back, applying a core reset and
reading each as 0.

Results of the simulator's single runs of ``+test=counters``:

============================== ========== ========== ==================================================
RTL                            Core clock Seeds      Result
============================== ========== ========== ==================================================
design (commit 7cb1a88)        1.25 ns    1, 2, 3    ``BENCH PASS``, 38,305 cycles to the last phase
design (commit 7cb1a88)        1.070 ns   1          ``BENCH PASS``
clearing ends at word 126      1.25 ns    1, 2, 3    ``BENCH FAIL register 0e reads 000007d8, expected
                                                     00000000 under mask ffffffff``
clearing ends at word 126      1.070 ns   1          the same failure
============================== ========== ========== ==================================================

``0x7D8`` is 2,008, the value set at index 1,016, the first lane of word 127
in file 0.

CI on a clean clone of commit 7cb1a88 with an empty ``HOME`` passed in
7 min 51 s.
Its bench passed 16 of 16 items, and its mutant draw left the same three
survivors as before: 2 and 28 of the full draw and 97 of the control draw.
