Release 1.1 at the LPDDR4X-3733 grade
======================================

Release 2.0 closes the same outline with the core clock at 1,070 ps instead of
1,250 ps.
Before any change to the design, the routed layout of release 1.1 (the release
run's rebuild of commit 1d4ac16) was timed at 1,070 ps, so that each fix in the
plan answers a measured group of failing paths.

How it was run
--------------

``make slack-profile PROFILE_BUILD=<the 1.1 build>/l2p_engine PROFILE_TAG=rel11``
on commit 3bf233e, which points the constraints at 1,070 ps
(``scripts/slack_profile.tcl``).
It reads the final database with the views' extracted wires at SS, the
functional constraints at 1,070 ps (``constraints/l2p_engine_func.sdc``) and
the shift constraints, whose crossing and reset bounds are now 1,070 ps too.
Port budgets count from the mean clock arrival, as at sign-off.
Each endpoint counts once, with its worst path.

Result
------

========================= ================ =================
Figure                    ``func``, SS     ``shift``, SS
========================= ================ =================
Worst slack               -132.2 ps        +350.5 ps
Total negative slack      -83,035.6 ps     0
Failing endpoints         1,834            0
========================= ================ =================

The same profile at the other corners gave +14.6 ps at TT and +96.2 ps at FF,
both on ``m_axi_awready`` to ``u_axi_manager.slot_send[2]``, with no failing
endpoint, so only SS fails.
Shift mode passes: its worst path is a crossing bounded to 1,070 ps, which had
+530.8 ps under the 1.25 ns bound.
The functional mode at 1.25 ns had +46.0 ps, so the worst path loses the whole
180 ps of the shorter period.

Failing endpoints by unit (the unit of the endpoint, or of the start for an
output port):

===================== ========= ===========
Unit                  Failing   Worst (ps)
===================== ========= ===========
``u_inflight``        630       -103.6
``u_axi_manager``     431       -132.2
``u_packer``          376       -118.1
``u_live_counters``   216       -101.3
``u_map_cache``       96        -100.8
top level             50        -98.8
``u_intake``          30        -110.5
``u_reset_control``   3         -66.2
``u_journal``         2         -24.6
===================== ========= ===========

By the kinds of start and end:

=================== ========= ===========
Start to end        Failing   Worst (ps)
=================== ========= ===========
register, register  1,343     -118.1
port, register      346       -132.2
SRAM, register      14        -63.7
register, SRAM      128       -101.3
register, port      3         -66.2
=================== ========= ===========

Worst path of each port group (groups whose paths all have more than 200 ps
are left out):

====================== ========== ==================================================================
Port group             Worst (ps) Path
====================== ========== ==================================================================
AXI inputs             -132.2     ``m_axi_awready`` to ``u_axi_manager.slot_send[2]``
relocation inputs      -110.5     ``relocation_data[23]`` to ``u_intake.slot_block[26]``
lookup inputs          -76.9      ``lookup_data[4]`` to ``u_intake.slot_block[19]``
commit inputs          -70.7      ``commit_data[30]`` to ``u_intake.slot_block[3]``
AXI outputs            -66.2      ``u_reset_control.u_axi_reset_sync.stages[2]`` to ``m_axi_awvalid``
relocation outputs     +41.9      ``u_config_regs.flush_state[0]`` to ``relocation_ready``
commit outputs         +71.8      ``u_config_regs.flush_state[0]`` to ``commit_ready``
lookup outputs         +119.7     ``u_intake.slot_valid[3]`` to ``lookup_ready``
scan outputs           +57.9      ``u_map_cache.line_valid[75]`` to ``scan_out[1]``
scan inputs            +182.8     ``scan_in[0]`` to ``u_journal.gather[2][34]``
====================== ========== ==================================================================

Histogram of endpoint slack, 25 ps bins:

=================== ===========
Slack (ps)          Endpoints
=================== ===========
-150 to -125        4
-125 to -100        17
-100 to -75         263
-75 to -50          613
-50 to -25          338
-25 to 0            599
0 to 25             893
25 to 50            1,000
50 to 75            1,667
75 to 100           1,317
100 to 125          867
125 to 150          902
150 to 175          536
175 to 200          262
=================== ===========

What the worst paths show
-------------------------

The paths were read in full with the same database and constraints.

- ``m_axi_awready`` to the AXI manager's slot registers: the input goes
  through the port's hold cell (an HB3xp67, 85 ps), then the issue decision
  (``aw_free`` and ``issue``), a chain of three inverters that fans the issue
  out to about 20 loads, and the slot's next-state logic: 12 cells and 397 ps
  from the port to the register.
  The capturing register's clock arrives 47 ps before the mean that the input
  budget counts from.
- The request ports to ``u_intake.slot_block``: the same-LBA search compares
  the arriving LBA with the four slots of the other two ports and with the
  other ports' arrivals in the same cycle, masks the slots that leave in this
  cycle (``pop_vector``, from the grant), and selects by the tail pointer.
  The commit, lookup and relocation paths take 11 or 12 cells and 500 to 530
  ps from the port, of which one or two hold cells take 31 to 89 ps.
  Their registers are clocked 44 to 45 ps before the mean.
- ``m_axi_awvalid``: the AXI reset synchronizer's last stage drives the whole
  AXI reset net through a buffer tree of fanout 47 and 17 before the AND gate
  that masks AWVALID, 402 ps from the clock edge to the port.
- ``u_inflight.read_address``: a 38-bit address add whose carry chain runs
  through eleven OA21 cells after the selection of the entry, 1,089 ps in all.
- ``u_packer.outstanding``: the journal's sent pointer through the packer's
  window compare and a chain of six AO221 cells, 1,100 ps.
- ``u_live_counters.queue_count``: two carry chains of full adders in
  series, 1,044 ps.
- ``u_map_cache.m0_op``: the slot select of the intake (the head pointer,
  with a fan-out of 33) into the cache pipe's first stage.

The layout was built and repaired for 1,250 ps: synthesis and repair had 180
ps more and sized for it.

The flow alone at 1,070 ps
--------------------------

Commit 3bf233e points synthesis, the layout's constraints and every repair at
1,070 ps, and changes nothing else.
``make views`` rebuilt the layout from synthesis with four threads in 18
minutes, and ``make slack-profile`` read it as above.
Sign-off's timing checks (``--only slack,electrical,corners``, the 3733
configuration) read the same layout.

