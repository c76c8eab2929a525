# Top-level runs of the faults seen at the ports

BENCH_FAULTS_RUNS ?= +test=flush_copy +test=flush_stall +test=restart_status +test=holdoff_skew +test=gated_rx_down \
  +test=sack_growth +test=reserved_end +test=irq_after_hresetn +test=session_after_hresetn
BENCH_FAULTS_FILES = tb/wexford_mte_stream.sv tb/wexford_mte_faults_tb.sv

# Another checkout's RTL, for example a copy of a branch in build/, given as BENCH_FAULTS_ROOT.
# Each root builds in its own folder, so that a run on a copy never reuses the build of this checkout.
BENCH_FAULTS_ROOT ?= .
BENCH_FAULTS_NAME = faults$(if $(filter .,$(BENCH_FAULTS_ROOT)),,-$(notdir $(BENCH_FAULTS_ROOT)))

.PHONY: bench-faults bench-faults-build

bench-faults-build:
	@echo "bench-faults: RTL from $(BENCH_FAULTS_ROOT)"
	$(call bench_extra_build,$(BENCH_FAULTS_NAME),wexford_mte_faults_tb,$(BENCH_FAULTS_FILES),$(call bench_root_rtl,$(BENCH_FAULTS_ROOT)))

# A run whose miss is listed in signoff/pending (key faults_NAME) is reported but not counted
bench-faults: bench-faults-build
	$(call bench_extra_run,$(BENCH_FAULTS_NAME),$(BENCH_FAULTS_RUNS),faults)
