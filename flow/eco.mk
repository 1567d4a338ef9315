# Metal-only change eco1 on the released layout

ECO_MK_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# Release 2.2 adds STATUS [6] in the spare cells of release 2.1. The released RTL, bench, constraints and
# flow stay as they are, so that the flow rebuilds 2.1's final database. The change is a patch of the RTL,
# a patch of the bench and a change list, each applied to a copy in the build folder.
ECO_NAME = eco1
ECO_DIR = $(BUILD_DIR)/$(ECO_NAME)
ECO_RTL_PATCH = eco/$(DESIGN_TOP)_$(ECO_NAME)_rtl.patch
ECO_BENCH_PATCH = eco/$(DESIGN_TOP)_$(ECO_NAME)_bench.patch
ECO_CHANGES = eco/$(DESIGN_TOP)_$(ECO_NAME).changes
ECO_SCRIPT = eco/$(DESIGN_TOP)_$(ECO_NAME)_change.tcl
ECO_RESULTS = $(ORFS_WORK)/results/asap7/$(DESIGN_TOP)/$(ECO_NAME)
ECO_FINAL = $(ECO_DIR)/final
ECO_FINAL_DEF = $(ECO_FINAL)/$(DESIGN_TOP).def
ECO_START = $(ECO_DIR)/start
ECO_VIEW_DIR = $(ECO_DIR)/views
ECO_REPORT_DIR = $(ECO_DIR)/reports
ECO_CONFIG_3733 = signoff/$(DESIGN_TOP)_3733_$(ECO_NAME).toml
ECO_CONFIG_3200 = signoff/$(DESIGN_TOP)_$(ECO_NAME).toml
ECO_DESIGN_3733 = design_$(ECO_NAME).json
ECO_DESIGN_3200 = design_$(ECO_NAME)_3200.json
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN_3733)"))["files"]))' 2>/dev/null)

.PHONY: eco-sources eco-design check-eco-design eco-synth eco-start eco-change eco-views eco-views-update \
  eco-bench eco-signoff eco-own-checks eco-spare-report eco-masks eco-clock-report eco-slvt-share \
  eco-scan-shift eco-reset-x eco-check-views eco-check-views-3200 eco-view-compare eco-picture-routed eco-check-floorplan

