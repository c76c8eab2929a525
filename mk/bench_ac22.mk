# AC-22 testbench: a restart request of the peer against the cycle of a dispatch

BENCH_AC22_RUNS ?= +test=equal +test=skew
BENCH_AC22_FILES = tb/wexford_mte_stream.sv tb/wexford_mte_ac22_tb.sv

BENCH_AC22_FAULT = tests/faults/session_answer_before_dispatch.patch
BENCH_AC22_FAULT_DIR = $(BENCH_EXTRA_DIR)/ac22-fault
BENCH_AC22_FAULT_RTL = $(addprefix $(BENCH_AC22_FAULT_DIR)/,$(BENCH_TOP_RTL))
BENCH_AC22_FAULT_RUN ?= equal

.PHONY: bench-ac22 bench-ac22-build bench-ac22-fault

bench-ac22-build:
	$(call bench_extra_build,ac22,wexford_mte_ac22_tb,$(BENCH_AC22_FILES))

bench-ac22: bench-ac22-build
	$(call bench_extra_run,ac22,$(BENCH_AC22_RUNS))

# Run one sweep on a copy of the RTL whose answer names the cell dispatched in the request's cycle; the
# target passes only if the bench fails there with traffic toward the peer stopped
bench-ac22-fault:
	@rm -rf $(BENCH_AC22_FAULT_DIR) && mkdir -p $(BENCH_AC22_FAULT_DIR)
	@echo "bench-ac22-fault: $(BENCH_AC22_FAULT) on a copy of the RTL"
	@cp -r rtl $(BENCH_AC22_FAULT_DIR)/
	@patch -s -p1 -d $(BENCH_AC22_FAULT_DIR) < $(BENCH_AC22_FAULT)
	$(call bench_extra_build,ac22-fault,wexford_mte_ac22_tb,$(BENCH_AC22_FILES),$(BENCH_AC22_FAULT_RTL))
	@log=$(BENCH_AC22_FAULT_DIR)/test_$(BENCH_AC22_FAULT_RUN).log; \
	timeout $(BENCH_TOP_TIMEOUT) $(BENCH_AC22_FAULT_DIR)/obj/sim +test=$(BENCH_AC22_FAULT_RUN) \
	  +period_ns=$(BENCH_TOP_PERIOD) > $$log 2>&1; \
	status=$$?; \
	last=$$(grep -v "^- " $$log | tail -n 1); \
	if [ "$$last" = "BENCH FAIL" ] && grep -m 3 "MISS.*traffic toward B stopped" $$log; then \
	  grep "^FIGURE" $$log; \
	  echo "bench-ac22-fault: fault caught (exit $$status)"; \
	else \
	  tail -20 $$log; echo "bench-ac22-fault: fault MISSED"; exit 1; \
	fi
