# Kit set-up for integration

KIT_DEFAULT_GOAL := $(.DEFAULT_GOAL)

KIT_PLATFORM = $(FLOW_HOME)/platforms/asap7
KIT_OUT = $(BUILD_DIR)/kit

.PHONY: kit-setup

# Macro list and integration paths of the installed kit
kit-setup:
	tclsh scripts/kit_setup.tcl --build $(BUILD_DIR) --out $(KIT_OUT) $(KIT_PLATFORM)

# Leave the including Makefile's default goal as it was
.DEFAULT_GOAL := $(KIT_DEFAULT_GOAL)
