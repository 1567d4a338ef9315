Mutant 11 at the 3733 grade
===========================

Mutant 11 of the full draw inverts bit 0 of the synchronized read pointer of
the FIFO that carries register updates from the core to the ring's copy
(``u_ring_node.u_update_queue.u_read_pointer_sync.stage2[0]``).
In the sign-off of release 2.1 the ``ring`` run caught it at the 3200 grade and
passed with it at the 3733 grade::

  full_3200: BENCH FAIL 7 reads got retry 42 or more ring cycles after an OK write, first: read of 1e sampled 42 ring cycles after an OK write of 1e got retry
  full:      ring: first OK read of the written word at most 35 ring cycles after the write
  full:      BENCH PASS

Cause
-----

The write side of the FIFO compares its 3-bit Gray pointer with the
synchronized read pointer for equality, modulo 8.
Inverting Gray bit 0 flips bit 0 of the binary pointer, so the core sees the
read pointer one ahead when it is even and one behind when it is odd, and each
pop of the ring moves the core's view by +3 and -1 in turn.
After a -1 step the write pointer is one past the new stop point, so the core
writes on through a whole lap of eight (seven entries), and after a +3 step it
writes three.
The core therefore writes five entries for every one that the ring reads, and
overwrites entries of the four-word FIFO that the ring has not yet read.
The ring still reads one slot each ring cycle and takes whatever word was last
written there.

The outcome depends on the number of core cycles in a ring cycle, not on the
speed as such.
With 9 or more, the lap of seven writes and the two-flop synchronizer fit in
one ring cycle, so the ring finds a new entry in every cycle and the words
reach the copy in stride 5 (0, 5, 10, ...) instead of in address order.
Since 5 and 32 have no common factor, every word is still refreshed every 32
ring cycles, with data younger than in the correct FIFO, and no read waits
longer.
With 8, the lap does not finish before the next pointer change arrives, the
ring finds the FIFO empty one cycle in five, and each word is refreshed only
every 40 ring cycles, so a read 42 ring cycles after a write can get retry.
The ring clock of the testbench is 10.01 ns:

============ ==================== ========================== ==========================
Core clock   Core cycles per ring Refresh period of a word,  Refresh period of a word,
             cycle                correct FIFO (ring cycles) mutant 11 (ring cycles)
============ ==================== ========================== ==========================
1.070 ns     9.35                 32                         32, stride 5
1.25 ns      8.01                 32                         40, stride 5, 20% empty
============ ==================== ========================== ==========================

The periods were counted by a monitor in a copy of the patched RTL with the
bit inverted in the update queue alone (the ``ring`` run under the simulator),
and by a cycle model of the FIFO swept over core clocks from 0.80 to 1.30 ns,
which gives a period longer than 32 from about 8.9 core cycles per ring cycle
down.
At the 3733 grade a ring clock above about 104 MHz would be needed to show the
mutant in the latency of a read, and the interface gives 100 MHz.
Neither the monitor nor the model is part of the project.

The check that kills it
-----------------------

The interface says that the core sends the 32 words to the copy in turn, one
each ring cycle.
The ``ring`` run of the bench patch now checks that order after 24 single
writes: each write is followed by reads of ``COUNTER_DATA`` (0x0E) and
``RUN_STATUS`` (0x0F) in turn in every packet slot, both of which the write
makes not valid.
In address order ``RUN_STATUS`` is valid again one ring cycle after
``COUNTER_DATA``, or 31 before it when the refresh starts at ``RUN_STATUS``.
Each word is read every fourth ring cycle, so the first OK reads must be -3 to
+5 or -35 to -27 ring cycles apart.
Stride 5 puts them 13 ring cycles apart (or -19), which is read as 10 to 18.

On the patched RTL, ``make eco-bench`` (3733 grade)::

  ring: RUN_STATUS after COUNTER_DATA, ring cycles (writes): 2 (16) -30 (1) -2 (7) (cycle 257241)
  ring: reads after the ring reset (cycle 269489)
  BENCH PASS

Sign-off's mutant run of the bench patch (commit 36a3139), at both grades::

  eco1_mutants      11,all,caught,test=ring  BENCH FAIL after a write of 0e, RUN_STATUS first read OK -18 ring cycles after COUNTER_DATA (26 and 8)
  eco1_mutants_3200 11,all,caught,test=ring  BENCH FAIL after a write of 1c, RUN_STATUS first read OK 18 ring cycles after COUNTER_DATA (18 and 36)

=========================== ======================= =======================
Mutant 11                   Release 2.1 bench       Bench patch of 2.2
=========================== ======================= =======================
3200 grade (1.25 ns)        caught, ``ring``        caught, ``ring``
3733 grade (1.070 ns)       survived                caught, ``ring``
=========================== ======================= =======================

The check adds 24 writes to the ``ring`` run, about 19,000 core cycles of its
270,000 at 1.070 ns.
Under the simulator the ring run passed with seeds 1 to 5 at both periods, and
the mutant copy failed the new check at each.