Synthesis reported 51,969 cells and 16,782.8 um2 (50,936 and 16,717.5 um2 at
1,250 ps), and its layout estimate missed the clock by 45 ps on the path from the
AXI reset synchronizer to ``m_axi_wvalid``.
After the clock tree, repair left 16 endpoints failing by up to 13.4 ps, all
from ``m_axi_awready`` or ``m_axi_wready`` into the clock gates of the AXI write
address and data registers: the gates are clocked 80 ps before the mean arrival
and need their enable 47 to 55 ps before that edge.
Repair at global route met them (+3.9 ps, no failing endpoint).
The routed block's hold padding added 267 cells and left 10.6 ps at FF on two
ends that setup could not pay for.

======================================= =============== ==================
Figure                                  1.1 at 1,070 ps Flow at 1,070 ps
======================================= =============== ==================
Worst slack, ``func``, SS (profile)     -132.2 ps       +12.6 ps
Failing endpoints                       1,834           0
Worst AXI input path                    -132.2 ps       +17.0 ps
Worst relocation input path             -110.5 ps       +12.6 ps
Worst lookup input path                 -76.9 ps        +42.3 ps
Worst commit input path                 -70.7 ps        +48.5 ps
Worst AXI output path                   -66.2 ps        +86.7 ps
Endpoints under +25 ps                  2,727           18
Worst slack, ``shift``, SS              +350.5 ps       +344.7 ps
======================================= =============== ==================

Sign-off's slack check passed in both modes at every corner.
In ``func`` the worst setup slack was +11.4 ps at SS, +105.3 ps at TT and
+150.3 ps at FF, and the worst hold slack +35.9, +21.9 and +12.2 ps.
In ``shift`` setup was +344.9 ps at SS.
The clock check was stopped before it ended, so the port-register skew of this
layout was not read here.

A trial with two changes
------------------------

Two changes answered the worst paths of the first measurement: a copy of the AXI
reset synchronizer's last stage that drives only the AND gates of the AXI valid
outputs, and no clock gates on the AXI write address and data registers
(``m_axi_awid``, ``m_axi_awaddr``, ``m_axi_wdata``, ``m_axi_wstrb``), whose
enables then stay multiplexers.
The same flow with both changes gave +3.7 ps at SS, on ``m_axi_wready`` to
``m_axi_wdata[120]``, with 201 endpoints under +25 ps.
The 334-bit enable that AWREADY and WREADY decide now reaches every one of those
registers through a buffer tree, which costs more than the gates' early clock.
The reset path had already closed without its copy.
Both changes were left out, and the design goes on with no RTL change.
The trial also showed that the flow repeats: the same inputs built in two
folders gave the same final DEF, byte for byte.
