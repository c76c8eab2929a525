# Directed testbench of the second design review

BENCH_REVIEW_DIR = build/tb_review
BENCH_REVIEW_TIMEOUT ?= 60
BENCH_REVIEW_PERIOD = 8.51
BENCH_REVIEW_JOBS ?= 2
BENCH_REVIEW_MODULE = wexford_mte_review_tb
BENCH_REVIEW_RUNS ?= +test=sr1 +test=sr2 +test=sr3 +test=sr4 +test=sr5 +test=sr6 +test=sr2_interval +test=sr2_interval_alone +test=sr2_interval_link3 +test=sr2_lost +test=ac9

# Bench helpers shared with the top-level testbench, then the review bench
BENCH_REVIEW_FILES = tb/wexford_mte_clock.sv tb/wexford_mte_link.sv tb/wexford_mte_axis_source.sv \
  tb/wexford_mte_axis_sink.sv tb/wexford_mte_scoreboard.sv tb/wexford_mte_ahb_master.sv \
  tb/wexford_mte_review_tap.sv tb/wexford_mte_review_tb.sv

# Design sources, as the design description lists them
BENCH_REVIEW_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/wexford_mte.json"))["files"]))')

# Kit models for the cells and SRAMs inside the wrappers, read in place
BENCH_REVIEW_KIT_ROOT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_REVIEW_KIT = $(BENCH_REVIEW_KIT_ROOT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(BENCH_REVIEW_KIT_ROOT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(BENCH_REVIEW_KIT_ROOT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(BENCH_REVIEW_KIT_ROOT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(BENCH_REVIEW_KIT_ROOT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(BENCH_REVIEW_KIT_ROOT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: bench-review bench-review-build

# Build the bench with Verilator
bench-review-build:
	mkdir -p $(BENCH_REVIEW_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --top-module $(BENCH_REVIEW_MODULE) -j $(BENCH_REVIEW_JOBS) -Itb \
	  -Mdir $(BENCH_REVIEW_DIR)/obj -o sim \
	  $(BENCH_REVIEW_KIT) $(BENCH_REVIEW_RTL) $(BENCH_REVIEW_FILES) > $(BENCH_REVIEW_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_REVIEW_DIR)/build.log; exit 1; }

# Run every run under a time-out, print each verdict and the total wall time. A run whose miss is listed
# in signoff/pending (key review_bench_NAME) is reported but not counted, and fails once it passes.
bench-review: bench-review-build
	@failed=0; listed=0; start=$$(date +%s%N); \
	for run in $(BENCH_REVIEW_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr ',=' '__'); \
	  log=$(BENCH_REVIEW_DIR)/$$name.log; \
	  run_start=$$(date +%s%N); \
	  timeout $(BENCH_REVIEW_TIMEOUT) $(BENCH_REVIEW_DIR)/obj/sim $$(echo $$run | tr ',' ' ') \
	    +period_ns=$(BENCH_REVIEW_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk "BEGIN { print ($$(date +%s%N) - $$run_start) / 1e9 }"); \
	  last=$$(grep -v "^- " $$log | tail -n 1); \
	  key=review_bench_$${name#test_}; \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	    printf "bench-review: %-12s pass  %6.2f s\n" $$run $$seconds; \
	    if grep -q "^$$key " signoff/pending; then \
	      echo "bench-review: $$run passes, so its row $$key must leave signoff/pending"; \
	      failed=$$((failed + 1)); \
	    fi; \
	  elif grep -q "^$$key " signoff/pending; then \
	    printf "bench-review: %-12s FAIL  %6.2f s (exit %s), listed in signoff/pending\n" $$run $$seconds $$status; \
	    grep -m 8 "MISS\|%Error" $$log; \
	    listed=$$((listed + 1)); \
	  else \
	    printf "bench-review: %-12s FAIL  %6.2f s (exit %s)\n" $$run $$seconds $$status; \
	    grep -m 8 "MISS\|%Error" $$log; \
	    failed=$$((failed + 1)); \
	  fi; \
	  grep "^FIGURE" $$log || true; \
	done; \
	printf "bench-review: %d runs, %d failed, %d listed, %.1f s in all\n" $(words $(BENCH_REVIEW_RUNS)) $$failed $$listed \
	  $$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
	test $$failed -eq 0
