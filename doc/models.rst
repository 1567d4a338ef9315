Protocol models
===============

The in-flight table and the map cache of ``l2p_engine`` order requests by LBA,
fill and write back segments over AXI, and replay parked requests.
Two Murphi models check these rules against the Buckthorn-L2P specification
(sections Data path, Map cache, Parking, fills and replay, and Flush) and the
Buckthorn-L2P interface (sections Ordering and latency, DRAM layout and the AXI
manager, Errors, and Flush).
The message model (``model/messages.m``) follows the messages between the
table, the cache and DRAM with AXI free to reorder them.
The pipeline model (``model/pipeline.m``) follows the port registers and the
stages I1, M0, M1, M2 and W cycle by cycle with all the tables that they read
and write.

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

========= ======= ==== ==== ======== =============================== ========= ======
Model     Entries LBAs Sets Requests Other                           States    Time
========= ======= ==== ==== ======== =============================== ========= ======
messages  3       2    1    5        2 writeback slots, 1 read       3,211,839 60 s
                                     fault, 4 write faults, 1 flush
pipeline  3       3    2    4        1 writeback slot, 2 ports with  766,816   140 s
                                     one-entry registers
========= ======= ==== ==== ======== =============================== ========= ======

Two LBAs (A and B) share set 0 with different tags in both models, and the
pipeline model adds LBA C in set 1, which is in another bank.
Requests pick their LBA freely, so two requests can share an LBA as well as a
set.
A run ends when the request budget is used and the table has drained, and in
the message model also when the flush has ended.
In the pipeline model about 120 s of the run is the liveness check, and the
safety checks alone take about 20 s.

Properties
----------

Both models check the same four properties.

================ ==============================================================
Property         How it is checked
================ ==============================================================
Ownership        A set is busy exactly when it has an owner. Every outstanding
                 read, and every fill op in the pipe, belongs to the owner of
                 its set, so a set has at most one fill outstanding. The owner
                 is parked on its fill, or replaying after it.
Data             Every commit writes a value of its own. A reference map is
                 updated in acceptance order, and every request, commits
                 included, asserts that the entry it reads when it takes effect
                 equals the reference.
Order            Each request gets a ticket per LBA when it is accepted, and
                 must take effect with the next ticket of its LBA.
Deadlock         rumur's liveness check: from every reachable state, a state
                 with an empty table (and empty port registers, and a finished
                 flush in the message model) is reachable. A state with no rule
                 enabled is also an error.
================ ==============================================================

Each model also treats a message that its receiver does not expect as an
error: a read response for an entry that is not parked on its fill, a fill
write to a set that is not busy with that owner, and an owner that misses after
its fill.
The message model asserts that no read is issued for a segment whose write is
outstanding, that two writeback slots never hold one segment, that a clean
segment in the cache equals DRAM, and that DRAM equals the reference map when a
flush ends without the sticky error.
The pipeline model asserts that no bank is read and written in one cycle, that
the tag RAM is not read while a fill writes it, that a miss takes its victim on
the true valid and dirty bits, that every entry in the pipe is in exactly one
stage, and that a request parked behind another one has that one in its mask.

Message model
-------------

