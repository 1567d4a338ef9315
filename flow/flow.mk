# Layout flow of l2p_engine

FLOW_MK_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_DEFAULT_GOAL := $(.DEFAULT_GOAL)
ifndef TOOLS_DIR
include $(FLOW_MK_DIR)/../tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow
DESIGN_TOP ?= l2p_engine
BUILD_DIR ?= build
FLOW_BUILD = $(BUILD_DIR)/$(DESIGN_TOP)
STAMP_DIR = $(FLOW_BUILD)/stamps
SYNTH_DIR = $(FLOW_BUILD)/synth
DEF_DIR = $(FLOW_BUILD)/def
MACRO_DIR = $(BUILD_DIR)/macros
ORFS_WORK = $(abspath $(FLOW_BUILD)/orfs)
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/$(DESIGN_TOP)/base
FLOW_SETTINGS = $(FLOW_MK_DIR)/config.mk

# Sources, as design.json lists them
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDE ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["inc"]))')
SYNTH_SDC = constraints/$(DESIGN_TOP)_func.sdc

# Speed grades: the layout is built at the LPDDR4X-3733 grade, and the reports and view checks run at
# the grade given (GRADE=3200 for the other), each with its configuration, limits, design description
# and functional constraints.
GRADE ?= 3733
GRADE_PERIOD_3733 = 1070
GRADE_PERIOD_3200 = 1250
GRADE_CONFIG_3733 = signoff/l2p_engine_3733.toml
GRADE_CONFIG_3200 = signoff/l2p_engine.toml
GRADE_LIMITS_3733 = signoff/l2p_engine_3733.limits.toml
GRADE_LIMITS_3200 = signoff/l2p_engine.limits.toml
GRADE_DESIGN_3733 = design.json
GRADE_DESIGN_3200 = design_3200.json
GRADE_MODE_3733 = func
GRADE_MODE_3200 = func_3200
GRADE_PERIOD = $(GRADE_PERIOD_$(GRADE))
GRADE_CONFIG = $(GRADE_CONFIG_$(GRADE))
GRADE_LIMITS = $(GRADE_LIMITS_$(GRADE))
GRADE_DESIGN = $(GRADE_DESIGN_$(GRADE))
GRADE_MODE = $(GRADE_MODE_$(GRADE))
ifeq ($(GRADE_PERIOD),)
$(error GRADE must be 3733 or 3200)
endif
CONSTRAINTS = $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl

# Cells the layout steps may not choose: flops without a scan twin, latches, clock gates, and the kit's
# crowded cells. Make passes this on the command line, because the platform overwrites the setting.
# SLVT cells other than the clock tree's buffers are named one by one, from the kit's cell list.
FLOW_SLVT_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
FLOW_SLVT_KEPT = BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
FLOW_SLVT_BARRED = $(filter-out $(FLOW_SLVT_KEPT),$(shell sed -n 's/^MACRO \(.*_ASAP7_75t_SL\) *$$/\1/p' $(FLOW_SLVT_LEF)))
# The kit's hold buffers HB1xp67 to HB4xp67 give 15 to 42 ps at FF in one cell, against 17 for a BUFx2, for
# 0.8 to 1.4 times its area, and their pins lie on the cell's edges as a BUFx2's do. Their RVT forms are
# left free for hold repair; every other cell with xp in its name stays barred.
FLOW_CELL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
FLOW_HOLD_CELLS ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
ifeq ($(strip $(FLOW_HOLD_CELLS)),)
FLOW_XP_BARRED = *xp*_ASAP7*
else
FLOW_XP_BARRED = $(filter-out $(FLOW_HOLD_CELLS),$(shell sed -n 's/^MACRO \(.*xp.*_ASAP7_75t_[LR]\) *$$/\1/p' $(FLOW_CELL_LEFS)))
endif
FLOW_DONT_USE = *x1p*_ASAP7* $(FLOW_XP_BARRED) DFFHQx4_* DFFLQ* DHL* DLL* SDFL* ICG* $(FLOW_SLVT_BARRED)

