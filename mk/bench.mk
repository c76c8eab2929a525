# Top-level testbench

BENCH_TOP_DIR = build/tb_top
BENCH_TOP_TIMEOUT ?= 300
BENCH_TOP_PERIOD = 8.51
BENCH_TOP_JOBS ?= 2

# Design and bench sources, as the design description lists them
design_field = $(shell $(PYTHON) -c 'import json; d = json.load(open("designs/wexford_mte.json")); print(" ".join($(1)))')
BENCH_TOP_RTL = $(call design_field,d["files"])
BENCH_TOP_FILES = $(call design_field,d["bench"]["files"])
BENCH_TOP_MODULE = $(call design_field,[d["bench"]["top"]])

# One word per run: its plusargs joined by commas
BENCH_TOP_RUNS ?= $(call design_field,[a.replace(" ", ",") for a in d["bench"]["plusargs"]])

# Kit models for the cells and SRAMs inside the wrappers, read in place
KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_TOP_KIT = $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: bench-top bench-top-build

# Build the bench with Verilator
bench-top-build:
	mkdir -p $(BENCH_TOP_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --top-module $(BENCH_TOP_MODULE) -j $(BENCH_TOP_JOBS) -Itb \
	  -Mdir $(BENCH_TOP_DIR)/obj -o sim \
	  $(BENCH_TOP_KIT) $(BENCH_TOP_RTL) $(BENCH_TOP_FILES) > $(BENCH_TOP_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_TOP_DIR)/build.log; exit 1; }