# Patched copies of the RTL and the bench
ECO_SOURCE_INPUTS = $(RTL_FILES) $(wildcard tb/*.sv) $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH)
$(eval $(call stage_inputs,eco_sources,$(ECO_SOURCE_INPUTS),,))
eco-sources: $(STAMP_DIR)/eco_sources.done
$(STAMP_DIR)/eco_sources.done: $(STAMP_DIR)/eco_sources.inputs
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	patch -p1 -d $(ECO_DIR) --no-backup-if-mismatch --forward < $(ECO_RTL_PATCH)
	patch -p1 -d $(ECO_DIR) --no-backup-if-mismatch --forward < $(ECO_BENCH_PATCH)
	touch $@

# Design descriptions of the change at both grades, which name the patched copies
eco-design:
	python3 scripts/eco_design.py design.json $(ECO_DESIGN_3733) --copies $(ECO_DIR) --patch $(ECO_RTL_PATCH) --patch $(ECO_BENCH_PATCH)
	python3 scripts/eco_design.py $(GRADE_DESIGN_3200) $(ECO_DESIGN_3200) --copies $(ECO_DIR) --patch $(ECO_RTL_PATCH) --patch $(ECO_BENCH_PATCH)
check-eco-design:
	python3 scripts/eco_design.py --check design.json $(ECO_DESIGN_3733) --copies $(ECO_DIR) --patch $(ECO_RTL_PATCH) --patch $(ECO_BENCH_PATCH)
	python3 scripts/eco_design.py --check $(GRADE_DESIGN_3200) $(ECO_DESIGN_3200) --copies $(ECO_DIR) --patch $(ECO_RTL_PATCH) --patch $(ECO_BENCH_PATCH)

# The patched bench on the patched RTL: lock, design description and every run
eco-bench: eco-sources check-eco-design
	$(SIGNOFF) run $(ECO_CONFIG_3733) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/$(ECO_NAME)_bench

# Synthesis of the patched RTL, which sign-off's equivalence takes as the design
ECO_SYNTH_DIR = $(ECO_DIR)/synth
$(eval $(call stage_inputs,eco_synth,$(SYNTH_INPUTS) $(ECO_SOURCE_INPUTS),eco_sources,$(RTL_INCLUDE) $(SYNTH_WORDS)))
eco-synth: $(STAMP_DIR)/eco_synth.done
$(STAMP_DIR)/eco_synth.done: $(STAMP_DIR)/eco_synth.inputs
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	@echo "flow: synthesizing the patched $(DESIGN_TOP)"
	@$(call synth_command,$(ECO_SYNTH_DIR),$(SYNTH_SDC),$(ECO_RTL_FILES),$(RTL_INCLUDE))
	touch $@

# The start: release 2.1's final database, rebuilt by the flow and held to its committed digests
ECO_START_INPUTS = $(ORFS_RESULTS)/6_final.odb $(ORFS_RESULTS)/6_final.sdc $(FINAL_DEF) $(FLOW_BUILD)/final/$(DESIGN_TOP).v \
  $(LAYOUT_DIGEST_COMMITTED) scripts/layout_digest.py
$(eval $(call stage_inputs,eco_start,$(ECO_START_INPUTS),final,))
eco-start: $(STAMP_DIR)/eco_start.done
$(STAMP_DIR)/eco_start.done: $(STAMP_DIR)/eco_start.inputs
	rm -rf $(ECO_START)
	mkdir -p $(ECO_START) $(ECO_RESULTS)
	python3 scripts/layout_digest.py $(FINAL_DEF) > $(ECO_START)/layout_digest.txt
	@grep '^layout_digest:' $(LAYOUT_DIGEST_COMMITTED) > $(ECO_START)/layout_digest_committed.txt
	@if diff $(ECO_START)/layout_digest_committed.txt $(ECO_START)/layout_digest.txt; then \
	  echo "eco-start: the rebuilt final layout equals $(LAYOUT_DIGEST_COMMITTED)"; \
	else echo "eco-start: FAIL the rebuilt final layout differs from $(LAYOUT_DIGEST_COMMITTED), so the change has no start"; exit 1; fi
	cp $(FINAL_DEF) $(FLOW_BUILD)/final/$(DESIGN_TOP).v $(ECO_START)/
	cp $(ORFS_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	touch $@

# The change list applied to a copy of the start, its nets routed incrementally, then the final
# database, DEF, netlist and GDS as the released flow writes them
ECO_CHANGE_INPUTS = $(ECO_RESULTS)/eco_start.odb $(ECO_RESULTS)/eco_start.sdc $(ECO_CHANGES) $(FLOW_SETTINGS) \
  $(ECO_SCRIPT) $(FLOW_MK_DIR)/final_rc.tcl
$(eval $(call stage_inputs,eco_change,$(ECO_CHANGE_INPUTS),eco_start,$(ORFS_WORDS)))
eco-change: $(STAMP_DIR)/eco_change.done
$(STAMP_DIR)/eco_change.done: $(STAMP_DIR)/eco_change.inputs
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.*
	ECO_CHANGES=$(abspath $(ECO_CHANGES)) ECO_NET_PREFIX=$(ECO_NAME)_ \
	  $(ORFS) FLOW_VARIANT=$(ECO_NAME) run RUN_SCRIPT=$(abspath $(ECO_SCRIPT)) RUN_LOG_NAME_STEM=6_0_eco_change
	test -f $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_NAME) do-6_final.sdc do-6_report do-gds
	mkdir -p $(ECO_FINAL)
	STAGE_ODB=$(ECO_RESULTS)/6_final.odb STAGE_DEF=$(ECO_FINAL_DEF) STAGE_NETLIST=$(abspath $(ECO_FINAL))/$(DESIGN_TOP).v \
	  $(call pnr_script,$(FLOW_MK_DIR)/write_def.tcl) > $(ECO_FINAL)/write_def.log 2>&1 || { tail -20 $(ECO_FINAL)/write_def.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/$(DESIGN_TOP).gds
	tclsh scripts/check_withdrawn_macro.tcl $(ECO_FINAL)/$(DESIGN_TOP).v $(ECO_FINAL)/$(DESIGN_TOP).gds
	touch $@

# Hand-off views of the changed block, written as those of the release, into a folder of their own
ECO_VIEW_SOURCES = $(VIEW_SOURCES) $(ECO_CHANGES) $(ECO_SCRIPT)
ECO_VIEW_COMMIT = $(shell git log -1 --format=%h -- $(ECO_VIEW_SOURCES) 2>/dev/null || echo unknown)
ECO_VIEW_NOTE = Generated by make eco-views (flow/views.tcl) from the layout of release 2.2, commit $(ECO_VIEW_COMMIT)
ECO_VIEWS_INPUTS = $(ECO_RESULTS)/6_final.odb $(ECO_FINAL_DEF) $(SYNTH_SDC) constraints/$(DESIGN_TOP)_shift.sdc \
  constraints/$(DESIGN_TOP).sdc constraints/$(DESIGN_TOP)_func_3200.sdc $(FLOW_MK_DIR)/views.tcl $(FLOW_MK_DIR)/cut_rc.tcl scripts/extract.tcl
$(eval $(call stage_inputs,eco_views,$(ECO_VIEWS_INPUTS),eco_change,$(PNR_EXE) $(ECO_VIEW_NOTE)))
eco-views: $(STAMP_DIR)/eco_views.done
$(STAMP_DIR)/eco_views.done: $(STAMP_DIR)/eco_views.inputs
	@mkdir -p $(ECO_VIEW_DIR)
	cp $(ECO_FINAL)/$(DESIGN_TOP).gds $(ECO_FINAL)/$(DESIGN_TOP).v $(ECO_VIEW_DIR)/
	EXTRACT_DEF=$(ECO_FINAL_DEF) EXTRACT_SPEF=$(ECO_VIEW_DIR)/$(DESIGN_TOP).spef \
	  EXTRACT_MACRO_LEFS='$(MACRO_LEFS)' FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -threads $(TOOL_THREADS) -exit scripts/extract.tcl > $(ECO_VIEW_DIR)/extract.log 2>&1 \
	  || { tail -20 $(ECO_VIEW_DIR)/extract.log; exit 1; }
	@for corner in SS TT FF; do \
	  echo "eco-views: corner $$corner"; \
	  cp $(ECO_VIEW_DIR)/$(DESIGN_TOP).spef $(ECO_VIEW_DIR)/$(DESIGN_TOP)_$$corner.spef; \
	  VIEW_CORNER=$$corner VIEW_DIR=$(ECO_VIEW_DIR) VIEW_TOP=$(DESIGN_TOP) VIEW_ODB=$(ECO_RESULTS)/6_final.odb \
	  VIEW_SDC=$(SYNTH_SDC) VIEW_MACRO_LIBS='$(MACRO_LIBS)' FLOW_HOME=$(FLOW_HOME) \
	    $(call pnr_script,$(FLOW_MK_DIR)/views.tcl) > $(ECO_VIEW_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(ECO_VIEW_DIR)/$$corner.log; exit 1; }; \
	  grep "^views:" $(ECO_VIEW_DIR)/$$corner.log; \
	done
	@for mode in shift func_3200; do \
	  VIEW_CORNER=SS VIEW_MODE=$$mode VIEW_DIR=$(ECO_VIEW_DIR) VIEW_TOP=$(DESIGN_TOP) VIEW_ODB=$(ECO_RESULTS)/6_final.odb \
	  VIEW_SDC=constraints/$(DESIGN_TOP)_$$mode.sdc VIEW_MACRO_LIBS='$(MACRO_LIBS)' FLOW_HOME=$(FLOW_HOME) \
	    $(call pnr_script,$(FLOW_MK_DIR)/views.tcl) > $(ECO_VIEW_DIR)/$$mode.log 2>&1 || { tail -20 $(ECO_VIEW_DIR)/$$mode.log; exit 1; }; \
	  grep "^views:" $(ECO_VIEW_DIR)/$$mode.log; \
	done
	sed -i -e '1i # $(ECO_VIEW_NOTE)' -e '1{/generated-by/d}' $(ECO_VIEW_DIR)/$(DESIGN_TOP).lef
	for corner in SS TT FF; do \
	  sed -i -e '1i /* $(ECO_VIEW_NOTE) */' -e '1{/generated-by/d}' $(ECO_VIEW_DIR)/$(DESIGN_TOP)_$$corner.lib; \
	done
	touch $@

# Copy the change's abstract and timing views to views/eco1/ for a commit
eco-views-update: $(STAMP_DIR)/eco_views.done
	@mkdir -p views/$(ECO_NAME)
	cd $(ECO_VIEW_DIR) && cp $(COMMITTED_VIEWS) $(CURDIR)/views/$(ECO_NAME)/
	@echo "eco-views-update: $(COMMITTED_VIEWS) copied to views/$(ECO_NAME)/"

# The project's own checks on the changed layout, each as on the release with the change's files
ECO_OWN_ARGS = FINAL_DEF=$(ECO_FINAL_DEF) REPORT_DIR=$(ECO_REPORT_DIR) VIEW_DIR=$(ECO_VIEW_DIR) \
  GRADE_CONFIG_3733=$(ECO_CONFIG_3733) GRADE_CONFIG_3200=$(ECO_CONFIG_3200) \
  GRADE_LIMITS_3733=signoff/$(DESIGN_TOP)_3733_$(ECO_NAME).limits.toml GRADE_LIMITS_3200=signoff/$(DESIGN_TOP)_$(ECO_NAME).limits.toml \
  GRADE_DESIGN_3733=$(ECO_DESIGN_3733) GRADE_DESIGN_3200=$(ECO_DESIGN_3200)
eco-clock-report: $(STAMP_DIR)/eco_change.done
	@$(MAKE) --no-print-directory clock-report $(ECO_OWN_ARGS)
eco-slvt-share: $(STAMP_DIR)/eco_change.done
	@$(MAKE) --no-print-directory slvt-share $(ECO_OWN_ARGS)
eco-scan-shift: $(STAMP_DIR)/eco_change.done
	@$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_FINAL)/$(DESIGN_TOP).v SCAN_DIR=$(ECO_DIR)/scan_shift
