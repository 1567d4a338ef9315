Tests of the seven mends of release 2.3
=======================================

Each fault of release 2.2 that release 2.3 mends has a test in the project's
own bench, or for the reset crossing a structural check on the RTL.
Each was run on the RTL before the mends (commit b308ef9, release 2.2's change
folded into ``rtl/``) and had to fail there, and then on the mended RTL, where
it had to pass.
The bench still has twelve runs; the tests extend existing ones.

Before the mends
----------------

Seed 1, ``signoff run ... --only lock,design,bench`` at both grades and the
simulator on single runs.
The first failing line of each, by fault and run:

- Short ``core_rst_n`` pulse, ``core_reset``::

    ports ready again 7 cycles after a core_rst_n pulse of 4 edges with reads
    answered after 100 cycles, with the reads still outstanding: the quiesce
    stopped and the core was not reset

- Ready in the first cycle of a core reset, ``core_reset`` run from a copy of
  the bench without the short pulses, which fail first::

    commit_ready high at cycle 9961, 131 edges after core_rst_n fell, while the
    core is in reset, and the request offered there is lost

- Journal beats outside the buffer, ``flush``::

    journal beat written at 7000000320, beat 25 of a buffer of 8 beats at 7000000000

- Old map after ``MAP_BASE`` moves, ``pages`` (the entry returned is the first
  table's)::

    lookup response mismatch for lookup #543 lba 000f7814 tag 1e

- Lookup before bring-up, ``errors``, 3733 grade::

    lookup response mismatch for lookup #80 lba 0018da30 tag 11

- Ring copy of ``JOURNAL_WRITE`` late after writes, ``ring``, 3733 grade (at
  3200 after a burst of four writes)::

    JOURNAL_WRITE reads 172 at ring edge 30222 after one write, 41 ring cycles
    after beat 172 was answered OKAY

- Head of line across ports, ``hazards``::

    requests of other LBAs held up beside a waiting request in 8 of 8 cases

- Reset on the queue enables, ``make check-fifo-enable``, six enables, the
  first::

    u_ring_node.u_write_queue.words: the flip-flop
    u_ring_node.u_ring_reset_sync.stages[2] (ring_clk, asynchronous reset
    ring_rst_n) reaches its enable through logic alone

The ring check holds ``JOURNAL_WRITE`` to 40 ring cycles behind the beats
answered OKAY in 14 trials; on b308ef9 the lags seen were 41 to 67 ring cycles,
so each trial alone fails only about half the time.
The structural check also fails, as it must, on the bad input
``tests/cases/fifo_enable_async_reset.sv`` (``make check-cases-fifo-enable``).

After the mends
---------------

On the merged RTL (commits f9d2a79 and 9f82aa5 and both sets of tests), all
twelve runs pass at both grades, in sign-off's bench check (16 of 16 items) and
in the four-state simulator.
The head-of-line cases answer 10 of 10 requests at five edges in each of the
eight cases, every pointer read after a journal size or base write gives 0,
the worst ``JOURNAL_WRITE`` lag is 35 ring cycles, the ports rise 231 cycles
after a short pulse with the reads answered and 4,229 cycles after one with
the DRAM silent, and ``make check-fifo-enable`` passes on six write enables of
two queues.
Coverage and mutants at the 3733 grade on the mended RTL gave lines 99.6%,
branches 99.3%, and 28 of 30 and 19 of 20 mutants.

What the tests leave out
------------------------

- The rate at which requests pass a waiting one (one every two cycles) is not
  checked, only their latency.
- The ready monitor judges the ports only while a reset is held; after a short
  pulse it allows 100 cycles for the clearing.
- Only ``JOURNAL_WRITE`` is held to the 40-ring-cycle bound during traffic, and
  only after ``COUNTER_INDEX`` writes.
- ``MAP_BASE`` is written only with the ports idle and nothing dirty, as the
  rule asks; a write against the rule is not run.
- The structural check judges the write enables of the two register queues,
  not their read sides or other storage.
