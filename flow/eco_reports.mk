# Reports of the metal-only change eco1

ECO_REPORTS_MK_DEFAULT_GOAL := $(.DEFAULT_GOAL)

.PHONY: eco-spare-report eco-masks eco-picture check-cases-eco-spares check-cases-eco-masks

# Spares of the changed layout: the pins of the change list on their nets, every other spare as in
# release 2.1, the spares used by group and kind, and the pool left with its reach
eco-spare-report: $(STAMP_DIR)/eco_change.done
	@mkdir -p $(ECO_REPORT_DIR)
	python3 scripts/eco_spare_report.py --plan $(SPARE_PLAN) --def $(ECO_FINAL_DEF) --changes $(ECO_CHANGES) \
	  --lefs '$(CHECK_LEFS)' > $(ECO_REPORT_DIR)/spare_report.txt 2>&1; status=$$?; \
	  grep "^spare_report:" $(ECO_REPORT_DIR)/spare_report.txt; exit $$status

# The spare report must fail on a change list that the changed layout does not match. The case needs
# the changed layout, so it stays out of check-cases, which CI runs without the change.
ECO_CASE_CHANGES = tests/cases/$(ECO_NAME)_changes_mismatch.changes
ECO_CASE_REASON = spare_g08_aoi22/B2 is on net6801, the list gives net13283
check-cases-eco-spares: $(STAMP_DIR)/eco_change.done
	@mkdir -p $(BUILD_DIR)
	@if python3 scripts/eco_spare_report.py --plan $(SPARE_PLAN) --def $(ECO_FINAL_DEF) \
	    --changes $(ECO_CASE_CHANGES) --lefs '$(CHECK_LEFS)' > $(BUILD_DIR)/check_cases_eco_spares.log 2>&1; then \
	  echo "check-cases: the spare report passed $(ECO_CASE_CHANGES)"; exit 1; \
	elif ! grep -q "FAIL .*$(ECO_CASE_REASON)" $(BUILD_DIR)/check_cases_eco_spares.log \
	    || ! grep -q "FAIL (1 items)" $(BUILD_DIR)/check_cases_eco_spares.log; then \
	  grep FAIL $(BUILD_DIR)/check_cases_eco_spares.log; \
	  echo "check-cases: the spare report failed $(ECO_CASE_CHANGES), but not on $(ECO_CASE_REASON) alone"; exit 1; \
	else grep "FAIL" $(BUILD_DIR)/check_cases_eco_spares.log | sed 's/^spare_report: /check-cases: eco mismatch: /'; \
	  echo "check-cases: the spare report fails on $(ECO_CASE_CHANGES), as it must"; fi

# What the change cost in masks: the layers whose shapes differ, the nets rerouted, and the digests of
# the start and the changed layout
ECO_MASK_LEFS = $(PLATFORM_LEF_DIR)/asap7_tech_1x_201209.lef
eco-masks: $(STAMP_DIR)/eco_change.done
	@mkdir -p $(ECO_REPORT_DIR)
	python3 scripts/eco_masks.py --lefs '$(ECO_MASK_LEFS)' $(ECO_START)/$(DESIGN_TOP).def $(ECO_FINAL_DEF) \
	  > $(ECO_REPORT_DIR)/eco_masks.txt 2>&1; status=$$?; grep "^eco_masks:" $(ECO_REPORT_DIR)/eco_masks.txt; exit $$status

# The mask report must fail when a component has moved
check-cases: check-cases-eco-masks
check-cases-eco-masks:
	@mkdir -p $(BUILD_DIR)
	@if python3 scripts/eco_masks.py tests/cases/digest_unrouted.def tests/cases/eco_masks_moved.def \
	    > $(BUILD_DIR)/check_cases_eco_masks.log 2>&1; then \
	  echo "check-cases: the mask report passed tests/cases/eco_masks_moved.def"; exit 1; \
	elif ! grep -q "FAIL components digest differs" $(BUILD_DIR)/check_cases_eco_masks.log; then \
	  cat $(BUILD_DIR)/check_cases_eco_masks.log; \
	  echo "check-cases: the mask report failed tests/cases/eco_masks_moved.def, but not on the components"; exit 1; \
	else grep FAIL $(BUILD_DIR)/check_cases_eco_masks.log | sed 's/^eco_masks: /check-cases: moved: /'; \
	  echo "check-cases: the mask report fails on tests/cases/eco_masks_moved.def, as it must"; fi

# Placement picture of the changed layout, the groups that the change uses framed and named
eco-picture: $(STAMP_DIR)/eco_change.done
	mkdir -p doc/images
	IMAGE_DEF=$(ECO_FINAL_DEF) IMAGE_PNG=$(abspath doc/images/$(DESIGN_TOP)_$(ECO_NAME)_spares.png) \
	  IMAGE_CHANGES=$(abspath $(ECO_CHANGES)) IMAGE_MACRO_LEFS='$(MACRO_LEFS)' FLOW_HOME=$(FLOW_HOME) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/spare_image.tcl

# Leave the including Makefile's default goal as it was
.DEFAULT_GOAL := $(ECO_REPORTS_MK_DEFAULT_GOAL)
