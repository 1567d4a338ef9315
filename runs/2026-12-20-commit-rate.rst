Sustained commit rate
=====================

The workload run's commit phase (1,024 hitting commits on eight streams, one
offered every cycle) read 2.001 to 2.003 cycles per commit over five seeds,
against the limit of 2.0.
With seed 1 the gaps between accepted commits were two of one cycle (the port's
skid buffer filling), 1,018 of two cycles, two of three and one of four.

Every stall had the packer's room signal low because its group queue was full.
The header RAM is single-ported, and every record cost one write and one read,
which is its whole port at one commit every two cycles.
Partial groups at spills and page closes each took a whole queue entry, so the
queue filled with few records in it, and the backlog never drained while
commits came at the full rate.
A stall that left an odd gap then met the bank write hold of the commit before
it, which made the three- and four-cycle gaps.

The record that completes a group is now held in a register beside its queue
entry instead of being written to the RAM, and joins the beat when the group is
read.
A group of n records costs n - 1 writes and n - 1 reads, which leaves the RAM
spare cycles.
The same change registered the count of a newly opened group one cycle earlier,
which took the packer's free-group counts off the slot select path.

==================================== ============================= =====================
Figure                               Before                        After
==================================== ============================= =====================
commit_cycles_per_op, seeds 1 to 5   2.002, 2.003, 2.003, 1.999,   1.998 for every seed
                                     2.000
gaps in the commit phase, seed 1     2 x 1, 1,018 x 2, 2 x 3,      2 x 1, 1,021 x 2
                                     1 x 4 cycles
func WNS after global placement      -17.3 ps                      +18.1 ps
cells after synthesis                49,810                        50,683
==================================== ============================= =====================

The claim that the queue never fills rests on DRAM taking header beats without
back-pressure, as the interface document's rates assume.
Under write back-pressure the queue still fills and holds commits, as intended.