# The words that decide a stage's result besides its files
ORFS_WORDS = $(PNR_EXE) $(TOOL_THREADS) $(FLOW_DONT_USE)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_SETTINGS)) \
  WORK_HOME=$(ORFS_WORK) PROJECT_BUILD=$(abspath $(BUILD_DIR)) NUM_CORES=$(TOOL_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' $(PNR_ORFS_ARGS)

# Write the DEF of each named stage beside its database
define write_stage_defs
	@mkdir -p $(DEF_DIR)
	@for stage in $(1); do \
	  echo "flow: writing $(DEF_DIR)/$$stage.def"; \
	  STAGE_ODB=$(ORFS_RESULTS)/$$stage.odb STAGE_DEF=$(DEF_DIR)/$$stage.def STAGE_NETLIST=$(2) \
	    $(call pnr_script,$(FLOW_MK_DIR)/write_def.tcl) > $(DEF_DIR)/$$stage.log 2>&1 \
	    || { tail -20 $(DEF_DIR)/$$stage.log; exit 1; }; \
	done
endef

# Hash the files and words given into a stage's input stamp
# A stage reruns when the content of its inputs changes, not their dates. The stamp is rewritten only
# when the hash differs, and the stage depends on the stamp alone.
define stage_inputs
$(STAMP_DIR)/$(1).inputs: FORCE $(if $(3),| $(STAMP_DIR)/$(3).done)
	@mkdir -p $$(@D)
	@{ sha256sum $$(sort $(2)) | sed 's/ .*//'; echo '$$(subst ',,$$(strip $(4)))'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) inputs changed"; fi
endef

.PHONY: FORCE spare-report check-cases-spares layout-digest layout-digest-update check-cases-digest check-grade check-cases-grade grade-design slack-profile synth floorplan place cts route eco final macro-list check-withdrawn check-floorplan check-cases check-cases-slvt equiv timing-placed picture picture-final views views-update view-compare path-report buffer-report clock-report slvt-share
FORCE:

# The 3200 grade's design description follows design.json
grade-design:
	python3 scripts/grade_design.py design.json $(GRADE_DESIGN_3200)
check-grade:
	python3 scripts/grade_design.py --check design.json $(GRADE_DESIGN_3200)

# The grade check must fail on a 3200 description that kept the 3733 grade's core period
check-cases: check-cases-grade
check-cases-grade:
	@if python3 scripts/grade_design.py --check design.json tests/cases/design_3200_stale.json; then \
	  echo "check-cases: the grade check passed tests/cases/design_3200_stale.json"; exit 1; \
	else echo "check-cases: the grade check fails on tests/cases/design_3200_stale.json, as it must"; fi

# Macro list without the withdrawn shape
macro-list: $(MACRO_DIR)/macros.mk
$(MACRO_DIR)/macros.mk: scripts/macro_list.tcl
	tclsh scripts/macro_list.tcl $(FLOW_HOME)/platforms/asap7 $(MACRO_DIR)
-include $(MACRO_DIR)/macros.mk

# Synthesis
SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_SCRIPTS) $(SYNTH_SDC) constraints/$(DESIGN_TOP).sdc /opt/signoff/sdc.tcl $(MACRO_DIR)/macros.mk
$(eval $(call stage_inputs,synth,$(SYNTH_INPUTS),,$(RTL_INCLUDE) $(SYNTH_WORDS)))
synth: $(STAMP_DIR)/synth.done
$(STAMP_DIR)/synth.done: $(STAMP_DIR)/synth.inputs
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	@echo "flow: synthesizing $(DESIGN_TOP)"
	@$(call synth_command,$(SYNTH_DIR),$(SYNTH_SDC),$(RTL_FILES),$(RTL_INCLUDE))
	tclsh scripts/check_withdrawn_macro.tcl $(SYNTH_DIR)/$(DESIGN_TOP).v
	touch $@

# Floorplan: macros, pins, taps, power grid and the scan flop swap, then the spare cells
# The spares are planned on the floorplan's DEF, put in by their own script once the macros, pins, taps
# and grid stand, and the result takes the place of the floorplan's database, so that global placement
# starts from it. Their reach is checked here already, before any placement.
SPARE_DIR = $(FLOW_BUILD)/spares
SPARE_PLAN = $(SPARE_DIR)/plan.txt
SPARE_SCRIPTS = scripts/spare_plan.py scripts/spare_common.py scripts/spare_report.py $(FLOW_MK_DIR)/spares.tcl
FLOORPLAN_INPUTS = $(SYNTH_DIR)/$(DESIGN_TOP).v $(CONSTRAINTS) $(FLOW_SETTINGS) $(MACRO_DIR)/macros.mk \
  $(FLOW_MK_DIR)/floorplan.tcl $(FLOW_MK_DIR)/pdn.tcl $(FLOW_MK_DIR)/scan_swap.tcl $(SPARE_SCRIPTS)
