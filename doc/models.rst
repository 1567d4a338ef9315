Protocol models
===============

The in-flight table and the map cache of ``l2p_engine`` order requests by LBA,
fill and write back segments over AXI, and replay parked requests.
Two Murphi models check these rules against the Buckthorn-L2P specification
(sections Data path, Map cache, and Parking, fills and replay) and the
Buckthorn-L2P interface (sections Ordering and latency, DRAM layout and the AXI
manager, and Errors).
The message model (``model/messages.m``) follows the messages between the
table, the cache and DRAM with AXI free to reorder them.
The pipeline model (``model/pipeline.m``) follows the stages I1, M0, M1, M2 and
W cycle by cycle with all the tables that they read and write.

Running the models
------------------

You run both models with ``make model``, which calls ``model/Makefile``.
For each model it generates the verifier with rumur (four threads, deadlock
detection ``stuck``), compiles it with ``cc -O2 -mcx16`` and runs it with a
limit of five minutes.
It prints the state count and the run time of each model and fails when a model
reports an error or runs past the limit.
The logs, with the error trace when there is one, are in ``build/model``.
The models are not run in CI.

========= ======= ==== ==== ======== ========================== ========= ======
Model     Entries LBAs Sets Requests Other                      States    Time
========= ======= ==== ==== ======== ========================== ========= ======
messages  3       2    1    5        2 writeback slots, 1 read  761,385   10 s
                                     fault, 4 write faults
pipeline  3       3    2    4        1 writeback slot           573,201   30 s
========= ======= ==== ==== ======== ========================== ========= ======

Two LBAs (A and B) share set 0 with different tags in both models, and the
pipeline model adds LBA C in set 1, which is in another bank.
Requests pick their LBA freely, so two requests can share an LBA as well as a
set.
A run ends when the request budget is used and the table has drained.
Two larger runs also passed and are not part of ``make model``: the message
model with six requests (3,060,383 states, 56 s) and the pipeline model with
one set and five requests (351,051 states, 24 s).

Properties
----------

Both models check the same four properties.

================ ==============================================================
Property         How it is checked
================ ==============================================================
Ownership        A set has an owner exactly when a fill of it is outstanding or
                 written and not yet passed, and the owner is parked on its fill
                 or replaying.
Data             Every commit writes a value of its own. A reference map is
                 updated in acceptance order, and every request, commits
                 included, asserts that the entry it reads when it takes effect
                 equals the reference.
Order            Each request gets a ticket per LBA when it is accepted and must
                 take effect with the next ticket of its LBA.
Deadlock         rumur's liveness check: from every reachable state, a state
                 with an empty table is reachable. A state with no rule enabled
                 is also an error.
================ ==============================================================

Each model also treats a message that its receiver does not expect as an
error: a read response for an entry that is not parked on its fill, a fill
write to a set that is not waiting for it, and an owner that misses after its
fill was written.
The message model asserts that no read is issued for a segment whose write is
outstanding, and that a clean segment in the cache equals DRAM.
The pipeline model asserts that no bank and no tag RAM is read and written in
one cycle, that every entry in the pipe is in exactly one stage, and that a
request parked behind another one has that one in its mask.

A few deliberate faults were put into copies of the models to show that the
checks catch them.
Without the parking of younger requests, the order check fails.
Without the bypass from W, the data check fails.
Without the I1 hold, the bank check fails.
When the fill-written state does not make a set busy, the owner misses after
its fill.
Without the check of its own segment in the writeback buffer, a fill is issued
for a segment being written.

Message model
-------------

The table accepts a request, searches for older requests of the same LBA and
passes the cache in one step.
Because the model has no pipeline to keep requests of one LBA in order, a
request waits for every older request of its LBA that is still in the table.
A pass of the cache hits, parks, or becomes the owner of the set, issues the
read and moves a dirty victim into the writeback buffer.
DRAM answers reads and takes writes in any order, and a write is taken in one
step and answered in another, so a read can overtake a write of the same
address and writes of different IDs can overtake each other.
A read can fail once per run, and writes can fail four times per run, which is
enough for one writeback to use all its attempts and set the sticky error.
After the sticky error the model checks the outcomes given in the interface
document (section Errors): commits end with AXI error and change nothing, and a
lookup that misses ends with AXI error when its segment is the failed one or
when it would evict a changed segment.