eco-reset-x: $(STAMP_DIR)/eco_sources.done
	@$(MAKE) --no-print-directory reset-x RTL_FILES='$(ECO_RTL_FILES)' RESET_X_DIR=$(ECO_DIR)/reset_x
# The floorplan and scan rules on the changed layout: chains, pins, macros, keep-outs and layers
eco-check-floorplan: $(STAMP_DIR)/eco_change.done
	CHECK_DEF=$(ECO_FINAL_DEF) CHECK_SETTINGS=$(FLOW_SETTINGS) CHECK_LEFS='$(CHECK_LEFS)' \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
eco-check-views: $(STAMP_DIR)/eco_views.done
	@$(MAKE) --no-print-directory check-views $(ECO_OWN_ARGS)
eco-check-views-3200: $(STAMP_DIR)/eco_views.done
	@$(MAKE) --no-print-directory check-views GRADE=3200 $(ECO_OWN_ARGS)

# Timing views of the change against its routed block, each corner with the block's own extracted wires,
# at the period of the grade given
eco-view-compare: $(STAMP_DIR)/eco_views.done
	@mkdir -p $(ECO_REPORT_DIR)
	python3 scripts/view_wrapper.py $(ECO_VIEW_DIR)/$(DESIGN_TOP).lef $(DESIGN_TOP) $(ECO_VIEW_DIR)/$(DESIGN_TOP)_view_top.v
	@for corner in SS TT FF; do \
	  for source in block view; do \
	    log=$(ECO_REPORT_DIR)/view_compare_$(GRADE)_$${corner}_$${source}.txt; \
	    COMPARE_CORNER=$$corner COMPARE_SOURCE=$$source COMPARE_TOP=$(DESIGN_TOP) COMPARE_MACRO_LIBS='$(MACRO_LIBS)' \
	    COMPARE_PERIOD=$(GRADE_PERIOD) \
	    COMPARE_ODB=$(ECO_RESULTS)/6_final.odb COMPARE_SPEF=$(ECO_VIEW_DIR)/$(DESIGN_TOP)_$$corner.spef \
	    COMPARE_LIB=$(ECO_VIEW_DIR)/$(DESIGN_TOP)_$$corner.lib COMPARE_WRAPPER=$(ECO_VIEW_DIR)/$(DESIGN_TOP)_view_top.v \
	    FLOW_HOME=$(FLOW_HOME) $(call pnr_script,scripts/view_compare.tcl) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep "^view_compare:" $$log; \
	  done; \
	done

