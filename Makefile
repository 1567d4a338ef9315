# Buckthorn-L2P build

include tools/tools.mk
include flow/flow.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
SIGNOFF_CONFIG = signoff/l2p_engine.toml
SIGNOFF_OUT = $(BUILD_DIR)/signoff

.PHONY: all ci bench mutants early model signoff clean

all: place

# Function checks on the sources: lock, design description, every bench run, and the mutants
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/mutants

# Constraints and taps on the placed design
early: $(STAMP_DIR)/place.done
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_BUILD)/placed.def --out $(SIGNOFF_OUT)/early

# Protocol models, outside CI
model:
	$(MAKE) -C model model

# Landing check
ci: mutants check-cases place check-floorplan equiv early
	@echo "ci: all checks passed"

clean:
	rm -rf $(FLOW_BUILD) $(SIGNOFF_OUT)
