# Link estimate testbench

BENCH_ESTIMATE_RUNS ?= +test=round_trip +test=round_trip_skew

.PHONY: bench-estimate bench-estimate-build

bench-estimate-build:
	$(call bench_extra_build,estimate,wexford_mte_estimate_tb,tb/wexford_mte_estimate_tb.sv)

bench-estimate: bench-estimate-build
	$(call bench_extra_run,estimate,$(BENCH_ESTIMATE_RUNS))

BENCH_ESTIMATE_FAULT = tests/faults/link_estimate_sample_bit2.patch
BENCH_ESTIMATE_FAULT_DIR = $(BENCH_EXTRA_DIR)/estimate-fault
BENCH_ESTIMATE_FAULT_RTL = $(addprefix $(BENCH_ESTIMATE_FAULT_DIR)/,$(BENCH_TOP_RTL))

.PHONY: bench-estimate-fault

# Run round_trip on a copy of the RTL whose samples lose bit 2; the target passes only if the bench
# then fails on a link's est_rtt
bench-estimate-fault:
	@rm -rf $(BENCH_ESTIMATE_FAULT_DIR) && mkdir -p $(BENCH_ESTIMATE_FAULT_DIR)
	@echo "bench-estimate-fault: $(BENCH_ESTIMATE_FAULT) on a copy of the RTL"
	@cp -r rtl $(BENCH_ESTIMATE_FAULT_DIR)/
	@patch -s -p1 -d $(BENCH_ESTIMATE_FAULT_DIR) < $(BENCH_ESTIMATE_FAULT)
	$(call bench_extra_build,estimate-fault,wexford_mte_estimate_tb,tb/wexford_mte_estimate_tb.sv,$(BENCH_ESTIMATE_FAULT_RTL))
	@log=$(BENCH_ESTIMATE_FAULT_DIR)/test_round_trip.log; \
	timeout $(BENCH_TOP_TIMEOUT) $(BENCH_ESTIMATE_FAULT_DIR)/obj/sim +test=round_trip \
	  +period_ns=$(BENCH_TOP_PERIOD) > $$log 2>&1; \
	status=$$?; \
	last=$$(grep -v "^- " $$log | tail -n 1); \
	if [ "$$last" = "BENCH FAIL" ] && grep -m 4 "MISS.*est_rtt reads" $$log; then \
	  echo "bench-estimate-fault: fault caught (exit $$status)"; \
	else \
	  tail -20 $$log; echo "bench-estimate-fault: fault MISSED"; exit 1; \
	fi
