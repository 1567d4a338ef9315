# Wrong builds of the change against the patched bench

ECO_VARIANTS_MK_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# Each patch under tests/cases/eco1_variants/ puts one likely fault of STATUS [6] into a copy of the
# patched RTL. The counters run of the patched bench passes on the patched RTL and must fail on each copy.
ECO_VARIANT_CASES = $(sort $(wildcard tests/cases/$(ECO_NAME)_variants/*.patch))
ECO_VARIANT_DIR = $(ECO_DIR)/variants
ECO_VARIANT_RUN ?= +test=counters
ECO_VARIANT_SEED ?= 1
eco_design_field = $(shell python3 -c 'import json; d = json.load(open("$(ECO_DESIGN_3733)")); print($(1))' 2>/dev/null)
ECO_VARIANT_PERIOD ?= $(call eco_design_field,d["clocks"][0]["period_ns"])
ECO_BENCH_TOP = $(call eco_design_field,d["bench"]["top"])
ECO_BENCH_FILES = $(call eco_design_field," ".join(d["bench"]["files"]))

.PHONY: eco-variants

eco-variants: $(STAMP_DIR)/eco_sources.done check-eco-design
	@rm -rf $(ECO_VARIANT_DIR)
	@mkdir -p $(ECO_VARIANT_DIR)
	@printf '%s\n' $(SIM_MODELS) $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(ECO_RTL_FILES)) $(ECO_BENCH_FILES) > $(ECO_VARIANT_DIR)/intact.f
	@echo "eco-variants: $(ECO_VARIANT_RUN) at $(ECO_VARIANT_PERIOD) ns on the patched RTL, log in $(ECO_VARIANT_DIR)/intact.log"
	@$(call sim_command,$(ECO_VARIANT_DIR)/intact.f,$(ECO_BENCH_TOP),$(ECO_VARIANT_SEED),$(ECO_VARIANT_RUN) +period_ns=$(ECO_VARIANT_PERIOD)) \
	  > $(ECO_VARIANT_DIR)/intact.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(ECO_VARIANT_DIR)/intact.log; then \
	    tail -5 $(ECO_VARIANT_DIR)/intact.log; echo "eco-variants: FAIL the run fails on the patched RTL"; exit 1; fi
	@failed=""; \
	for case in $(ECO_VARIANT_CASES); do \
	  name=$$(basename $$case .patch); dir=$(ECO_VARIANT_DIR)/$$name; \
	  echo "eco-variants: $$name"; \
	  mkdir -p $$dir; cp -r $(ECO_DIR)/rtl $$dir/; \
	  if ! patch -p1 -d $$dir --no-backup-if-mismatch < $$case > $$dir/patch.log 2>&1; then \
	    cat $$dir/patch.log; failed="$$failed $$name"; continue; fi; \
	  sed "s#^$(ECO_DIR)/rtl/#$$dir/rtl/#" $(ECO_VARIANT_DIR)/intact.f > $$dir/files.f; \
	  $(call sim_command,$$dir/files.f,$(ECO_BENCH_TOP),$(ECO_VARIANT_SEED),$(ECO_VARIANT_RUN) +period_ns=$(ECO_VARIANT_PERIOD)) \
	    > $$dir/run.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$dir/run.log; then \
	    echo "eco-variants: $$name passes $(ECO_VARIANT_RUN), log in $$dir/run.log"; failed="$$failed $$name"; \
	  elif grep -q '^BENCH FAIL' $$dir/run.log; then \
	    grep -m 1 '^BENCH FAIL' $$dir/run.log | sed "s#^#eco-variants: $$name: #"; \
	  else tail -5 $$dir/run.log; echo "eco-variants: $$name ended without a verdict"; failed="$$failed $$name"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-variants: FAIL not caught:$$failed"; exit 1; fi; \
	echo "eco-variants: every wrong build fails $(ECO_VARIANT_RUN), as it must"

# Leave the including Makefile's default goal as it was
.DEFAULT_GOAL := $(ECO_VARIANTS_MK_DEFAULT_GOAL)
