# Resend hazard testbench

BENCH_HAZARD_RUNS ?= +test=burst_losses +test=readback_runs +test=resend_meets_ack
BENCH_HAZARD_FILES = tb/wexford_mte_hazard_tb.sv

.PHONY: bench-hazard bench-hazard-build

bench-hazard-build:
	$(call bench_extra_build,hazard,wexford_mte_hazard_tb,$(BENCH_HAZARD_FILES))

bench-hazard: bench-hazard-build
	$(call bench_extra_run,hazard,$(BENCH_HAZARD_RUNS))

BENCH_HAZARD_FAULT = tests/faults/seq_table_start_skips_stage2.patch
BENCH_HAZARD_FAULT_DIR = $(BENCH_EXTRA_DIR)/hazard-fault
BENCH_HAZARD_FAULT_RTL = $(addprefix $(BENCH_HAZARD_FAULT_DIR)/,$(BENCH_TOP_RTL))

.PHONY: bench-hazard-fault

# Run resend_meets_ack on a copy of the RTL whose frame starts ignore the table's second stage; the
# target passes only if the bench then fails with a link that stops sending
bench-hazard-fault:
	@rm -rf $(BENCH_HAZARD_FAULT_DIR) && mkdir -p $(BENCH_HAZARD_FAULT_DIR)
	@echo "bench-hazard-fault: $(BENCH_HAZARD_FAULT) on a copy of the RTL"
	@cp -r rtl $(BENCH_HAZARD_FAULT_DIR)/
	@patch -s -p1 -d $(BENCH_HAZARD_FAULT_DIR) < $(BENCH_HAZARD_FAULT)
	$(call bench_extra_build,hazard-fault,wexford_mte_hazard_tb,$(BENCH_HAZARD_FILES),$(BENCH_HAZARD_FAULT_RTL))
	@log=$(BENCH_HAZARD_FAULT_DIR)/test_resend_meets_ack.log; \
	timeout $(BENCH_TOP_TIMEOUT) $(BENCH_HAZARD_FAULT_DIR)/obj/sim +test=resend_meets_ack \
	  +period_ns=$(BENCH_TOP_PERIOD) > $$log 2>&1; \
	status=$$?; \
	last=$$(grep -v "^- " $$log | tail -n 1); \
	if [ "$$last" = "BENCH FAIL" ] && grep -m 4 "MISS.*started no data frame" $$log; then \
	  echo "bench-hazard-fault: fault caught (exit $$status)"; \
	else \
	  tail -20 $$log; echo "bench-hazard-fault: fault MISSED"; exit 1; \
	fi