$(eval $(call stage_inputs,floorplan,$(FLOORPLAN_INPUTS),synth,$(ORFS_WORDS)))
floorplan: $(STAMP_DIR)/floorplan.done
$(STAMP_DIR)/floorplan.done: $(STAMP_DIR)/floorplan.inputs
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_DIR)/$(DESIGN_TOP).v $(ORFS_RESULTS)/1_2_yosys.v
	echo "source $(abspath constraints/$(DESIGN_TOP)_flow.sdc)" > $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call write_stage_defs,2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn)
	@mkdir -p $(SPARE_DIR)
	python3 scripts/spare_plan.py $(DEF_DIR)/2_4_floorplan_pdn.def $(SPARE_PLAN) $(CHECK_LEFS) > $(SPARE_DIR)/plan.log 2>&1 \
	  || { tail -20 $(SPARE_DIR)/plan.log; exit 1; }
	tail -1 $(SPARE_DIR)/plan.log
	rm -f $(ORFS_RESULTS)/2_5_floorplan_spares.odb
	SPARE_PLAN=$(abspath $(SPARE_PLAN)) $(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_MK_DIR)/spares.tcl) RUN_LOG_NAME_STEM=2_5_spares
	test -f $(ORFS_RESULTS)/2_5_floorplan_spares.odb
	cp $(ORFS_RESULTS)/2_5_floorplan_spares.odb $(ORFS_RESULTS)/2_floorplan.odb
	$(call write_stage_defs,2_5_floorplan_spares)
	python3 scripts/spare_report.py --stage floorplan --plan $(SPARE_PLAN) --def $(DEF_DIR)/2_5_floorplan_spares.def \
	  --lefs '$(CHECK_LEFS)' > $(SPARE_DIR)/floorplan_report.txt 2>&1; status=$$?; \
	  grep "^spare_report:" $(SPARE_DIR)/floorplan_report.txt; exit $$status
	touch $@

# Placement through global placement, with the scan chains stitched by location
PLACE_INPUTS = $(ORFS_RESULTS)/2_floorplan.odb $(ORFS_RESULTS)/2_floorplan.sdc $(FLOW_SETTINGS) \
  $(FLOW_MK_DIR)/scan_stitch.tcl $(FLOW_MK_DIR)/clock_trace.tcl
$(eval $(call stage_inputs,place,$(PLACE_INPUTS),floorplan,$(ORFS_WORDS)))
place: $(STAMP_DIR)/place.done
$(STAMP_DIR)/place.done: $(STAMP_DIR)/place.inputs
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call write_stage_defs,3_3_place_gp,$(abspath $(FLOW_BUILD))/placed.v)
	cp $(DEF_DIR)/3_3_place_gp.def $(FLOW_BUILD)/placed.def
	touch $@

# Clock tree, after legal placement
CTS_INPUTS = $(ORFS_RESULTS)/3_3_place_gp.odb $(FLOW_SETTINGS) $(FLOW_MK_DIR)/cts_pre.tcl \
  $(FLOW_MK_DIR)/cts_post.tcl $(FLOW_MK_DIR)/clock_trace.tcl $(FLOW_MK_DIR)/axi_taps.tcl \
  $(FLOW_MK_DIR)/scan_restitch.tcl $(CONSTRAINTS)
$(eval $(call stage_inputs,cts,$(CTS_INPUTS),place,$(ORFS_WORDS) $(PNR_CTS_ARGS)))
cts: $(STAMP_DIR)/cts.done
$(STAMP_DIR)/cts.done: $(STAMP_DIR)/cts.inputs
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts
	$(call write_stage_defs,3_4_place_resized 3_5_place_dp 4_1_cts)
	touch $@

# Routing
ROUTE_INPUTS = $(ORFS_RESULTS)/4_cts.odb $(FLOW_SETTINGS) $(FLOW_MK_DIR)/grt_pre.tcl
$(eval $(call stage_inputs,route,$(ROUTE_INPUTS),cts,$(ORFS_WORDS)))
route: $(STAMP_DIR)/route.done
$(STAMP_DIR)/route.done: $(STAMP_DIR)/route.inputs
	$(ORFS) do-route
	$(call write_stage_defs,5_1_grt 5_2_route 5_3_fillcell)
	touch $@

