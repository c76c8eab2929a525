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