# Picture of the changed routed layout, the README's, with the supply mesh and pins hidden
eco-picture-routed: $(STAMP_DIR)/eco_change.done
	mkdir -p doc/images
	IMAGE_DEF=$(ECO_FINAL_DEF) IMAGE_PNG=$(abspath doc/images/l2p_engine_routed.png) IMAGE_MACRO_LEFS='$(MACRO_LEFS)' \
	  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/layout_image.tcl

# Whole sign-off of the change at both grades, one after the other, then the project's own scripts on it
eco-signoff: $(STAMP_DIR)/eco_change.done $(STAMP_DIR)/eco_views.done $(STAMP_DIR)/eco_synth.done check-eco-design
	@status=0; \
	$(SIGNOFF) run $(ECO_CONFIG_3733) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(ECO_NAME) || status=1; \
	$(SIGNOFF) run $(ECO_CONFIG_3200) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(ECO_NAME)_3200 || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

ECO_OWN_CHECKS = eco-scan-shift eco-reset-x eco-check-floorplan eco-clock-report eco-slvt-share eco-check-views eco-check-views-3200 \
  eco-spare-report check-cases-eco-spares eco-masks
eco-own-checks:
	@failed=""; \
	for check in $(ECO_OWN_CHECKS); do \
	  echo "eco-own-checks: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-own-checks: FAIL$$failed"; exit 1; fi; \
	echo "eco-own-checks: all passed"

# Leave the including Makefile's default goal as it was
.DEFAULT_GOAL := $(ECO_MK_DEFAULT_GOAL)
