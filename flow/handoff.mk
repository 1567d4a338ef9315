# Checks of the hand-off views

HANDOFF_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# The die from the layout settings, and one cell library of each corner for its voltage and temperature
VIEW_DIE = $(shell awk '/^export DIE_AREA =/ {print $$6 - $$4, $$7 - $$5}' $(FLOW_SETTINGS))
VIEW_KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
# The GDS is read through KLayout's Python module
VIEW_CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)
CASES_VIEWS_DIR = $(BUILD_DIR)/check_cases_views
VIEW_CASE = tests/cases/views_tiny

# Run the view check, with 1 the top, 2 the folder of the design, config and limits files (empty for the
# block's own, those of the grade given), 3 the die,
# 4 the abstract, 5 the folder and prefix of the timing views, and 6 more options
view_check = scripts/check_views.py --top $(1) --design $(2)$(if $(2),design.json,$(GRADE_DESIGN)) \
  --config $(2)$(if $(2),config.toml,$(GRADE_CONFIG)) --limits $(2)$(if $(2),limits.toml,$(GRADE_LIMITS)) --die $(3) --lef $(4) \
  $(foreach corner,SS TT FF,--lib $(corner)=$(5)_$(corner).lib --kit-lib $(corner)=$(call VIEW_KIT_LIB,$(corner))) $(6)

.PHONY: check-views check-cases-views

# Every view that make views writes, judged against the others and the specification's limits of the
# grade given, with that grade's functional constraints
check-views: $(STAMP_DIR)/views.done
	@mkdir -p $(REPORT_DIR)
	$(VIEW_CHECK_PYTHON) $(call view_check,$(DESIGN_TOP),,$(VIEW_DIE),$(VIEW_DIR)/$(DESIGN_TOP).lef,$(VIEW_DIR)/$(DESIGN_TOP),\
	  --netlist $(VIEW_DIR)/$(DESIGN_TOP).v --sdc $(VIEW_DIR)/$(DESIGN_TOP)_$(GRADE_MODE).sdc \
	  --mode-sdc shift=$(VIEW_DIR)/$(DESIGN_TOP)_shift.sdc --gds $(VIEW_DIR)/$(DESIGN_TOP).gds \
	  $(foreach corner,SS TT FF,--spef $(corner)=$(VIEW_DIR)/$(DESIGN_TOP)_$(corner).spef)) > $(REPORT_DIR)/check_views_$(GRADE).txt 2>&1; \
	  status=$$?; cat $(REPORT_DIR)/check_views_$(GRADE).txt; exit $$status

# Run the check on the small block with one input swapped for a faulty one, with 1 the case's name,
# 2 the option and file that replace the intact ones, and 3 the finding expected
define view_case
	@if python3 $(call view_check,tiny,$(VIEW_CASE)/,10 10,$(VIEW_CASE)/tiny.lef,$(VIEW_CASE)/tiny,\
	    --netlist $(VIEW_CASE)/tiny.v --sdc $(VIEW_CASE)/tiny.sdc --mode-sdc shift=$(VIEW_CASE)/tiny_shift.sdc \
	    $(2)) > $(CASES_VIEWS_DIR)/$(1).log 2>&1; then \
	  cat $(CASES_VIEWS_DIR)/$(1).log; echo "check-cases-views: the view check passed the case $(1)"; exit 1; \
	elif ! grep -q '^check_views: FAIL $(3)' $(CASES_VIEWS_DIR)/$(1).log; then \
	  cat $(CASES_VIEWS_DIR)/$(1).log; echo "check-cases-views: the view check failed the case $(1) for another reason"; exit 1; \
	else grep '^check_views: FAIL $(3)' $(CASES_VIEWS_DIR)/$(1).log | head -1 | sed 's/^check_views: FAIL /check-cases-views: $(1): /'; \
	  echo "check-cases-views: the view check fails on the case $(1), as it must"; fi
endef

# The committed abstract and timing views pass at the grade the layout is closed at, the small block
# passes as written, and each faulty copy of one of its views fails for its own reason. The 3733 grade
# has the shorter period, so its check is the stricter one.
COMMITTED_VIEWS_GRADE ?= 3733
check-cases: check-cases-views
check-cases-views: GRADE = $(COMMITTED_VIEWS_GRADE)
check-cases-views:
	@mkdir -p $(CASES_VIEWS_DIR)
	@if python3 $(call view_check,$(DESIGN_TOP),,$(VIEW_DIE),views/$(DESIGN_TOP).lef,views/$(DESIGN_TOP)) \
	    > $(CASES_VIEWS_DIR)/committed.log 2>&1; then \
	  tail -1 $(CASES_VIEWS_DIR)/committed.log | sed 's/^check_views: /check-cases-views: committed views, grade $(GRADE): /'; \
	else cat $(CASES_VIEWS_DIR)/committed.log; echo "check-cases-views: the view check failed the committed views at grade $(GRADE)"; exit 1; fi
	@if python3 $(call view_check,tiny,$(VIEW_CASE)/,10 10,$(VIEW_CASE)/tiny.lef,$(VIEW_CASE)/tiny,\
	    --netlist $(VIEW_CASE)/tiny.v --sdc $(VIEW_CASE)/tiny.sdc --mode-sdc shift=$(VIEW_CASE)/tiny_shift.sdc) \
	    > $(CASES_VIEWS_DIR)/intact.log 2>&1; then \
	  echo "check-cases-views: the view check passes $(VIEW_CASE) as written"; \
	else cat $(CASES_VIEWS_DIR)/intact.log; echo "check-cases-views: the view check failed the intact $(VIEW_CASE)"; exit 1; fi
	$(call view_case,fast_view_slow,--lib FF=$(VIEW_CASE)/tiny_FF_slow.lib,timing views: clk -> q rising_edge cell_rise is not faster at FF)
	$(call view_case,pin_missing,--lef $(VIEW_CASE)/tiny_pin_missing.lef,netlist: 1 ports not in the abstract)
	$(call view_case,budget_easy,--sdc $(VIEW_CASE)/tiny_budget_easy.sdc,constraints: max output delay on q is 300.0 ps)
	$(call view_case,shift_sources,--mode-sdc shift=$(VIEW_CASE)/tiny_shift_source.sdc,constraints shift: sources another file)

# Leave the including Makefile's default goal as it was
.DEFAULT_GOAL := $(HANDOFF_DEFAULT_GOAL)