# Run every run under a time-out, print each verdict and the total wall time
bench-top: bench-top-build
	@failed=0; start=$$(date +%s%N); \
	for run in $(BENCH_TOP_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr ',' '_'); \
	  log=$(BENCH_TOP_DIR)/$$name.log; \
	  run_start=$$(date +%s%N); \
	  timeout $(BENCH_TOP_TIMEOUT) $(BENCH_TOP_DIR)/obj/sim $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_TOP_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk "BEGIN { print ($$(date +%s%N) - $$run_start) / 1e9 }"); \
	  last=$$(grep -v "^- " $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	    printf "bench-top: %-40s pass  %6.2f s\n" $$run $$seconds; \
	  else \
	    printf "bench-top: %-40s FAIL  %6.2f s (exit %s)\n" $$run $$seconds $$status; \
	    grep -m 5 "MISS\|%Error" $$log; \
	    failed=$$((failed + 1)); \
	  fi; \
	  grep "^FIGURE" $$log || true; \
	done; \
	printf "bench-top: %d runs, %d failed, %.1f s in all\n" $(words $(BENCH_TOP_RUNS)) $$failed \
	  $$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
	test $$failed -eq 0

# Benches of the top beside the main one: clocking, and two ends back to back
BENCH_EXTRA_DIR = build/tb_extra
BENCH_EXTRA_HELPERS = tb/wexford_mte_clock.sv tb/wexford_mte_link.sv tb/wexford_mte_axis_source.sv \
  tb/wexford_mte_axis_sink.sv tb/wexford_mte_scoreboard.sv tb/wexford_mte_ahb_master.sv
BENCH_CLOCKING_RUNS ?= +test=test_mode +test=gate_idle
BENCH_PAIR_RUNS ?= +test=peer_off +test=reset_alone +test=request_in_holdoff

# Build a bench with Verilator: its name, its top module, its own files, and optionally the design
# sources in place of the ones that the design description lists
define bench_extra_build
	mkdir -p $(BENCH_EXTRA_DIR)/$(1)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --top-module $(2) -j $(BENCH_TOP_JOBS) -Itb \
	  -Mdir $(BENCH_EXTRA_DIR)/$(1)/obj -o sim \
	  $(BENCH_TOP_KIT) $(if $(4),$(4),$(BENCH_TOP_RTL)) $(BENCH_EXTRA_HELPERS) $(3) \
	  > $(BENCH_EXTRA_DIR)/$(1)/build.log 2>&1 \
	  || { tail -40 $(BENCH_EXTRA_DIR)/$(1)/build.log; exit 1; }
endef

# Run a bench's runs under a time-out: its name, its runs, and optionally the prefix of its keys in
# signoff/pending. A run whose miss is listed there (key PREFIX_NAME) is reported but not counted,
# and fails once it passes.
define bench_extra_run
	@failed=0; listed=0; start=$$(date +%s%N); \
	for run in $(2); do \
	  name=$$(echo $$run | tr -d '+' | tr ',=' '__'); \
	  log=$(BENCH_EXTRA_DIR)/$(1)/$$name.log; \
	  key=$(if $(3),$(3)_$$(echo $${name#test_}),); \
	  run_start=$$(date +%s%N); \
	  timeout $(BENCH_TOP_TIMEOUT) $(BENCH_EXTRA_DIR)/$(1)/obj/sim $$(echo $$run | tr ',' ' ') \
	    +period_ns=$(BENCH_TOP_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk "BEGIN { print ($$(date +%s%N) - $$run_start) / 1e9 }"); \
	  last=$$(grep -v "^- " $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	    printf "bench-$(1): %-28s pass  %6.2f s\n" $$run $$seconds; \
	    if [ -n "$$key" ] && grep -q "^$$key " signoff/pending; then \
	      echo "bench-$(1): $$run passes, so its row $$key must leave signoff/pending"; \
	      failed=$$((failed + 1)); \
	    fi; \
	  elif [ -n "$$key" ] && grep -q "^$$key " signoff/pending; then \
	    printf "bench-$(1): %-28s FAIL  %6.2f s (exit %s), listed in signoff/pending\n" $$run $$seconds $$status; \
	    grep -m 8 "MISS\|%Error" $$log; \
	    listed=$$((listed + 1)); \
	  else \
	    printf "bench-$(1): %-28s FAIL  %6.2f s (exit %s)\n" $$run $$seconds $$status; \
	    grep -m 8 "MISS\|%Error" $$log; \
	    failed=$$((failed + 1)); \
	  fi; \
	  grep "^FIGURE" $$log || true; \
	done; \
	printf "bench-$(1): %d runs, %d failed, %d listed, %.1f s in all\n" $(words $(2)) $$failed $$listed \
	  $$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
	test $$failed -eq 0
endef

.PHONY: bench-clocking bench-clocking-build bench-pair bench-pair-build

bench-clocking-build:
	$(call bench_extra_build,clocking,wexford_mte_clocking_tb,tb/wexford_mte_clocking_tb.sv)

bench-clocking: bench-clocking-build
	$(call bench_extra_run,clocking,$(BENCH_CLOCKING_RUNS))

bench-pair-build:
	$(call bench_extra_build,pair,wexford_mte_pair_tb,tb/wexford_mte_stream.sv tb/wexford_mte_pair_tb.sv)

bench-pair: bench-pair-build
	$(call bench_extra_run,pair,$(BENCH_PAIR_RUNS))

# Unit bench of mte_loss_detect: a release and a loss mark of one link sequence at one edge (PM-6)
BENCH_LOSS_DETECT_RUNS ?= +test=same_edge +test=mark_first +test=release_first
BENCH_LOSS_DETECT_FAULT = tests/faults/loss_detect_mark_wins.patch
BENCH_LOSS_DETECT_FAULT_DIR = $(BENCH_EXTRA_DIR)/loss-detect-fault
BENCH_LOSS_DETECT_FAULT_RTL = $(addprefix $(BENCH_LOSS_DETECT_FAULT_DIR)/,$(BENCH_TOP_RTL))

.PHONY: bench-loss-detect bench-loss-detect-build bench-loss-detect-fault

bench-loss-detect-build:
	$(call bench_extra_build,loss-detect,mte_loss_detect_tb,tb/mte_loss_detect_tb.sv)

bench-loss-detect: bench-loss-detect-build
	$(call bench_extra_run,loss-detect,$(BENCH_LOSS_DETECT_RUNS),loss_detect)

# Run the bench on a copy of the RTL in which the mark wins; the target passes only if the bench fails there
bench-loss-detect-fault:
	@rm -rf $(BENCH_LOSS_DETECT_FAULT_DIR) && mkdir -p $(BENCH_LOSS_DETECT_FAULT_DIR)
	@echo "bench-loss-detect-fault: $(BENCH_LOSS_DETECT_FAULT) on a copy of the RTL"
	@cp -r rtl $(BENCH_LOSS_DETECT_FAULT_DIR)/
	@patch -s -p1 -d $(BENCH_LOSS_DETECT_FAULT_DIR) < $(BENCH_LOSS_DETECT_FAULT)
	$(call bench_extra_build,loss-detect-fault,mte_loss_detect_tb,tb/mte_loss_detect_tb.sv,$(BENCH_LOSS_DETECT_FAULT_RTL))
	@log=$(BENCH_LOSS_DETECT_FAULT_DIR)/test_same_edge.log; \
	timeout $(BENCH_TOP_TIMEOUT) $(BENCH_LOSS_DETECT_FAULT_DIR)/obj/sim +test=same_edge \
	  +period_ns=$(BENCH_TOP_PERIOD) > $$log 2>&1; \
	status=$$?; \
	last=$$(grep -v "^- " $$log | tail -n 1); \
	if [ "$$last" = "BENCH FAIL" ] && grep -m 3 "MISS.*released and marked at one edge" $$log; then \
	  grep "^bench: same edge reached" $$log; \
	  echo "bench-loss-detect-fault: fault caught (exit $$status)"; \
	else \
	  tail -20 $$log; echo "bench-loss-detect-fault: fault MISSED"; exit 1; \
	fi