# Hold repair on the routed block against the extracted wires
# The stock run step pipes its log through tee, so success is judged by the database it writes.
ECO_INPUTS = $(ORFS_RESULTS)/5_2_route.odb $(ORFS_RESULTS)/5_1_grt.sdc $(FLOW_SETTINGS) $(FLOW_MK_DIR)/eco_hold.tcl \
  $(FLOW_MK_DIR)/cut_rc.tcl scripts/extract.tcl
$(eval $(call stage_inputs,eco,$(ECO_INPUTS),route,$(ORFS_WORDS)))
eco: $(STAMP_DIR)/eco.done
$(STAMP_DIR)/eco.done: $(STAMP_DIR)/eco.inputs
	rm -f $(ORFS_RESULTS)/5_4_eco.odb
	$(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_MK_DIR)/eco_hold.tcl) RUN_LOG_NAME_STEM=5_4_eco
	test -f $(ORFS_RESULTS)/5_4_eco.odb
	cp $(ORFS_RESULTS)/5_4_eco.odb $(ORFS_RESULTS)/5_route.odb
	$(call write_stage_defs,5_4_eco)
	touch $@

# Final database, GDS and reports
FINAL_INPUTS = $(ORFS_RESULTS)/5_route.odb $(FLOW_SETTINGS) $(FLOW_MK_DIR)/final_rc.tcl
$(eval $(call stage_inputs,final,$(FINAL_INPUTS),eco,$(ORFS_WORDS)))
final: $(STAMP_DIR)/final.done
$(STAMP_DIR)/final.done: $(STAMP_DIR)/final.inputs
	$(ORFS) do-finish do-gds
	mkdir -p $(FLOW_BUILD)/final
	$(call write_stage_defs,6_final,$(abspath $(FLOW_BUILD))/final/$(DESIGN_TOP).v)
	cp $(DEF_DIR)/6_final.def $(FLOW_BUILD)/final/$(DESIGN_TOP).def
	cp $(ORFS_RESULTS)/6_final.gds $(FLOW_BUILD)/final/$(DESIGN_TOP).gds
	tclsh scripts/check_withdrawn_macro.tcl $(FLOW_BUILD)/final/$(DESIGN_TOP).v $(FLOW_BUILD)/final/$(DESIGN_TOP).gds
	touch $@

# Checks of the flow's own results
check-withdrawn: $(STAMP_DIR)/place.done
	tclsh scripts/check_withdrawn_macro.tcl $(SYNTH_DIR)/$(DESIGN_TOP).v $(FLOW_BUILD)/placed.v \
	  $(wildcard $(FLOW_BUILD)/final/$(DESIGN_TOP).gds)

PLATFORM_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS = $(PLATFORM_LEF_DIR)/asap7_tech_1x_201209.lef $(PLATFORM_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(MACRO_LEFS)

check-floorplan: $(STAMP_DIR)/place.done
	CHECK_DEF=$(FLOW_BUILD)/placed.def CHECK_SETTINGS=$(FLOW_SETTINGS) CHECK_LEFS='$(CHECK_LEFS)' \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Equivalence of the RTL and the netlist after global placement, with the chains stitched
equiv: $(STAMP_DIR)/place.done
	$(call equiv_command,$(FLOW_BUILD)/equiv,$(abspath $(FLOW_BUILD))/placed.v,$(abspath $(SYNTH_DIR))/stages,$(RTL_FILES),$(RTL_INCLUDE))

# The checks must fail on the faulty inputs kept for them
check-cases:
	@if tclsh scripts/check_withdrawn_macro.tcl tests/cases/withdrawn_macro.v; then \
	  echo "check-cases: the withdrawn-shape check passed a netlist that holds the shape"; exit 1; \
	else echo "check-cases: the withdrawn-shape check fails on tests/cases/withdrawn_macro.v, as it must"; fi
	@if CHECK_DEF=tests/cases/bad_floorplan.def CHECK_SETTINGS=$(FLOW_SETTINGS) CHECK_LEFS='$(CHECK_LEFS)' \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD_DIR)/check_cases_floorplan.log 2>&1; then \
	  echo "check-cases: the floorplan check passed tests/cases/bad_floorplan.def"; exit 1; \
	else grep -c FAIL $(BUILD_DIR)/check_cases_floorplan.log | sed 's/^/check-cases: the floorplan check fails on tests\/cases\/bad_floorplan.def with /; s/$$/ failed items, as it must/'; fi

