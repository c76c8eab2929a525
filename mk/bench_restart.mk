# Restart testbench: both ends reset in turn over skewed links

BENCH_RESTART_RUNS ?= +offset_us=0 +offset_us=6 +offset_us=12 +offset_us=19.4 +offset_us=26 +offset_us=34 +test=bringup_copy
BENCH_RESTART_FILES = tb/wexford_mte_stream.sv tb/wexford_mte_restart_tb.sv

# Another checkout's RTL, for example a worktree of an older commit, given as BENCH_RESTART_ROOT.
# Each root builds in its own folder, so that a run on a copy never reuses the build of this checkout.
BENCH_RESTART_ROOT ?= .
BENCH_RESTART_NAME = restart$(if $(filter .,$(BENCH_RESTART_ROOT)),,-$(notdir $(BENCH_RESTART_ROOT)))

BENCH_RESTART_FAULT = tests/faults/session_holdoff_unfloored.patch
BENCH_RESTART_FAULT_DIR = $(BENCH_EXTRA_DIR)/restart-fault
BENCH_RESTART_FAULT_RTL = $(addprefix $(BENCH_RESTART_FAULT_DIR)/,$(BENCH_TOP_RTL))
BENCH_RESTART_FAULT_OFFSET ?= 19.4

.PHONY: bench-restart bench-restart-build bench-restart-fault

bench-restart-build:
	@echo "bench-restart: RTL from $(BENCH_RESTART_ROOT)"
	$(call bench_extra_build,$(BENCH_RESTART_NAME),wexford_mte_restart_tb,$(BENCH_RESTART_FILES),$(call bench_root_rtl,$(BENCH_RESTART_ROOT)))

# A run whose miss is listed in signoff/pending (key restart_NAME) is reported but not counted
bench-restart: bench-restart-build
	$(call bench_extra_run,$(BENCH_RESTART_NAME),$(BENCH_RESTART_RUNS),restart)

# Run one offset on a copy of the RTL whose hold-off after a core reset keeps HOLDOFF as set; the target
# passes only if the bench fails there with split sessions
bench-restart-fault:
	@rm -rf $(BENCH_RESTART_FAULT_DIR) && mkdir -p $(BENCH_RESTART_FAULT_DIR)
	@echo "bench-restart-fault: $(BENCH_RESTART_FAULT) on a copy of the RTL"
	@cp -r rtl $(BENCH_RESTART_FAULT_DIR)/
	@patch -s -p1 -d $(BENCH_RESTART_FAULT_DIR) < $(BENCH_RESTART_FAULT)
	$(call bench_extra_build,restart-fault,wexford_mte_restart_tb,$(BENCH_RESTART_FILES),$(BENCH_RESTART_FAULT_RTL))
	@log=$(BENCH_RESTART_FAULT_DIR)/offset_us_$(BENCH_RESTART_FAULT_OFFSET).log; \
	timeout $(BENCH_TOP_TIMEOUT) $(BENCH_RESTART_FAULT_DIR)/obj/sim +offset_us=$(BENCH_RESTART_FAULT_OFFSET) \
	  +period_ns=$(BENCH_TOP_PERIOD) > $$log 2>&1; \
	status=$$?; \
	last=$$(grep -v "^- " $$log | tail -n 1); \
	if [ "$$last" = "BENCH FAIL" ] && grep -m 3 "MISS.*sessions split" $$log; then \
	  grep "^FIGURE restart_undelivered_beats" $$log; \
	  echo "bench-restart-fault: fault caught (exit $$status)"; \
	else \
	  tail -20 $$log; echo "bench-restart-fault: fault MISSED"; exit 1; \
	fi
