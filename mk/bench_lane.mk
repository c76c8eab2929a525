# Lane testbench

BENCH_LANE_DIR = build/tb_lane
BENCH_LANE_TIMEOUT ?= 60
BENCH_LANE_JOBS ?= 2

# Design, bench, runs and core clock period, as the design description gives them
lane_field = $(shell $(PYTHON) -c 'import json; d = json.load(open("designs/mte_lane.json")); print(" ".join($(1)))')
BENCH_LANE_RTL = $(call lane_field,d["files"])
BENCH_LANE_FILES = $(call lane_field,d["bench"]["files"])
BENCH_LANE_MODULE = $(call lane_field,[d["bench"]["top"]])
BENCH_LANE_PERIOD = $(call lane_field,[str(d["clocks"][0]["period_ns"])])

# Kit models for the cells and SRAMs inside the wrappers, read in place
LANE_KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_LANE_KIT = $(LANE_KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(LANE_KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(LANE_KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(LANE_KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: bench-lane bench-lane-build

# Build the bench with Verilator
bench-lane-build:
	mkdir -p $(BENCH_LANE_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps \
	  -DFUNCTIONAL --top-module $(BENCH_LANE_MODULE) -j $(BENCH_LANE_JOBS) \
	  -Mdir $(BENCH_LANE_DIR)/obj -o sim \
	  $(BENCH_LANE_KIT) $(BENCH_LANE_RTL) $(BENCH_LANE_FILES) > $(BENCH_LANE_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_LANE_DIR)/build.log; exit 1; }

# Run every plusargs entry under a time-out, print each verdict, its wall time and its figures
bench-lane: bench-lane-build
	@$(PYTHON) -c 'import json; [print(p) for p in json.load(open("designs/mte_lane.json"))["bench"]["plusargs"]]' \
	  > $(BENCH_LANE_DIR)/runs.txt
	@failed=0; runs=0; start=$$(date +%s%N); \
	while read -r args; do \
	  name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_LANE_DIR)/$$(echo $$name | tr '=,' '-_').log; \
	  run_start=$$(date +%s%N); \
	  timeout $(BENCH_LANE_TIMEOUT) $(BENCH_LANE_DIR)/obj/sim $$args +period_ns=$(BENCH_LANE_PERIOD) \
	    > $$log 2>&1 < /dev/null; \
	  status=$$?; \
	  seconds=$$(awk "BEGIN { print ($$(date +%s%N) - $$run_start) / 1e9 }"); \
	  last=$$(grep -v "^- " $$log | tail -n 1); \
	  runs=$$((runs + 1)); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	    printf "bench-lane: %-36s pass  %6.2f s\n" $$name $$seconds; \
	  else \
	    printf "bench-lane: %-36s FAIL  %6.2f s (exit %s)\n" $$name $$seconds $$status; \
	    grep -m 5 "MISS\|%Error" $$log; \
	    failed=$$((failed + 1)); \
	  fi; \
	  grep "^FIGURE" $$log || true; \
	done < $(BENCH_LANE_DIR)/runs.txt; \
	printf "bench-lane: %d runs, %d failed, %.1f s in all\n" $$runs $$failed \
	  $$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
	test $$failed -eq 0

# Lane testbench at every accepted elastic-buffer depth, with each Gray pointer step checked. The bench
# may not override the design's parameters, so each depth builds a copy of mte_lane with that default.
BENCH_LANE_DEPTHS ?= 8 10 12 14 16 18 20 22 24
BENCH_LANE_DEPTH_RUNS ?= +test=latency +test=latency,+rx_period_ns=8.0008,+seed=2 \
  +test=latency,+rx_period_ns=7.9992,+seed=3 +test=rx_reset
BENCH_LANE_DEPTH_JOBS ?= 4

.PHONY: bench-lane-depths

bench-lane-depths:
	@failed=0; runs=0; \
	for depth in $(BENCH_LANE_DEPTHS); do \
	  dir=$(BENCH_LANE_DIR)/depth_$$depth; \
	  mkdir -p $$dir; \
	  sed 's/parameter int EB_DEPTH = 8$$/parameter int EB_DEPTH = '$$depth'/' rtl/lane/mte_lane.sv > $$dir/mte_lane.sv; \
	  if ! grep -q "parameter int EB_DEPTH = $$depth$$" $$dir/mte_lane.sv; then \
	    echo "bench-lane-depths: depth $$depth not set in the copy of mte_lane"; failed=$$((failed + 1)); continue; \
	  fi; \
	  echo "bench-lane-depths: building depth $$depth"; \
	  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps \
	    -DFUNCTIONAL --top-module $(BENCH_LANE_MODULE) -j $(BENCH_LANE_DEPTH_JOBS) -Mdir $$dir/obj -o sim \
	    $(BENCH_LANE_KIT) $(subst rtl/lane/mte_lane.sv,$$dir/mte_lane.sv,$(BENCH_LANE_RTL)) \
	    tb/mte_lane_gray_check.sv $(BENCH_LANE_FILES) > $$dir/build.log 2>&1; then \
	    tail -20 $$dir/build.log; failed=$$((failed + 1)); continue; \
	  fi; \
	  for run in $(BENCH_LANE_DEPTH_RUNS); do \
	    log=$$dir/$$(echo $$run | tr -d '+' | tr '=,' '-_').log; \
	    timeout $(BENCH_LANE_TIMEOUT) $$dir/obj/sim $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_LANE_PERIOD) \
	      > $$log 2>&1 < /dev/null; \
	    status=$$?; \
	    runs=$$((runs + 1)); \
	    if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	      printf "bench-lane-depths: depth %2d %-44s pass\n" $$depth $$run; \
	    else \
	      printf "bench-lane-depths: depth %2d %-44s FAIL (exit %s)\n" $$depth $$run $$status; \
	      grep -m 5 "MISS\|%Error" $$log; \
	      failed=$$((failed + 1)); \
	    fi; \
	    grep "elastic buffer at depth" $$log; \
	    wraps=$$(grep -o "[0-9]* pointer wraps" $$log | cut -d' ' -f1); \
	    if [ "$${wraps:-0}" -eq 0 ]; then \
	      echo "bench-lane-depths: depth $$depth $$run: no pointer wrap seen"; failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	printf "bench-lane-depths: %d runs, %d failed\n" $$runs $$failed; \
	test $$failed -eq 0
