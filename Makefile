# Buckthorn-L2P build

include tools/tools.mk
include flow/flow.mk
include flow/checks.mk
include flow/kit.mk
include flow/handoff.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
# The layout is built and closed at the LPDDR4X-3733 grade, and signed off at both grades. Function
# checks and the early sign-off run in the 3733 grade's configuration.
SIGNOFF_CONFIG = signoff/l2p_engine_3733.toml
SIGNOFF_CONFIG_3200 = signoff/l2p_engine.toml
SIGNOFF_OUT = $(BUILD_DIR)/signoff

.PHONY: all ci bench mutants early model signoff own-checks clean

all: place

# Function checks on the sources: lock, design description, every bench run, coverage and the mutants
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/mutants

# Constraints and taps on the placed design
early: $(STAMP_DIR)/place.done
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_BUILD)/placed.def --out $(SIGNOFF_OUT)/early

# Protocol models, outside CI
model:
	$(MAKE) -C model model

# Whole sign-off of the final layout and its hand-off views at both grades, one after the other, then
# the project's own scripts. Every run and script goes on even when an earlier one fails, and the
# target fails if any did. Give SIGNOFF_FLAGS=--record to renew runs/signoff.csv, and --release for
# the release bars.
SIGNOFF_FLAGS ?=
signoff: final views
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG_3200) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full_3200 || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# The views are checked against the limits of each grade
OWN_CHECKS = scan-shift reset-x clock-report slvt-share check-withdrawn check-floorplan check-views check-views-3200 spare-report layout-digest
.PHONY: check-views-3200
check-views-3200:
	@$(MAKE) --no-print-directory check-views GRADE=3200
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	echo "own-checks: all passed"

# Landing check
ci: check-grade mutants check-cases check-cases-sim check-fifo-enable reset-x place check-floorplan equiv early
	@echo "ci: all checks passed"

clean:
	rm -rf $(FLOW_BUILD) $(SIGNOFF_OUT)

# The included makefiles set the default goal back as they found it, so name it here
.DEFAULT_GOAL := all