The table accepts a request, searches for older requests of the same LBA and
passes the cache in one step.
Because the model has no pipeline to keep requests of one LBA in order, a
request waits for every older request of its LBA that is still in the table.
A pass of the cache hits, parks on the busy set, parks on the writeback buffer
(own segment or victim's segment in it, or no free slot), or becomes the owner:
it issues the read, moves a dirty victim into a writeback slot and clears the
set's valid and dirty bits.
The read response writes the fill, frees the set, wakes the requests parked on
it and passes the owner in the same step, since the owner meets the fill in M2
through the bypass.
A choice in that step lets the owner lose its place instead, as it does without
a response credit, and replay like any other request.
DRAM answers reads and takes writes in any order, and a write is taken in one
step and answered in another, so a read can overtake a write of the same
address and writes of different IDs can overtake each other.
A read can fail once per run, and writes can fail four times per run, which is
enough for one writeback to use all its attempts and set the sticky error.
After the sticky error the model checks the outcomes given in the interface
document (section Errors).

The flush can start in any state, once per run.
Commits are then not accepted, the flush waits until no commit is in the table,
the walker moves a valid dirty set into a writeback slot and marks it clean,
and the flush ends when no writeback is outstanding.

The message model leaves out the pipeline timing, relocations (a relocation is
a commit whose write depends on the entry that it reads, and every request's
read is checked), response queues, header and journal beats, the packer's part
of the flush, and resets.

Pipeline model
--------------

Every rule of the model is one core clock cycle.
A lookup port and a commit port each have a one-entry register that accepts a
request in any cycle in which it is empty, and the per-LBA ticket is taken at
that moment.
In a cycle the op in W writes and forwards to the requests of the same set in
M1 and M2, the op in M0 reads the valid and dirty bits, the tag RAM and the
banks, and the op in M2 decides.
M2 parks a request on a busy set, hits, or misses: it parks on the writeback
buffer (own segment or victim's segment in it, or buffer busy), or it becomes
the owner, issues the read, takes a dirty victim into the buffer and clears the
set's valid and dirty bits.
A parking request takes every younger request of the same LBA in I1, M0 and M1
with it.
A request is held in I1 while a fill is in M2, and while a commit in M2 will
write its bank.
The next I1 op is the owner of the fill that took I1 in the cycle before, then
a returned fill, then the oldest awake entry by issue order, then a port
register.
A port register issues only when no older request of its LBA waits in the other
register, and a commit from a port issues at most every second cycle.
The arbiter between the two ports is a free choice in each cycle, which covers
round-robin, and it also orders two requests accepted in one cycle.
A new request searches the table in I1 and waits when an older request of its
LBA is parked, waiting or awake.
A fill travels I1 to W as an op of its own, writes the tag, the segment and the
valid bit in W, frees the set and wakes the requests parked on it.
AXI responses arrive in any cycle after their request, one read response per
cycle.

The pipeline model leaves out relocations and the relocation port, response
queues and credits (a credit is always available, so an owner never loses its
place), the reserved entries of each port, the two-entry skid buffers, the
flush walker (the message model covers the flush, and the liveness check of
the pipeline model already takes about half of the five minutes), AXI errors (the message model covers
them), and different entries of one segment.
Each segment holds one LBA in the model, so the merge of two entries of one
segment in the bypass is not checked.

Decisions not in the specification
----------------------------------

The models had to fix these points, which the specification leaves open.
The RTL should follow them or the specification should state otherwise.

#. The owner of a returned fill takes the I1 slot right after it, ahead of a
   second returned fill. The stage table of the specification lists the fill
   first, and the pipeline model also passes in that order (835,664 states)
   once the valid and dirty bits are read in M0.
#. M2 decides on the busy bits and the writeback buffer as they stood at the
   start of the cycle. The owner needs its exemption from busy because of this,
   since the fill clears the busy bit at the end of the cycle in which the owner
   is in M2.
#. The limit of one commit every two cycles applies to commits leaving the port
   registers. Replays and the filled owner are not limited.
#. The pipeline model has one writeback slot, as the interface document allows
   one writeback outstanding. The message model keeps two, more than the design
   has, so that AXI can reorder two writebacks and the victim check is
   exercised.
#. With the valid and dirty bits cleared when the victim is taken, the victim's
   segment is never in the writeback buffer while the set holds it. A copy of
   the message model without that check passes with the same 3,211,839 states.
   The models keep the check as the specification states it.
#. A writeback that fails its fourth attempt keeps its slot and address until a
   core reset, so that a later miss on that segment can end with AXI error.
   The requests parked on the buffer wake when it fails.
#. When a fill returns an error, it installs nothing, the set stays invalid,
   the owner ends with AXI error and the requests parked on the set wake.
#. The I1 search records every older request of the same LBA in the table,
   whether it is parked, waiting or in the pipe. The request waits only when
   one of them is parked, waiting or awake, and a request parked behind another
   waits on its whole mask. A bit clears when its entry leaves the table, also
   in the entry that is allocated in that cycle, because otherwise a reused
   entry index can hold a waiter forever.
#. A lookup leaves the table at the end of M2, and a commit when it writes in W.
#. A fill op does not read the banks in M0 and is not held in I1.
#. The flush walker waits for a free writeback slot when its set is valid and
   dirty. A set with a fill outstanding is never valid, so the walker skips it.
#. Read values are taken from DRAM when the read response is sent, and a write
   that fails changes nothing in DRAM.

Fault found
-----------

The pipeline model found one fault in the current specification.
It is fixed in the model as described, and the fix must go into the
specification and the RTL.

Valid and dirty bits read in I1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification reads a set's valid and dirty bits in I1 and forwards a W
write only to M1 and M2.
A request that is in I1 in the cycle in which the op in W writes its set reads
the flip-flops before that write and carries the old bits down the pipe.
The bank and tag read in M0 come after the write, so the request sees the new
segment with the old bits.
The I1 hold does not help, because it only keeps a request out of M0.
In the trace a commit hit sets A dirty while commit B, woken by the fill of A,
is in I1.
Commit B then sees A valid and clean, evicts it without a writeback, and the
first commit of A is lost.

The trace, in which an event at edge n is the state after edge n:

===== ========================================================================
Edge  Event (pipeline model, LBAs A and B in set 0, C in set 1)
===== ========================================================================
2     Commit A accepted. It misses in M2 at edge 7 and issues the fill of A
5     Commit B accepted. It finds set 0 busy in M2 at edge 10 and parks
8     The read of A returns. Fill A is in I1 after edge 8, commit A after 9
13    Fill A written in W. Commit B wakes and is in I1 after edge 13
13    Commit A hits in M2 through the bypass
14    Commit A writes its segment in W and sets A dirty, while commit B in I1
      reads A valid and clean
17    Commit B misses in M2, takes A as a clean victim and writes nothing back
30    A second commit of A misses, reads A from DRAM and gets the value from
      before the first commit (request read a stale map entry)
===== ========================================================================

The fix reads the valid and dirty bits in M0, from the same address register
as the SRAMs.
No W write can meet M0 on the same set, because the I1 hold keeps a request out
of M0 whenever the op in M2 writes its bank, and every request out of M0 while
a fill is in M2.
It needs no new logic and no forwarding path.
Forwarding the W write to a request of the same set in I1 works too.

Deliberate faults
-----------------

Each check was shown to catch a fault put into a copy of a model.

========= =========================================================== ============================
Model     Fault                                                       Caught by
========= =========================================================== ============================
messages  A miss does not check the busy set                          owner is parked on its fill
messages  No park on own segment in the writeback buffer, and the     request read a stale map
          read-during-write invariant removed                         entry (data)
messages  No wait for older requests of the same LBA                  order
messages  A write response wakes nothing                              deadlock
messages  Commits accepted during the flush                           DRAM differs after a flush
messages  No valid and dirty clear on a miss, and no victim check     one write of a segment at a
                                                                      time
pipeline  A miss does not check the busy set                          one fill outstanding per set
pipeline  Valid and dirty bits read in I1 (the fault above)           request read a stale map
                                                                      entry (data)
pipeline  No port register order rule                                 order
pipeline  A request parking on the buffer in the cycle of the write   liveness (deadlock)
          response is not woken
pipeline  No forward from W to M1, or to M2                           owner missed after its fill
pipeline  No hold for a commit that writes the bank                   bank read and write
========= =========================================================== ============================

The lost wake-up on a write response is still a fault without its rule, so the
rule that the specification now states is needed.

Directed tests
--------------

Each counterexample, the earlier ones included, becomes a testbench case.
LBA A is 0x000 and LBA B is 0x400, which share set 0 with different tags,
LBA C is 0x004 in set 1 (bank 1), and the map in DRAM starts with valid
entries for all three.
The testbench's AXI subordinate must let the test hold a chosen response and
complete writes in the order that the test gives.

=================== ==========================================================
Test                Sequence and expected outcome
=================== ==========================================================
dirty_bit_read      Start with set 0 empty. Commit A and hold its read. Commit
                    B, which parks on the busy set. Answer the read. Commit A
                    completes as the owner, and commit B, woken by the fill,
                    reads the set in the cycle in which commit A writes it.
                    Commit B must evict A with a writeback that holds commit
                    A's location, and lookups of A and B then return both
                    commits' locations.
victim_rewrite      Commit B and wait for done. Lookup A and answer its read
                    with SLVERR while the writeback of B gets no response yet.
                    Lookup A ends with AXI error. Commit B again, done. Lookup
                    A again and answer its read OKAY. The block must not send
                    a second write of segment B before the first has its
                    response. Lookup B must return the second commit's
                    location, and the map in DRAM must hold it after a flush.
writeback_wake      Commit B and wait for done. Lookup A, hold the write
                    response of B and complete lookup A. Accept commit B at
                    edge n and give the write response of B (BVALID and
                    BREADY high) at edge n + 4. Commit B must end done, and
                    lookup B afterwards returns its location. Repeat with the
                    response at n + 3 and n + 5.
bank_hold           Warm A and C into the cache with a lookup each. Commit A
                    at edge n and lookup C at edge n + 3. The lookup takes
                    five cycles, since C is in another bank and a commit does
                    not write the tag RAM. Lookup B at edge n + 3 is held one
                    cycle. Then accept lookups of C in each cycle around the
                    return of a fill of A: the one that is in I1 while the
                    fill is in M2 is held one cycle. No SRAM wrapper may
                    report a read and a write in one cycle.
port_order          Hold ``lookup_resp_ready`` low and send lookups of C until
                    the lookup port stops issuing. Accept lookup A, which
                    waits in its port register, and then commit A. Raise
                    ``lookup_resp_ready``. Lookup A must return the entry from
                    before the commit, and commit A must end done.
=================== ==========================================================

Earlier counterexamples
-----------------------

The first versions of the models, against an earlier specification, found
three faults that shaped the current rules.

Second writeback of a segment.
A miss left the victim valid and dirty until its fill was written.
When the fill failed, a later commit hit the old segment and the next miss moved
it into the writeback buffer a second time while its first write was
outstanding, and AXI could complete the older write last.
The fix then was the victim check in M2.
The specification now also clears the valid and dirty bits when the victim is
taken, and a copy of the message model without both returns this fault.

Lost wake-up on a write response.
M2 decides on the writeback buffer as it stood at the start of the cycle, so a
request that parked on the buffer in the cycle in which its write response was
taken waited for a response that never came.
The specification now wakes such a request at once.

Tag RAM read and write in one cycle.
The tag word held the valid and dirty bits and every commit wrote it, so a
lookup of another bank read the tag RAM in M0 in the cycle of that write.
The specification now keeps the valid and dirty bits in flip-flops, writes the
tag RAM only with a fill, and holds every request in I1 while a fill is in M2.
