# Kit set-up for integration

KIT_DEFAULT_GOAL := $(.DEFAULT_GOAL)

KIT_PLATFORM = $(FLOW_HOME)/platforms/asap7
KIT_OUT = $(BUILD_DIR)/kit
CASES_KIT_DIR = $(BUILD_DIR)/check_cases_kit

.PHONY: kit-setup check-cases-kit

# Macro list and integration paths of the installed kit
kit-setup:
	tclsh scripts/kit_setup.tcl --build $(BUILD_DIR) --out $(KIT_OUT) $(KIT_PLATFORM)

# Run the set-up on a mock kit, which must fail with exactly one problem, the one named
# Its arguments are 1 the case folder under tests/cases and 2 the message expected.
define kit_case
	@if tclsh scripts/kit_setup.tcl --build $(BUILD_DIR) --out $(CASES_KIT_DIR)/$(1) tests/cases/$(1) \
	    > $(CASES_KIT_DIR)/$(1).log 2>&1; then \
	  cat $(CASES_KIT_DIR)/$(1).log; echo "check-cases-kit: the kit set-up passed tests/cases/$(1)"; exit 1; \
	elif ! grep -q '$(2)' $(CASES_KIT_DIR)/$(1).log || [ "$$(grep -c '^kit_setup: ERROR' $(CASES_KIT_DIR)/$(1).log)" -ne 1 ]; then \
	  cat $(CASES_KIT_DIR)/$(1).log; echo "check-cases-kit: the kit set-up failed on tests/cases/$(1) for another reason"; exit 1; \
	else grep '^kit_setup: ERROR' $(CASES_KIT_DIR)/$(1).log | sed 's/^kit_setup: ERROR /check-cases-kit: $(1): /'; \
	  echo "check-cases-kit: the kit set-up fails on tests/cases/$(1), as it must"; fi
endef

# The set-up must fail on each mock kit for its own reason, and pass on the installed kit
check-cases: check-cases-kit
check-cases-kit:
	@mkdir -p $(CASES_KIT_DIR)
	$(call kit_case,kit_missing_macro,ERROR fakeram_256x64 .* has no LEF and no Liberty)
	$(call kit_case,kit_renamed_withdrawn,ERROR the macro list holds the withdrawn fakeram7_256x256 under fakeram_256x256)
	@if tclsh scripts/kit_setup.tcl --build $(BUILD_DIR) --out $(CASES_KIT_DIR)/installed $(KIT_PLATFORM) \
	    > $(CASES_KIT_DIR)/installed.log 2>&1; then \
	  tail -1 $(CASES_KIT_DIR)/installed.log | sed 's/^kit_setup: /check-cases-kit: installed kit: /'; \
	  echo "check-cases-kit: the kit set-up passes $(KIT_PLATFORM), as it must"; \
	else cat $(CASES_KIT_DIR)/installed.log; echo "check-cases-kit: the kit set-up failed on $(KIT_PLATFORM)"; exit 1; fi

# Leave the including Makefile's default goal as it was
.DEFAULT_GOAL := $(KIT_DEFAULT_GOAL)