# Leave the including Makefile's default goal as it was
.DEFAULT_GOAL := $(FLOW_DEFAULT_GOAL)

# Timing of the placed design in both modes at the slow corner, with placement wires
REPORT_DIR = $(FLOW_BUILD)/reports
timing-placed: $(STAMP_DIR)/place.done
	@mkdir -p $(REPORT_DIR)
	@for mode in func shift; do \
	  REPORT_DEF=$(FLOW_BUILD)/placed.def REPORT_MODE=$$mode REPORT_CORNER=SS REPORT_CLOCKS=ideal \
	  REPORT_MACRO_LEFS='$(MACRO_LEFS)' REPORT_MACRO_LIBS='$(MACRO_LIBS)' \
	    openroad -no_init -no_splash -exit scripts/report_timing.tcl > $(REPORT_DIR)/placed_$$mode.txt 2>&1 \
	    || { tail -20 $(REPORT_DIR)/placed_$$mode.txt; exit 1; }; \
	  grep -E "^(worst slack|tns)" $(REPORT_DIR)/placed_$$mode.txt | sed "s/^/timing-placed: $$mode /"; \
	done

# Placement picture of the final layout with the spare groups marked, for the README
picture: $(STAMP_DIR)/final.done
	mkdir -p doc/images
	IMAGE_DEF=$(FINAL_DEF) IMAGE_PNG=$(abspath doc/images/l2p_engine_spares.png) IMAGE_MACRO_LEFS='$(MACRO_LEFS)' \
	  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/spare_image.tcl