The message model leaves out the pipeline timing, relocations (a relocation is
a commit whose write depends on the entry that it reads, and every request's
read is checked), response queues, the flush walker, header and journal beats,
and resets.

Pipeline model
--------------

Every rule of the model is one core clock cycle.
In a cycle the op in W writes the tag word and the segment and forwards them to
the requests of the same set in M1 and M2, the op in M0 reads the tag RAM and
the banks, and the op in M2 decides.
M2 parks a request on a busy set, hits, or misses and becomes the owner, and it
parks every younger request of the same LBA in I1, M0 and M1.
I1 is held while the op in M2 will write in the next cycle.
The next I1 op is a returned fill, then the lowest awake entry, then a new
request from the port, and the commit port takes a commit at most every second
cycle.
A new request searches the table in I1 and waits when an older request of its
LBA is parked, waiting or awake.
A fill travels I1 to W as an op of its own, writes the tag word and the segment
in W and wakes its owner.
AXI responses arrive in any cycle after their request, one read response per
cycle.

The pipeline model leaves out relocations, response queues and the response
slot check, the flush walker, AXI errors (the message model covers them),
different entries of one segment, and the port skid buffers.
Each segment holds one LBA in the model, so the merge of two entries of one
segment in the bypass is not checked.

Decisions not in the specification
----------------------------------

The models had to fix these points, which the specification leaves open.
The RTL should follow them or the specification should state otherwise.

#. A miss leaves the tag word as it is. The victim's tag, valid and dirty bits
   stay until the fill writes the set, and the busy set keeps every other
   request away from it.
#. A request that parks because its own segment, or its dirty victim, is in the
   writeback buffer, or because the buffer is full, wakes on the next write
   response of the buffer. All such requests wake together and park again when
   the reason remains.
#. A writeback that fails its fourth attempt keeps its slot and address until a
   core reset, so that a later miss on that segment can end with AXI error.
   The requests parked on the buffer wake when it fails.
#. When a fill returns an error, its owner ends with AXI error as the response
   is taken, and the requests parked on the set wake at once. The owner does not
   pass M2 again.
#. The I1 search records every older request of the same LBA in the table,
   whether it is parked, waiting or in the pipe. The request waits only when
   one of them is parked, waiting or awake, and a request parked behind another
   waits on its whole mask. A bit clears when its entry leaves the table, also
   in the entry that is allocated in that cycle, because otherwise a reused
   entry index can hold a waiter forever.
#. A lookup leaves the table at the end of M2, and a commit when it writes in W.
#. The owner has no priority among awake entries beyond its index, because the
   requests parked on its set wake only after it has passed M2.
#. A fill op does not read the banks in M0 and is not held in I1.
#. The writeback buffer has one slot in the pipeline model and two in the
   message model. The specification gives four write buffer slots shared with
   header and journal beats, so the model takes the smallest counts at which
   the buffer is full and at which two writebacks are outstanding.
#. Read values are taken from DRAM when the read response is sent, and a write
   that fails changes nothing in DRAM.

Faults found
------------

The checker found three faults in the design as specified.
Each is fixed in the model as described, and the fix must go into the
specification and the RTL.

Second writeback of a segment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The message model found that a segment can be written twice at once.
A fill that fails installs nothing, so the victim it had moved into the
writeback buffer stays valid and dirty in the cache.
A later commit hits it, and the next miss of the set moves it into the buffer
a second time while the first write is outstanding.
The two writes have different IDs, AXI may complete them in either order, and
DRAM keeps the older copy.

