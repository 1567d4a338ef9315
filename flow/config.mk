# l2p_engine layout settings

export DESIGN_NAME = l2p_engine
export DESIGN_NICKNAME = l2p_engine
export PLATFORM = asap7

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
PROJECT_BUILD ?= $(PROJECT_ROOT)/build

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_BUILD)/l2p_engine/synth/l2p_engine.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/l2p_engine_flow.sdc
export FLOW_SDC = $(SDC_FILE)

# Libraries
# Two corners, so that repair sees setup at SS and hold at FF. The flops and the tie, tap and fill
# cells come from the first threshold named. SLVT is loaded for the clock buffers only: the other
# SLVT cells are kept from the layout steps by the flow's list of cells not to use.
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# SRAM macros, from the list without the withdrawn shape
MACRO_LIST ?= $(PROJECT_BUILD)/macros/macros.mk
include $(MACRO_LIST)
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
# The register files have no layout in the kit, so the GDS merge must accept them empty.
export GDS_ALLOW_EMPTY = fake.*

# Outline
# Utilization counts standard cells at scan-flop area plus macros, over the core area.
#   macros (LEF outlines): 4 x 33.25 x 46.80 + 8.36 x 42.00 + 2 x 8.36 x 33.60
#                          + 16.72 x 42.00 + 16.72 x 21.60 = 8,200.7 um2
#   cells (synthesis with 24 in-flight entries): 8,679.2 um2, with 17,969 DFFHQN flops
#   scan flops: 17,969 x (0.3645 - 0.2916) = 1,310 um2 more, so 9,989 um2
#   core at 53%: (8,200.7 + 9,989) / 0.53 = 34,320 um2
#   at 1.6:1: width sqrt(34,320 x 1.6) = 234.3 um, height 146.5 um
#   on the grid: 4,339 sites of 0.054 um by 543 rows of 0.27 um = 234.306 x 146.61 um (53.0%)
# The core starts 2.16 um in from the die, so that a macro flush with a core edge has its M4 pins on
# track (2.16 um is a multiple of both the row height and the M4 pitch).
export CORE_AREA = 2.16 2.16 236.466 148.77
export DIE_AREA = 0 0 238.626 150.93

# Floorplan hooks
# Macros and pins are placed together by query, before the taps and the grid. With the footprint hook
# set, the stock pin placer leaves the pins where they are.
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# Routing layers
# M8 and M9 carry only power.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Clock tree
# Port budgets follow the tree, so timing is repaired in the post-CTS hook once the
# constraints have been read again against the built tree.
# The tree is built of SLVT buffers, which take about a fifth off each stage, so that the registers at
# the far corner from the clock pin are reached within the insertion limit.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired to 10 ps, because sign-off times each corner alone while the flow loads both at once.
export HOLD_SLACK_MARGIN = 10

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl

# Hold repair after routing
# Repair before routing works on estimated wires, and the routed block read 3 to 4 ps less hold slack at
# FF than that repair had left (10 ps became 6.5 ps at sign-off). The routed block is padded again against
# its extracted wires to 13 ps, so that at least 10 ps stands at sign-off for the chip's flat timing.
export ECO_HOLD_MARGIN = 13

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_rc.tcl

export SKIP_REPORT_METRICS = 1
