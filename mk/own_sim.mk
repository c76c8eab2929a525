# Reset and scan simulations

SIM_DIR = build/own_sim

# Databases: the lane after its ECO, as the top merges it. The top falls back to its placed
# database, as a rehearsal, until it is routed.
SIM_LANE_DB ?= $(LANE_SIGNED).odb
SIM_TOP_DB ?= $(if $(wildcard $(TOP_SIGNED).odb),$(TOP_SIGNED).odb,build/wexford_mte/placed.odb)

# Core cycles checked after the resets; the top's run reaches the first restart requests
# after the hold-off of 12,288 cycles, so that tx_data and tx_k are checked with tx_valid high.
SIM_LANE_CYCLES ?= 2048
SIM_TOP_CYCLES ?= 14000

sim_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

# Kit models of the cells and SRAMs, read in place by both scripts
SIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export SIM_KIT_MODELS = $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Convert RTL into a model that Icarus reads: $(1) model name, $(2) top module, $(3) files
define sim_convert
	@mkdir -p $(SIM_DIR)/reset
	@echo "reset-sim: converting $(2) with yosys read_slang into $(SIM_DIR)/reset/$(1).v"
	@RESET_SIM_TOP=$(2) RESET_SIM_MODEL=$(SIM_DIR)/reset/$(1).v RESET_SIM_FILES="$(3)" \
	  yosys -q -c scripts/reset_sim.tcl > $(SIM_DIR)/reset/$(1).log 2>&1 \
	  || { tail -20 $(SIM_DIR)/reset/$(1).log; echo "reset-sim: FAIL converting $(2)"; exit 1; }
endef

# Write a database's netlist without tracing chains: $(1) database, $(2) folder
define sim_netlist
	@test -f $(1) || { echo "reset-sim: FAIL no database $(1)"; exit 1; }
	@mkdir -p $(2)
	@echo "reset-sim: writing the netlist of $(1)$(if $(findstring placed,$(1)), (REHEARSAL: not routed))"
	@SCAN_SIM_DB=$(1) SCAN_SIM_DIR=$(2) SCAN_SIM_CHAINS=0 openroad -no_init -exit scripts/scan_sim.tcl > $(2)/write.log 2>&1 \
	  || { tail -20 $(2)/write.log; echo "reset-sim: FAIL writing the netlist of $(1)"; exit 1; }
endef

RESET_SIM_RUNS = reset-sim-lane reset-sim-lane-model reset-sim-lane-synth reset-sim-lane-routed \
  reset-sim-top reset-sim-top-synth reset-sim-top-netlist

.PHONY: reset-sim $(RESET_SIM_RUNS)
.PHONY: scan-sim scan-sim-lane scan-sim-top own-sim-faults

# Reset simulation at both levels; each run reports on its own and the target fails if any failed
reset-sim:
	@failed=0; \
	for run in $(RESET_SIM_RUNS); do \
	  $(MAKE) --no-print-directory $$run || failed=$$((failed + 1)); \
	done; \
	echo "reset-sim: $(words $(RESET_SIM_RUNS)) runs, $$failed failed"; \
	test $$failed -eq 0

# Run the lane's RTL as written, which Icarus reads
reset-sim-lane:
	@scripts/reset_sim.sh mte_lane_rtl lane $(SIM_LANE_CYCLES) $(call sim_files,mte_lane)

# Run the lane through the same conversion as the top, to show that the conversion keeps the result
reset-sim-lane-model:
	$(call sim_convert,mte_lane_model,mte_lane,$(call sim_files,mte_lane))
	@scripts/reset_sim.sh mte_lane_model lane $(SIM_LANE_CYCLES) $(SIM_DIR)/reset/mte_lane_model.v

# Run the lane's synthesized netlist with the kit's cell models
reset-sim-lane-synth:
	@scripts/reset_sim.sh mte_lane_synth lane $(SIM_LANE_CYCLES) build/mte_lane/synth.v

# Run the lane's routed netlist
reset-sim-lane-routed:
	$(call sim_netlist,$(SIM_LANE_DB),$(SIM_DIR)/reset/mte_lane_routed)
	@scripts/reset_sim.sh mte_lane_routed lane $(SIM_LANE_CYCLES) $(SIM_DIR)/reset/mte_lane_routed/netlist_sim.v

# Icarus cannot index a packed array with a variable and then select within it (frame_type[lane][1]),
# which the top's RTL does, so the top runs from a model that yosys writes out.
reset-sim-top:
	$(call sim_convert,wexford_mte_model,wexford_mte,$(call sim_files,wexford_mte))
	@scripts/reset_sim.sh wexford_mte_model top $(SIM_TOP_CYCLES) $(SIM_DIR)/reset/wexford_mte_model.v

