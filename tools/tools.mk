# Tool settings

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck
SIM_EXE ?= poppy

# Threads for any one run
TOOL_THREADS ?= 4

# Synthesis at the slow corner
# SLVT is held back for the clock tree and late repair, so that it stays under 25% of the cells.
SYNTH_VT ?= LVT RVT
SYNTH_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
synth_vt_tag = $(patsubst %VT,%,$(1))
SYNTH_CELL_LIBS = $(foreach vt,$(SYNTH_VT),$(foreach kind,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(SYNTH_LIB_DIR)/asap7sc7p5t_$(kind)))
SYNTH_LEFS = $(SYNTH_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(SYNTH_VT),$(SYNTH_LEF_DIR)/asap7sc7p5t_28_$(call synth_vt_tag,$(vt))_1x_220121a.lef)

# Flops without a scan twin, latches, scan cells, clock gates but the one that synthesis inserts, and
# the kit's crowded cells
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICGx1_* ICGx2p* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# Run synthesis with 1 the output folder, 2 the SDC, 3 the RTL files and 4 the include folders
SYNTH_SCRIPTS = $(TOOLS_DIR)/synth.tcl
SYNTH_WORDS = $(SYNTH_EXE) $(SYNTH_CELL_LIBS) $(SYNTH_LEFS) $(SYNTH_DONT_USE)
synth_command = env SYNTH_TOP='$(DESIGN_TOP)' SYNTH_OUT_DIR='$(1)' SYNTH_SDC='$(2)' SYNTH_SDC_DIR=/opt/signoff \
  SYNTH_RTL='$(3)' SYNTH_INCLUDE='$(4)' SYNTH_THREADS=$(TOOL_THREADS) \
  SYNTH_CELL_LIBS='$(SYNTH_CELL_LIBS)' SYNTH_MACRO_LIBS='$(MACRO_LIBS)' \
  SYNTH_LEFS='$(SYNTH_LEFS) $(MACRO_LEFS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }

# Layout
# The stock flow runs on the layout tool through its OpenROAD command line. The tree builder spends
# skew on timing unless it is bounded: 60 ps leaves 20 ps of the 80 ps limit for routing. CTS_BUF_LIST
# is taken from the layout settings when the flow reads CTS_ARGS.
PNR_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 60 -buf_list {$$(CTS_BUF_LIST)}
PNR_ORFS_ARGS = OPENROAD_EXE=$(PNR_EXE) 'CTS_ARGS=$(PNR_CTS_ARGS)'
pnr_script = $(PNR_EXE) -no_init -threads $(TOOL_THREADS) -exit $(1)

# Equivalence of the RTL and the last netlist of the flow
# The job reads the slow corner of every threshold that layout may use. Its arguments are 1 the working
# folder, 2 the netlist, 3 the synthesis stages, 4 the RTL files and 5 the include folders.
EQUIV_VT ?= LVT RVT SLVT
EQUIV_LIBS = $(foreach vt,$(EQUIV_VT),$(foreach kind,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(SYNTH_LIB_DIR)/asap7sc7p5t_$(kind))) $(MACRO_LIBS)
equiv_command = tclsh $(TOOLS_DIR)/equiv_job.tcl $(1) $(2) $(3) $(DESIGN_TOP) '$(EQUIV_LIBS)' '$(4)' '$(5)' \
  && cd $$(realpath $(1)) && $(EQUIV_EXE) --config job.yaml

# Four-state simulation with 1 the file list, 2 the top, 3 the seed and 4 the plusargs
sim_command = $(SIM_EXE) sim --timescale 1ns/1ps -f $(1) --top $(2) --seed $(3) $(4)
