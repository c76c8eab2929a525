# Checks that CI runs

OPENROAD_PYTHON = openroad -python -exit
CHECK_STEPS ?= check-lock check-model-tests check-lane-function check-top-function
BENCH_CHECK_STEPS ?= check-review-bench check-loss-detect check-skew-bench check-answer-bench check-review-units \
  check-faults-bench check-restart-bench check-estimate-bench check-hazard-bench check-ac22-bench
FLOW_CHECK_STEPS ?= check-lane-place check-lane-floorplan check-floorplan-fault check-lane-early check-top-early

.PHONY: check $(CHECK_STEPS) $(BENCH_CHECK_STEPS) $(FLOW_CHECK_STEPS)

# Run the flow's steps and the project's own benches beside sign-off's function checks, then print
# the three tallies
# The groups share no build folder. The benches take one or two cores each, and their logs are shown
# once the function checks end.
check:
	@mkdir -p build/ci
	@MAKE="$(MAKE)" scripts/run_steps.sh flow-check $(FLOW_CHECK_STEPS) > build/ci/flow_steps.log 2>&1 & flow=$$!; \
	  MAKE="$(MAKE)" scripts/run_steps.sh bench-check $(BENCH_CHECK_STEPS) > build/ci/bench_steps.log 2>&1 & bench=$$!; \
	  MAKE="$(MAKE)" scripts/run_steps.sh check $(CHECK_STEPS); status=$$?; \
	  wait $$bench; bench_status=$$?; cat build/ci/bench_steps.log; \
	  wait $$flow; flow_status=$$?; cat build/ci/flow_steps.log; \
	  test $$status -eq 0 && test $$bench_status -eq 0 && test $$flow_status -eq 0

check-lock:
	$(SIGNOFF) lock

check-model-tests:
	$(PYTHON) -m pytest -q tests/model

# Sign-off's function checks on the RTL and benches
# The mutant runs are independent simulations: they take the cores that the flow's steps, which run
# beside them on THREADS, and the benches' two leave free (at least two).
FUNCTION_THREADS ?= $(shell n=$$(( $$(nproc) - $(THREADS) - 2 )); test $$n -gt 2 && echo $$n || echo 2)

check-lane-function:
	$(SIGNOFF) run signoff/mte_lane.toml --only $(FUNCTION_CHECKS) --out build/ci/lane_function -j $(FUNCTION_THREADS)

check-top-function:
	$(SIGNOFF) run signoff/wexford_mte.toml --only $(FUNCTION_CHECKS) --out build/ci/top_function -j $(FUNCTION_THREADS)

FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

# Unit runs of the loss detection, and the same-edge run on a copy of the RTL in which the mark wins
check-loss-detect:
	$(MAKE) --no-print-directory bench-loss-detect
	$(MAKE) --no-print-directory bench-loss-detect-fault

# Directed runs of the second-review cases
check-review-bench:
	$(MAKE) --no-print-directory bench-review

# Four links at line rate with 33 us of skew
check-skew-bench:
	$(MAKE) --no-print-directory bench-skew

# Which frame answers a lost status frame
check-answer-bench:
	$(MAKE) --no-print-directory bench-answer

# Unit runs of the review rows AC-20 to AC-22
check-review-units:
	$(MAKE) --no-print-directory bench-review-units

# Top-level runs of the faults seen at the ports
check-faults-bench:
	$(MAKE) --no-print-directory bench-faults

# Both ends reset in turn over skewed links, and the run on a copy of the RTL without the hold-off floor
check-restart-bench:
	$(MAKE) --no-print-directory bench-restart
	$(MAKE) --no-print-directory bench-restart-fault

# Each link's round-trip estimate, and the run on a copy of the RTL whose samples lose a bit
check-estimate-bench:
	$(MAKE) --no-print-directory bench-estimate
	$(MAKE) --no-print-directory bench-estimate-fault

# Resends under losses, and the run on a copy of the RTL whose frame starts skip a pipeline stage's test
check-hazard-bench:
	$(MAKE) --no-print-directory bench-hazard
	$(MAKE) --no-print-directory bench-hazard-fault

# A peer's restart request against the cycle of a dispatch (AC-22), and the run on a copy of the RTL
# whose answer takes the sequence from before that dispatch
check-ac22-bench:
	$(MAKE) --no-print-directory bench-ac22
	$(MAKE) --no-print-directory bench-ac22-fault

# The lane's flow through placement, with its own checks
check-lane-place: build/mte_lane/placed.odb

# The placed lane against the floorplan and scan plan
check-lane-floorplan: build/mte_lane/placed.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py mte_lane build/mte_lane/floorplan.odb build/mte_lane/placed.odb flow/mte_lane/config.mk

# The same check must fail on a turned SRAM
check-floorplan-fault: build/mte_lane/placed.odb
	$(OPENROAD_PYTHON) tests/faults/turn_sram.py build/mte_lane/placed.odb build/ci/turned.odb
	@if $(OPENROAD_PYTHON) scripts/check_floorplan.py mte_lane build/mte_lane/floorplan.odb build/ci/turned.odb flow/mte_lane/config.mk \
	  | grep "is turned R90"; then echo "floorplan fault: caught"; else echo "floorplan fault: MISSED"; exit 1; fi

# Constraints and taps before routing
check-lane-early: build/mte_lane/placed.odb
	$(SIGNOFF) run signoff/mte_lane.toml --early build/mte_lane/placed.odb --out build/ci/lane_early -j $(THREADS)

check-top-early: build/wexford_mte/synth.v
	$(SIGNOFF) run signoff/wexford_mte.toml --early build/wexford_mte/synth.v --out build/ci/top_early -j $(THREADS)