=== ===========================================================================
#   Step (message model, LBAs A and B in set 0)
=== ===========================================================================
1   Commit B (value 1) misses, fills and writes B dirty into the cache
2   Lookup A misses, moves B (1) into writeback slot 1 and issues the read of A
3   The read of A fails, lookup A ends with AXI error, B stays in the cache
4   Commit B (value 2) hits and writes B dirty
5   Lookup A misses and moves B (2) into writeback slot 0
6   The read of A returns and lookup A completes
7   DRAM takes the write from slot 0 (B = 2), then the one from slot 1 (B = 1)
8   Lookup B misses and reads B = 1; the reference is 2
=== ===========================================================================

The fix extends the writeback check in M2 to the victim: a miss whose dirty
victim's segment is already in the writeback buffer parks until that write has
its response, as a miss on its own segment does.
It needs no new state, since M2 already compares its own segment with the
buffer addresses.

Lost wake-up on a write response
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline model found a request that never completes.
M2 decides on the writeback buffer as it stood at the start of the cycle.
When the write response that frees the buffer is taken in the same cycle in
which a request parks on it, the wake reaches only the requests that were
parked before, and the new one waits for a response that will not come.

The trace, with each request accepted at edge n, in I1 after edge n and in M2
after edge n + 3:

===== ========================================================================
Edge  Event (pipeline model)
===== ========================================================================
1     Commit B accepted. It misses at edge 5, its read returns at edge 6, and
      it replays and writes B dirty in W after edge 15
12    Lookup A accepted. It misses at edge 16 and moves B into the buffer
22    Lookup A replays after its fill and completes at edge 26
23    Commit B accepted. In M2 after edge 26 it finds B in the buffer
27    The write response of B is taken at the edge where commit B parks
..    Commit B never wakes and gets no response
===== ========================================================================

The fix lets the write response wake a request that parks on the buffer in the
same cycle, which is the smallest change.
Deciding in M2 on the buffer as it will be at the end of the cycle works too.

Tag RAM read and write in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline model, with LBA C in another bank, found a tag RAM collision.
The specification holds a request in I1 only when the op in M2 will write the
request's own bank in the next cycle.
The tag RAM (``fakeram7_256x32``) has one port and is written by every commit
and fill, whatever its bank, so a request of another bank reads it in M0 in the
cycle of that write.
In the trace the fill of B is in W after edge 25 while lookup C, accepted at
edge 24, is in M0.

The fix holds I1 whenever the op in M2 will write in the next cycle.
It costs a lookup one cycle when it follows a commit or a fill by three cycles,
and it keeps the rates: commits still write on every second cycle and read in
the cycles between, and lookups without commits go on at one a cycle.

Directed tests
--------------

Each fault above becomes a testbench case.
LBA A is 0x000 and LBA B is 0x400, which share set 0 with different tags,
LBA C is 0x004 in set 1 (bank 1), and the map in DRAM starts with valid
entries for all three.
The testbench's AXI subordinate must let the test hold a chosen response and
complete writes in the order that the test gives.

=================== ==========================================================
Test                Sequence and expected outcome
=================== ==========================================================
victim_rewrite      Commit B and wait for done. Lookup A and answer its read
                    with SLVERR while the writeback of B gets no response yet;
                    lookup A ends with AXI error. Commit B again, done. Lookup
                    A again and answer its read OKAY. The block must not send
                    a second write of segment B before the first has its
                    response. Then answer the writes, the later one first if
                    there are two. Lookup B must return the second commit's
                    location, and the map in DRAM must hold it after a flush.
writeback_wake      Commit B and wait for done. Lookup A, hold the write
                    response of B and complete lookup A. Accept commit B at
                    edge n and give the write response of B (BVALID and
                    BREADY high) at edge n + 4. Commit B must end done, and
                    lookup B afterwards returns its location. Repeat with the
                    response at n + 3 and n + 5.
tag_port_hold       Warm A and C into the cache with a lookup each. Commit A at
                    edge n and lookup C at edge n + 3. The lookup's response
                    valid is first sampled at edge n + 9 (one cycle of hold)
                    with C's entry, and no SRAM wrapper reports a read and a
                    write of the tag RAM in one cycle. Repeat with lookup C at
                    n + 1, n + 2 and n + 4, which take five cycles.
=================== ==========================================================
