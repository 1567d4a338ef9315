# Scan shift and reset checks by simulation

CHECKS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

SCAN_NETLIST ?= $(FLOW_BUILD)/final/$(DESIGN_TOP).v
SCAN_DIR = $(FLOW_BUILD)/scan_shift
SCAN_CASE = tests/cases/scan_chains_small.v
RESET_X_DIR = $(FLOW_BUILD)/reset_x
RESET_X_SEED ?= 1
SIM_MODELS = $(sort $(wildcard models/*.sv))
CASES_SIM_DIR = $(BUILD_DIR)/check_cases_sim

.PHONY: scan-shift reset-x check-cases-sim check-fifo-enable check-cases-fifo-enable

# Shift patterns through every chain of a netlist, with 1 the netlist, 2 the work folder and 3 more options
scan_shift = python3 scripts/scan_shift.py --netlist $(1) --work $(2) --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM \
  --models models --bench tests/scan/scan_shift_tb.sv --jobs $(TOOL_THREADS) $(3)

scan-shift:
	@$(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR))

# Reset the RTL in four states and watch the control outputs, with 1 the work folder and 2 the plusargs
define reset_x
	@mkdir -p $(1)
	@printf '%s\n' $(RTL_FILES) $(SIM_MODELS) tests/reset/reset_x_tb.sv > $(1)/files.f
endef

reset-x:
	$(call reset_x,$(RESET_X_DIR))
	@echo "reset-x: simulating, log in $(RESET_X_DIR)/run.log"
	@$(call sim_command,$(RESET_X_DIR)/files.f,reset_x_tb,$(RESET_X_SEED)) > $(RESET_X_DIR)/run.log 2>&1; \
	  status=$$?; grep 'reset_x_tb:' $(RESET_X_DIR)/run.log; \
	  if [ $$status -ne 0 ] || ! grep -q 'reset_x_tb: PASS' $(RESET_X_DIR)/run.log; then \
	    tail -5 $(RESET_X_DIR)/run.log; echo "reset-x: FAIL"; exit 1; fi

# The simulation checks must fail on the faulty inputs, each for its own reason
# The small netlist is shifted intact first, so that the faults are what the later runs fail on.
check-cases-sim:
	@mkdir -p $(CASES_SIM_DIR)
	@if $(call scan_shift,$(SCAN_CASE),$(CASES_SIM_DIR)/scan_intact) > $(CASES_SIM_DIR)/scan_intact.log 2>&1; then \
	  echo "check-cases-sim: the scan shift check passes $(SCAN_CASE) as it stands"; \
	else tail -20 $(CASES_SIM_DIR)/scan_intact.log; echo "check-cases-sim: the scan shift check fails on the intact $(SCAN_CASE)"; exit 1; fi
	@if $(call scan_shift,$(SCAN_CASE),$(CASES_SIM_DIR)/scan_cut,--cut c5_f2.SI) > $(CASES_SIM_DIR)/scan_cut.log 2>&1 \
	    || ! grep -q 'cannot be traced' $(CASES_SIM_DIR)/scan_cut.log; then \
	  tail -20 $(CASES_SIM_DIR)/scan_cut.log; echo "check-cases-sim: the scan shift check did not find the cut link"; exit 1; \
	else grep 'cannot be traced' $(CASES_SIM_DIR)/scan_cut.log | sed 's/^scan_shift: /check-cases-sim: link cut: /'; \
	  echo "check-cases-sim: the scan shift check fails on a chain with a link cut, as it must"; fi
	@if $(call scan_shift,$(SCAN_CASE),$(CASES_SIM_DIR)/scan_gate,--cut clock_gate.SE) > $(CASES_SIM_DIR)/scan_gate.log 2>&1 \
	    || ! grep -q 'scan_shift_tb: FAIL' $(CASES_SIM_DIR)/scan_gate.log; then \
	  tail -20 $(CASES_SIM_DIR)/scan_gate.log; echo "check-cases-sim: the scan shift simulation did not fail with the clock gate closed"; exit 1; \
	else grep 'FAILED' $(CASES_SIM_DIR)/scan_gate.log | sed 's/^scan_shift_tb: /check-cases-sim: gate closed: /'; \
	  echo "check-cases-sim: the scan shift simulation fails with a clock gate closed in shift, as it must"; fi
	$(call reset_x,$(CASES_SIM_DIR)/reset_skipped)
	@if $(call sim_command,$(CASES_SIM_DIR)/reset_skipped/files.f,reset_x_tb,$(RESET_X_SEED),+skip_reset) \
	    > $(CASES_SIM_DIR)/reset_skipped/run.log 2>&1 || ! grep -q 'reset_x_tb: FAIL' $(CASES_SIM_DIR)/reset_skipped/run.log; then \
	  tail -20 $(CASES_SIM_DIR)/reset_skipped/run.log; echo "check-cases-sim: the reset check did not fail on a run without reset"; exit 1; \
	else grep 'reset_x_tb: FAIL' $(CASES_SIM_DIR)/reset_skipped/run.log | sed 's/.*reset_x_tb: /check-cases-sim: no reset: /'; \
	  echo "check-cases-sim: the reset check fails on a run without reset, as it must"; fi

# Reset paths into the write enables of the register FIFOs, traced in the RTL
FIFO_ENABLE_DIR = $(BUILD_DIR)/fifo_enable
FIFO_ENABLE_CASE = tests/cases/fifo_enable_async_reset.sv
FIFO_ENABLE_CASE_FILES = rtl/wrappers/l2p_sync.sv rtl/wrappers/l2p_reset_sync.sv rtl/wrappers/l2p_async_fifo.sv \
  $(FIFO_ENABLE_CASE)

check-fifo-enable:
	python3 scripts/check_fifo_enable.py --design design.json --models models --work $(FIFO_ENABLE_DIR)/design

# The enable check must fail on the two queues of the case whose push sees a reset, and pass the third
check-cases: check-cases-fifo-enable
check-cases-fifo-enable:
	@mkdir -p $(FIFO_ENABLE_DIR)
	@if python3 scripts/check_fifo_enable.py --top fifo_enable_async_reset --reset write_rst_n --reset read_rst_n \
	    --work $(FIFO_ENABLE_DIR)/case $(FIFO_ENABLE_CASE_FILES) > $(FIFO_ENABLE_DIR)/case.log 2>&1; then \
	  echo "check-cases: the FIFO enable check passed $(FIFO_ENABLE_CASE)"; exit 1; \
	elif ! grep -q 'FAIL u_synchronizer_gated.words' $(FIFO_ENABLE_DIR)/case.log \
	    || ! grep -q 'FAIL u_input_gated.words' $(FIFO_ENABLE_DIR)/case.log \
	    || grep -q 'FAIL u_copy_gated' $(FIFO_ENABLE_DIR)/case.log; then \
	  tail -20 $(FIFO_ENABLE_DIR)/case.log; \
	  echo "check-cases: the FIFO enable check failed $(FIFO_ENABLE_CASE), but not on the two reset-gated queues alone"; exit 1; \
	else grep 'FAIL u_.*words' $(FIFO_ENABLE_DIR)/case.log | sed 's/^check_fifo_enable: FAIL /check-cases: reset-gated: /'; \
	  echo "check-cases: the FIFO enable check fails on $(FIFO_ENABLE_CASE), as it must"; fi

# Leave the including Makefile's default goal as it was
.DEFAULT_GOAL := $(CHECKS_DEFAULT_GOAL)