# Run the top's synthesized netlist with the lane's in each lane instance
reset-sim-top-synth:
	@scripts/reset_sim.sh wexford_mte_synth top $(SIM_TOP_CYCLES) build/wexford_mte/synth.v build/mte_lane/synth.v

# Run the top's netlist from its database (placed until it is routed) with the lane's routed netlist
reset-sim-top-netlist:
	$(call sim_netlist,$(SIM_LANE_DB),$(SIM_DIR)/reset/mte_lane_routed)
	$(call sim_netlist,$(SIM_TOP_DB),$(SIM_DIR)/reset/wexford_mte_netlist)
	@scripts/reset_sim.sh wexford_mte_netlist top $(SIM_TOP_CYCLES) $(SIM_DIR)/reset/wexford_mte_netlist/netlist_sim.v \
	  $(SIM_DIR)/reset/mte_lane_routed/netlist_sim.v

# Scan shift at both levels; the top needs the lane's netlist and chain lengths
scan-sim: scan-sim-lane
	@$(MAKE) --no-print-directory scan-sim-top

scan-sim-lane:
	@scripts/scan_sim.sh mte_lane $(SIM_LANE_DB) $(SIM_DIR)/scan/mte_lane

scan-sim-top:
	@scripts/scan_sim.sh wexford_mte $(SIM_TOP_DB) $(SIM_DIR)/scan/wexford_mte $(SIM_DIR)/scan/mte_lane

# Each simulation must fail on its fault
own-sim-faults:
	@rm -rf $(SIM_DIR)/faults && mkdir -p $(SIM_DIR)/faults/rtl
	@echo "own-sim-faults: reset fault, tests/faults/reset_sim_est_valid.patch on a copy of the lane RTL"
	@cp -r rtl $(SIM_DIR)/faults/rtl/
	@patch -s -p1 -d $(SIM_DIR)/faults/rtl < tests/faults/reset_sim_est_valid.patch
	@scripts/reset_sim.sh fault_est_valid lane 256 $(addprefix $(SIM_DIR)/faults/rtl/,$(call sim_files,mte_lane)) \
	  > $(SIM_DIR)/faults/reset.log; status=$$?; \
	if [ $$status -ne 0 ] && grep -m 2 "FAIL after release: est_valid" $(SIM_DIR)/faults/reset.log; then \
	  echo "own-sim-faults: reset fault caught"; \
	else \
	  cat $(SIM_DIR)/faults/reset.log; echo "own-sim-faults: reset fault MISSED"; exit 1; \
	fi
	@echo "own-sim-faults: the same fault through the conversion that the top's run uses"
	$(call sim_convert,fault_est_valid_model,mte_lane,$(addprefix $(SIM_DIR)/faults/rtl/,$(call sim_files,mte_lane)))
	@scripts/reset_sim.sh fault_est_valid_model lane 256 $(SIM_DIR)/reset/fault_est_valid_model.v \
	  > $(SIM_DIR)/faults/reset_model.log; status=$$?; \
	if [ $$status -ne 0 ] && grep -m 2 "FAIL after release: est_valid" $(SIM_DIR)/faults/reset_model.log; then \
	  echo "own-sim-faults: reset fault caught in the converted model"; \
	else \
	  cat $(SIM_DIR)/faults/reset_model.log; echo "own-sim-faults: reset fault MISSED in the converted model"; exit 1; \
	fi
	@echo "own-sim-faults: scan fault, tests/faults/scan_retie.tcl on $(SIM_LANE_DB)"
	@test -f $(SIM_LANE_DB) || { echo "own-sim-faults: FAIL no database $(SIM_LANE_DB)"; exit 1; }
	@FAULT_SOURCE_DB=$(SIM_LANE_DB) FAULT_TARGET_DB=$(SIM_DIR)/faults/retied.odb \
	  openroad -no_init -exit tests/faults/scan_retie.tcl 2>&1 | grep "^scan fault"
	@scripts/scan_sim.sh mte_lane $(SIM_DIR)/faults/retied.odb $(SIM_DIR)/faults/scan > $(SIM_DIR)/faults/scan.log; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep "breaks after\|FAIL chain" $(SIM_DIR)/faults/scan.log; then \
	  test $$(grep -c "FAIL chain" $(SIM_DIR)/faults/scan.log) -eq 1 \
	    || { echo "own-sim-faults: scan fault broke more than one chain"; exit 1; }; \
	  echo "own-sim-faults: scan fault caught"; \
	else \
	  cat $(SIM_DIR)/faults/scan.log; echo "own-sim-faults: scan fault MISSED"; exit 1; \
	fi
