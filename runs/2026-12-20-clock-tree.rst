Clock tree: SRAM clock buffers and SLVT tree buffers
====================================================

The second layout (commit 81c410c) missed the clock skew limit over registers
and SRAM clock pins, and the first layout missed the clock-pin slew limit at
the typical corner.
Both misses had one cause.
Each SRAM clock pin had been hung on the nearest ungated net that reached a
clock pin, and two of those nets were not leaves but the nets that feed the
leaf buffers.
A macro clock pin is 25 fF in its Liberty view, about as much as 40 register
clock pins, so the two counter register files (two pins each) slowed a leaf and
its 46 registers to the latest arrivals and the worst slews of the block, while
map bank 3, hung above the leaves, was clocked 35 ps before any register.

The project's clock report also turned out to time the routed tree without its
wires: it extracted the parasitics but never loaded them into the timer.
Its earlier figures (insertion 254.5 ps, skew 103.0 ps) are therefore too low.
The report now writes the extracted wires to a SPEF and reads it back.
On the 81c410c layout it then reads registers from 304.0 to 383.0 ps and SRAM
clock pins from 269.9 to 387.4 ps at SS: insertion 387.4 ps, over the 350 ps
cap, and skew 117.5 ps.

Changes
-------

- Each SRAM gets its own ``BUFx12f`` beside its clock pins.
  Its input comes from the net that feeds one of the ungated leaves near the
  pin (within 40 um, at least four candidates), the one whose registers are
  clocked nearest the middle of the clock's register arrivals after the tree
  is built.
- The tree is built of SLVT ``BUFx12`` and ``BUFx12f`` buffers.
  The SLVT libraries are loaded for the layout steps, and every other SLVT
  cell is named in the list of cells that the steps may not use.

Both runs below went from the same placement inputs through routing on eight
threads, in a scratch copy of the build; the whole sign-off of the committed
flow follows in its own record.

Results
-------

Clock figures at SS are from the project's clock report with extracted wires.
Slew at TT is the worst register, clock gate or SRAM clock pin with the same
extraction; the sign-off command's own extraction read about 4 ps more on the
81c410c layout (74.2 against 70.7 ps).

=============================== ================= ================ =================
Figure                          81c410c layout    SRAM buffers,    SRAM buffers,
                                                  LVT tree         SLVT tree
=============================== ================= ================ =================
Register clock pins (ps)        304.0 to 383.0    308.9 to 348.2   253.2 to 293.5
SRAM clock pins (ps)            269.9 to 387.4    297.0 to 332.2   248.6 to 279.5
Insertion delay (limit 350)     387.4             348.2            293.5
Skew (limit 80)                 117.5             51.2             44.8
Worst clock-pin slew at TT      70.7              39.0             35.3
(limit 60)
SLVT share of cells             0%                0%               1.5% (964 of
                                                                   62,311)
=============================== ================= ================ =================

The LVT tree met the cap by 1.8 ps, which routing alone can take away, so the
SLVT tree was kept.
The deepest path from the pin passes six levels of the main tree, a leaf, a
clock gate and two buffers behind the gate; each LVT ``BUFx12`` stage took 25
to 38 ps there, and the SLVT buffers took about 60 ps off the whole path.

On the SLVT-tree layout, timing with the same extraction in ``func`` mode gave
setup +51.9 ps and hold +32.7 ps at SS, and setup +287.5 ps and hold +8.6 ps
at FF, with no negative slack anywhere.
These are the project's own figures; the sign-off command's timing of the
committed flow is in the record of the whole sign-off.