# Hand-off views of the routed block: GDS, netlist, abstract, and timing view and SPEF for each corner
# Each corner is written in a session of its own, so that no view takes another corner's delays. The
# abstract and the timing views are committed under views/ and judged against a fresh build at sign-off,
# so their header names the last commit that changed an input of the layout instead of the tool.
VIEW_DIR = $(FLOW_BUILD)/views
VIEW_SOURCES = rtl design.json constraints tools/tools.mk tools/synth.tcl flow/config.mk flow/flow.mk $(wildcard flow/*.tcl) scripts/macro_list.tcl \
  scripts/extract.tcl
VIEW_COMMIT = $(shell git log -1 --format=%h -- $(VIEW_SOURCES) 2>/dev/null || echo unknown)
VIEW_NOTE = Generated by make views (flow/views.tcl) from the layout of commit $(VIEW_COMMIT)
COMMITTED_VIEWS = $(DESIGN_TOP).lef $(DESIGN_TOP)_SS.lib $(DESIGN_TOP)_TT.lib $(DESIGN_TOP)_FF.lib
VIEWS_INPUTS = $(ORFS_RESULTS)/6_final.odb $(SYNTH_SDC) constraints/$(DESIGN_TOP)_shift.sdc constraints/$(DESIGN_TOP).sdc \
  constraints/$(DESIGN_TOP)_func_3200.sdc \
  $(FLOW_MK_DIR)/views.tcl \
  $(FLOW_MK_DIR)/cut_rc.tcl scripts/extract.tcl
$(eval $(call stage_inputs,views,$(VIEWS_INPUTS),final,$(PNR_EXE) $(VIEW_NOTE)))
views: $(STAMP_DIR)/views.done
$(STAMP_DIR)/views.done: $(STAMP_DIR)/views.inputs
	@mkdir -p $(VIEW_DIR)
	cp $(FLOW_BUILD)/final/$(DESIGN_TOP).gds $(FLOW_BUILD)/final/$(DESIGN_TOP).v $(VIEW_DIR)/
	EXTRACT_DEF=$(FLOW_BUILD)/final/$(DESIGN_TOP).def EXTRACT_SPEF=$(VIEW_DIR)/$(DESIGN_TOP).spef \
	  EXTRACT_MACRO_LEFS='$(MACRO_LEFS)' FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -threads $(TOOL_THREADS) -exit scripts/extract.tcl > $(VIEW_DIR)/extract.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/extract.log; exit 1; }
	@for corner in SS TT FF; do \
	  echo "views: corner $$corner"; \
	  cp $(VIEW_DIR)/$(DESIGN_TOP).spef $(VIEW_DIR)/$(DESIGN_TOP)_$$corner.spef; \
	  VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) VIEW_TOP=$(DESIGN_TOP) VIEW_ODB=$(ORFS_RESULTS)/6_final.odb \
	  VIEW_SDC=$(SYNTH_SDC) VIEW_MACRO_LIBS='$(MACRO_LIBS)' FLOW_HOME=$(FLOW_HOME) \
	    $(call pnr_script,$(FLOW_MK_DIR)/views.tcl) > $(VIEW_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(VIEW_DIR)/$$corner.log; exit 1; }; \
	  grep "^views:" $(VIEW_DIR)/$$corner.log; \
	done
	@for mode in shift func_3200; do \
	  VIEW_CORNER=SS VIEW_MODE=$$mode VIEW_DIR=$(VIEW_DIR) VIEW_TOP=$(DESIGN_TOP) VIEW_ODB=$(ORFS_RESULTS)/6_final.odb \
	  VIEW_SDC=constraints/$(DESIGN_TOP)_$$mode.sdc VIEW_MACRO_LIBS='$(MACRO_LIBS)' FLOW_HOME=$(FLOW_HOME) \
	    $(call pnr_script,$(FLOW_MK_DIR)/views.tcl) > $(VIEW_DIR)/$$mode.log 2>&1 || { tail -20 $(VIEW_DIR)/$$mode.log; exit 1; }; \
	  grep "^views:" $(VIEW_DIR)/$$mode.log; \
	done
	sed -i -e '1i # $(VIEW_NOTE)' -e '1{/generated-by/d}' $(VIEW_DIR)/$(DESIGN_TOP).lef
	for corner in SS TT FF; do \
	  sed -i -e '1i /* $(VIEW_NOTE) */' -e '1{/generated-by/d}' $(VIEW_DIR)/$(DESIGN_TOP)_$$corner.lib; \
	done
	touch $@

# Copy the abstract and the timing views to views/ for a commit
views-update: $(STAMP_DIR)/views.done
	@mkdir -p views
	cd $(VIEW_DIR) && cp $(COMMITTED_VIEWS) $(CURDIR)/views/
	@echo "views-update: $(COMMITTED_VIEWS) copied to views/"

# Timing views against the routed block, each corner with the block's own extracted wires, at the
# period of the grade given
view-compare: $(STAMP_DIR)/views.done
	@mkdir -p $(REPORT_DIR)
	python3 scripts/view_wrapper.py $(VIEW_DIR)/$(DESIGN_TOP).lef $(DESIGN_TOP) $(VIEW_DIR)/$(DESIGN_TOP)_view_top.v
	@for corner in SS TT FF; do \
	  for source in block view; do \
	    log=$(REPORT_DIR)/view_compare_$(GRADE)_$${corner}_$${source}.txt; \
	    COMPARE_CORNER=$$corner COMPARE_SOURCE=$$source COMPARE_TOP=$(DESIGN_TOP) COMPARE_MACRO_LIBS='$(MACRO_LIBS)' \
	    COMPARE_PERIOD=$(GRADE_PERIOD) \
	    COMPARE_ODB=$(ORFS_RESULTS)/6_final.odb COMPARE_SPEF=$(VIEW_DIR)/$(DESIGN_TOP)_$$corner.spef \
	    COMPARE_LIB=$(VIEW_DIR)/$(DESIGN_TOP)_$$corner.lib COMPARE_WRAPPER=$(VIEW_DIR)/$(DESIGN_TOP)_view_top.v \
	    FLOW_HOME=$(FLOW_HOME) $(call pnr_script,scripts/view_compare.tcl) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep "^view_compare:" $$log; \
	  done; \
	done

# Ten worst setup paths at SS and hold paths at FF in the functional mode, on the views' extracted wires
path-report: $(STAMP_DIR)/views.done
	@mkdir -p $(REPORT_DIR)
	@for pair in SS:max FF:min; do \
	  corner=$${pair%:*}; check=$${pair#*:}; log=$(REPORT_DIR)/path_report_$${corner}_$${check}.txt; \
	  REPORT_CORNER=$$corner REPORT_CHECK=$$check REPORT_MODE=func REPORT_MACRO_LIBS='$(MACRO_LIBS)' \
	  REPORT_ODB=$(ORFS_RESULTS)/6_final.odb REPORT_SPEF=$(VIEW_DIR)/$(DESIGN_TOP)_$$corner.spef FLOW_HOME=$(FLOW_HOME) \
	    $(call pnr_script,scripts/path_report.tcl) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep "^path_report:" $$log; \
	done

# Setup slack profile of a routed database at SS in the functional mode of the grade given and in shift,
# on the views' extracted wires. It reads what is there and builds nothing, so that an older layout can
# be judged: PROFILE_BUILD names another build folder.
PROFILE_BUILD ?= $(FLOW_BUILD)
PROFILE_TAG ?= final
slack-profile:
	@mkdir -p $(REPORT_DIR)
	@for mode in $(GRADE_MODE) shift; do \
	  log=$(REPORT_DIR)/slack_profile_$(PROFILE_TAG)_$$mode.txt; \
	  PROFILE_CORNER=SS PROFILE_MODE=$$mode PROFILE_MACRO_LIBS='$(MACRO_LIBS)' \
	  PROFILE_ODB=$(PROFILE_BUILD)/orfs/results/asap7/$(DESIGN_TOP)/base/6_final.odb \
	  PROFILE_SPEF=$(PROFILE_BUILD)/views/$(DESIGN_TOP)_SS.spef FLOW_HOME=$(FLOW_HOME) \
	    $(call pnr_script,scripts/slack_profile.tcl) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep "^slack_profile:" $$log; \
	done

# Repair buffers and inverters of the final layout by what they drive
buffer-report: $(STAMP_DIR)/final.done
	@mkdir -p $(REPORT_DIR)
	REPORT_DEF=$(FINAL_DEF) REPORT_MACRO_LEFS='$(MACRO_LEFS)' \
	  openroad -no_init -no_splash -exit scripts/buffer_report.tcl > $(REPORT_DIR)/buffer_report.txt 2>&1; \
	  status=$$?; grep "^buffer_report:" $(REPORT_DIR)/buffer_report.txt; exit $$status

# Picture of the routed design
picture-final: $(STAMP_DIR)/final.done
	mkdir -p doc/images
	IMAGE_DEF=$(FLOW_BUILD)/final/$(DESIGN_TOP).def IMAGE_PNG=$(abspath doc/images/l2p_engine_routed.png) \
	  IMAGE_MACRO_LEFS='$(MACRO_LEFS)' QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/layout_image.tcl

# Sign-off scripts of the project on the final layout
FINAL_DEF = $(FLOW_BUILD)/final/$(DESIGN_TOP).def
clock-report: $(STAMP_DIR)/final.done
	@mkdir -p $(REPORT_DIR)
	REPORT_DEF=$(FINAL_DEF) REPORT_CORNER=SS REPORT_PARASITICS=extracted REPORT_SPEF=$(REPORT_DIR)/clock_report.spef \
	  REPORT_MACRO_LEFS='$(MACRO_LEFS)' REPORT_MACRO_LIBS='$(MACRO_LIBS)' \
	  openroad -no_init -no_splash -threads $(TOOL_THREADS) -exit scripts/clock_report.tcl > $(REPORT_DIR)/clock_report.txt 2>&1; \
	  status=$$?; grep "^clock_report:" $(REPORT_DIR)/clock_report.txt; exit $$status

slvt-share: $(STAMP_DIR)/final.done
	@mkdir -p $(REPORT_DIR)
	SHARE_DEF=$(FINAL_DEF) SHARE_MACRO_LEFS='$(MACRO_LEFS)' \
	  openroad -no_init -no_splash -exit scripts/slvt_share.tcl > $(REPORT_DIR)/slvt_share.txt 2>&1; \
	  status=$$?; grep "^slvt_share:" $(REPORT_DIR)/slvt_share.txt; exit $$status

# The SLVT share check must fail on a layout that is mostly SLVT
check-cases: check-cases-slvt
check-cases-slvt:
	@if SHARE_DEF=tests/cases/slvt_heavy.def SHARE_MACRO_LEFS='$(MACRO_LEFS)' \
	    openroad -no_init -no_splash -exit scripts/slvt_share.tcl > $(BUILD_DIR)/check_cases_slvt.log 2>&1; then \
	  echo "check-cases: the SLVT share check passed tests/cases/slvt_heavy.def"; exit 1; \
	else echo "check-cases: the SLVT share check fails on tests/cases/slvt_heavy.def, as it must"; fi

# Spare cells of the final layout: by kind and domain, area, reach, and whether each is as planned
spare-report: $(STAMP_DIR)/final.done
	@mkdir -p $(REPORT_DIR)
	python3 scripts/spare_report.py --stage final --plan $(SPARE_PLAN) --def $(FINAL_DEF) --lefs '$(CHECK_LEFS)' \
	  > $(REPORT_DIR)/spare_report.txt 2>&1; status=$$?; grep "^spare_report:" $(REPORT_DIR)/spare_report.txt; exit $$status

# The spare report must fail on a layout whose bank channel between banks 0 and 1 has lost its spares
check-cases: check-cases-spares
check-cases-spares:
	@mkdir -p $(BUILD_DIR)
	@if python3 scripts/spare_report.py --stage reach --def tests/cases/spares_channel_empty.def --lefs '$(CHECK_LEFS)' \
	    > $(BUILD_DIR)/check_cases_spares.log 2>&1; then \
	  echo "check-cases: the spare report passed tests/cases/spares_channel_empty.def"; exit 1; \
	elif ! grep -q "FAIL reach" $(BUILD_DIR)/check_cases_spares.log; then \
	  cat $(BUILD_DIR)/check_cases_spares.log; echo "check-cases: the spare report failed tests/cases/spares_channel_empty.def, but not on reach"; exit 1; \
	else grep "FAIL reach" $(BUILD_DIR)/check_cases_spares.log | head -3 | sed 's/^spare_report: /check-cases: channel empty: /'; \
	  echo "check-cases: the spare report fails on tests/cases/spares_channel_empty.def, as it must"; fi

# Digests of the final DEF: components (fill and taps included), signal wires and the power grid
# The next metal-only change starts from the database that make rebuilds, so two builds of one commit
# must give the same digests. When views/layout_digest.txt is committed, the build is held to it.
LAYOUT_DIGEST_COMMITTED = views/layout_digest.txt
layout-digest: $(STAMP_DIR)/final.done
	@mkdir -p $(REPORT_DIR)
	@python3 scripts/layout_digest.py $(FINAL_DEF) > $(REPORT_DIR)/layout_digest.txt; status=$$?; \
	  cat $(REPORT_DIR)/layout_digest.txt; exit $$status
	@if [ -f $(LAYOUT_DIGEST_COMMITTED) ]; then \
	  grep '^layout_digest:' $(LAYOUT_DIGEST_COMMITTED) > $(REPORT_DIR)/layout_digest_committed.txt; \
	  if diff $(REPORT_DIR)/layout_digest_committed.txt $(REPORT_DIR)/layout_digest.txt; then \
	    echo "layout-digest: equal to $(LAYOUT_DIGEST_COMMITTED)"; \
	  else echo "layout-digest: FAIL the build differs from $(LAYOUT_DIGEST_COMMITTED)"; exit 1; fi; \
	else echo "layout-digest: no $(LAYOUT_DIGEST_COMMITTED) to compare with"; fi

# Copy the digests to views/ for a commit
layout-digest-update: $(STAMP_DIR)/final.done
	@{ echo "# Digests of the final DEF, generated by make layout-digest-update (scripts/layout_digest.py)"; \
	  python3 scripts/layout_digest.py $(FINAL_DEF); } > $(LAYOUT_DIGEST_COMMITTED).new
	mv $(LAYOUT_DIGEST_COMMITTED).new $(LAYOUT_DIGEST_COMMITTED)
	@cat $(LAYOUT_DIGEST_COMMITTED)

# The digest must fail on a DEF whose nets are not routed
check-cases: check-cases-digest
check-cases-digest:
	@if python3 scripts/layout_digest.py tests/cases/digest_unrouted.def > $(BUILD_DIR)/check_cases_digest.log 2>&1; then \
	  echo "check-cases: the layout digest passed tests/cases/digest_unrouted.def"; exit 1; \
	else grep FAIL $(BUILD_DIR)/check_cases_digest.log | sed 's/^layout_digest: /check-cases: unrouted: /'; \
	  echo "check-cases: the layout digest fails on tests/cases/digest_unrouted.def, as it must"; fi
