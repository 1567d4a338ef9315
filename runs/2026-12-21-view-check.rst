Check of the hand-off views
===========================

``make check-views`` (``scripts/check_views.py``, targets in
``flow/handoff.mk``) reads every view that ``make views`` writes and judges
them against each other and against the specification's limits.
Sign-off's ``rebuilt`` check compares the committed abstract and timing views
with a fresh build, but nothing had read the views for what they say: their
ports, their outline, their corners, their clocks and the budgets in their
constraints.
The closing help of the sign-off command names one way a timing view goes
wrong without any check failing: with several corners loaded, the fast view
takes the slow corner's clock-to-output delays and hides hold misses at the
level above.

What it checks
--------------

- The abstract, the timing view of each corner, the netlist, the SPEF of each
  corner and the GDS labels give the same ports, with the same directions.
- The abstract is a block of the die's size (from the layout settings), under
  the outline goal, with ``VDD`` and ``VSS`` pins, blockages, and signal pins
  inside the die on M1 to M7 (the routing layers of the limits), no two of
  them overlapping on one layer.
- Each timing view is in ps and fF, at the voltage and temperature of the
  kit's cells of its corner, marks exactly the design's clocks as clocks,
  has a setup or recovery check on every input that the logic reads and a
  clock-to-output arc on every output that is not constant, and gives a
  minimum period within its clock's period.
  The unread inputs and the constant output are those that the sign-off
  configuration allows, and ``scan_en`` is held at 0 in the ``func`` mode.
- Every delay table that the three timing views share (clock to output and
  the clock pin's tree paths) is faster at FF than at TT, and faster at TT than
  at SS, at its smallest and its largest entry.
- The constraints define each clock of the design description at its period,
  name only ports of the block, and give every port the specification's
  minimum and maximum budget (the largest of the maxima and the smallest of
  the minima, since every delay is added).
- Each SPEF names the design; the GDS has one top cell, of the die's size,
  and a label for every pin, lying on that pin's shape in the abstract.

A view that can't be read, or that lacks what is checked, fails.

Run on the release layout
-------------------------

The views in the build folder were written by ``make views`` from the layout
of release 1.0 (commit 2755fff; the layout's inputs last changed at 4177e98),
and the committed abstract and timing views are byte for byte equal to them.
``make check-views`` passed in 9 s::

  check_views: abstract: 1113 signal pins, 1113 of them on the die's edge; blockages on LVTN, LVTP, M1, M2, M3, M4, M5, M6, M7, M8, M9, RVTN, RVTP, SLVTN, SLVTP
  check_views: timing view SS: minimum period of core_clk 1196.0 ps, within its 1250.0 ps
  check_views: timing view SS: minimum period of ring_clk 1149.5 ps, within its 10000.0 ps
  check_views: timing view TT: minimum period of core_clk 899.1 ps, within its 1250.0 ps
  check_views: timing view TT: minimum period of ring_clk 801.1 ps, within its 10000.0 ps
  check_views: timing view FF: minimum period of core_clk 762.1 ps, within its 1250.0 ps
  check_views: timing view FF: minimum period of ring_clk 613.1 ps, within its 10000.0 ps
  check_views: timing views: 2208 delay tables compared over FF, TT and SS
  check_views: constraints: clocks core_clk, ring_clk; 2216 port delays compared with the specification's budgets
  check_views: gds: top cell l2p_engine, 238.626 x 150.930 um, 1115 labels
  check_views: PASS (abstract; timing views FF,SS,TT; netlist; constraints; parasitics FF,SS,TT; gds)

The minimum periods are the views' nominal figures, without the 5% derate
and the clock uncertainty that sign-off adds, so they are not slack figures.
The 2,216 port delays are the minimum and the maximum of every port but the
two clocks and the three reset inputs, which have no budget in the limits.

Whole sign-off with the check, commit e096c8c
---------------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran on commit e096c8c from a clean
clone of ``main`` placed beside the project's locked limits, with the flow to
GDS on four threads (about 14 minutes, views included) and the sign-off on
eight; the whole run took 68 minutes.
The verdict was ``SIGNOFF PASS`` under the release bars, with the same figures
as the record, and every own script passed, the view check among them;
``make signoff`` ended with status 0::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 33 s
  PASS  slack        42 of 42 items passed, 664 s
  PASS  gatesim      22 of 22 items passed, 2164 s
  PASS  mutants      2 of 2 items passed, 2618 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... setup_slack_ns=0.044517 hold_slack_ns=0.01295 ... power_mw=54.02 ...
  SIGNOFF PASS l2p_engine: 30 passed; not applicable: frozen, antenna, levels, faults
  own-checks: check-views
  check_views: PASS (abstract; timing views FF,SS,TT; netlist; constraints; parasitics FF,SS,TT; gds)
  own-checks: all passed

The other 23 checks passed as well; ``frozen``, ``antenna``, ``levels`` and
``faults`` had nothing to judge, for the reasons of
``2026-12-21-release-signoff.rst``.
The view check gave the same lines as on the build above, so the views of a
clean build and of the release build agree.

Faulty inputs
-------------

``make check-cases-views``, part of ``make ci``, runs the check on the
committed abstract and timing views (which pass), on a small block written
for the check in ``tests/cases/views_tiny/`` (which passes as written), and
then on that block with one view swapped for a faulty one, each of which must
fail for its own reason::

  check-cases-views: committed views: PASS (abstract; timing views FF,SS,TT)
  check-cases-views: the view check passes tests/cases/views_tiny as written
  check-cases-views: fast_view_slow: timing views: clk -> q rising_edge cell_rise is not faster at FF (400.0..460.0 ps) than at TT (300.0..345.0 ps)
  check-cases-views: the view check fails on the case fast_view_slow, as it must
  check-cases-views: pin_missing: netlist: 1 ports not in the abstract, first ['q']
  check-cases-views: the view check fails on the case pin_missing, as it must
  check-cases-views: budget_easy: constraints: max output delay on q is 300.0 ps, the specification's budget gives 500.0 ps
  check-cases-views: the view check fails on the case budget_easy, as it must

What it leaves out
------------------

- It does not time the views; ``make view-compare`` times them against the
  routed block (``2026-12-21-release-signoff.rst``).
- Of the GDS it reads only the top cell, the outline and the labels. The GDS
  of the views is a copy of the final GDS, which the sign-off's DRC and LVS
  read.
- Of the SPEF files it reads only the header and the ports; the three are
  equal because the kit has one set of RC rules.
- It compares delays across corners, not setup and hold checks, whose sign
  can change between corners.
