# Hand-off views for chip integration

.PHONY: handoff

HANDOFF = build/handoff
HANDOFF_CELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_OPENROAD = timeout 1800 openroad -threads 2 -no_init -exit

# Libraries of one corner: $(1) cell corner, $(2) SRAM corner, $(3) lane corner
handoff_libs = $(HANDOFF_CELL_LIBS)/sg13g2_stdcell_$(1).lib build/wexford_mte/views/RM_IHPSG13_1P_512x64_c2_bm_bist_$(2).lib \
  build/wexford_mte/views/RM_IHPSG13_2P_256x32_c2_bm_bist_$(2).lib build/mte_lane/signed_views/mte_lane_$(3).lib
HANDOFF_SLOW_LIBS = $(call handoff_libs,slow_1p08V_125C,slow_1p08V_125C,slow)
HANDOFF_TYP_LIBS = $(call handoff_libs,typ_1p20V_25C,typ_1p20V_25C,typ)
HANDOFF_FAST_LIBS = $(call handoff_libs,fast_1p32V_m40C,fast_1p32V_m55C,fast)

# The kit's extraction rules, one set, which the flow and the block's sign-off use
HANDOFF_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Run one session into its own log: $(1) script, $(2) log name, $(3) settings
handoff_session = echo "handoff: $(2)"; $(3) $(HANDOFF_OPENROAD) scripts/$(1).tcl > $(HANDOFF)/logs/$(2).log 2>&1 || \
  (tail -20 $(HANDOFF)/logs/$(2).log; echo "handoff: $(2) FAILED"; exit 1)

# The levels' databases are named by path, never as prerequisites, so that make can't rebuild them.
HANDOFF_INPUTS = $(TOP_SIGNED).odb $(TOP_SIGNED).gds $(LANE_SIGNED).gds build/mte_lane/signed_views/mte_lane.lef \
  $(foreach corner,slow typ fast,build/mte_lane/signed_views/mte_lane_$(corner).lib)

handoff: handoff-lane-check
	@for input in $(HANDOFF_INPUTS); do test -s $$input || { echo "handoff: missing $$input"; exit 1; }; done
	@rm -rf $(HANDOFF)/wexford_mte $(HANDOFF)/mte_lane $(HANDOFF)/serdes
	@mkdir -p $(HANDOFF)/wexford_mte $(HANDOFF)/mte_lane $(HANDOFF)/logs
	@echo "handoff: top from $(TOP_SIGNED), lane from $(LANE_SIGNED), commit $$(git rev-parse --short HEAD)"
	@cp $(LANE_SIGNED).gds $(HANDOFF)/mte_lane/mte_lane.gds
	@cp build/mte_lane/signed_views/mte_lane.lef build/mte_lane/signed_views/mte_lane_*.lib $(HANDOFF)/mte_lane/
	@cp $(TOP_SIGNED).gds $(HANDOFF)/wexford_mte/wexford_mte.gds
	@$(call handoff_session,handoff_netlist,netlist,HANDOFF_DATABASE=$(TOP_SIGNED).odb \
	  HANDOFF_NETLIST=$(HANDOFF)/wexford_mte/wexford_mte.v HANDOFF_LIBS="$(HANDOFF_SLOW_LIBS)")
	@$(call handoff_session,handoff_extract,extract,HANDOFF_DATABASE=$(TOP_SIGNED).odb HANDOFF_RULES=$(HANDOFF_RULES) \
	  HANDOFF_OUT=$(HANDOFF)/wexford_mte HANDOFF_LIBS="$(HANDOFF_SLOW_LIBS)")
	@typical=$$(awk '/^\*D_NET/ {total += $$3} END {print total}' $(HANDOFF)/wexford_mte/wexford_mte_typ.spef); \
	echo "handoff: typical SPEF, $$typical pF"; \
	for pair in slow:1.12 fast:0.88; do corner=$${pair%:*}; factor=$${pair#*:}; \
	  awk -v corner=$$corner -v factor=$$factor -v typical=$$typical '/^\*D_NET/ {total += $$3} \
	    END {printf "handoff: %s SPEF, %.1f pF, %.3f of typical\n", corner, total, total / typical; \
	    exit (total / typical < factor - 0.005 || total / typical > factor + 0.005)}' $(HANDOFF)/wexford_mte/wexford_mte_$$corner.spef || \
	    { echo "handoff: the $$corner SPEF is not $$factor of typical"; exit 1; }; done
	@$(call handoff_session,handoff_views,views_slow,HANDOFF_DATABASE=$(TOP_SIGNED).odb HANDOFF_CORNER=slow \
	  HANDOFF_SPEF=$(HANDOFF)/wexford_mte/wexford_mte_slow.spef HANDOFF_VIEWS=$(HANDOFF)/wexford_mte HANDOFF_LIBS="$(HANDOFF_SLOW_LIBS)")
	@$(call handoff_session,handoff_views,views_typ,HANDOFF_DATABASE=$(TOP_SIGNED).odb HANDOFF_CORNER=typ \
	  HANDOFF_SPEF=$(HANDOFF)/wexford_mte/wexford_mte_typ.spef HANDOFF_VIEWS=$(HANDOFF)/wexford_mte HANDOFF_LIBS="$(HANDOFF_TYP_LIBS)")
	@$(call handoff_session,handoff_views,views_fast,HANDOFF_DATABASE=$(TOP_SIGNED).odb HANDOFF_CORNER=fast \
	  HANDOFF_SPEF=$(HANDOFF)/wexford_mte/wexford_mte_fast.spef HANDOFF_VIEWS=$(HANDOFF)/wexford_mte HANDOFF_LIBS="$(HANDOFF_FAST_LIBS)")
	@$(call handoff_session,handoff_sdc,sdc_func,HANDOFF_DATABASE=$(TOP_SIGNED).odb HANDOFF_MODE=func \
	  HANDOFF_SDC=$(HANDOFF)/wexford_mte/wexford_mte_func.sdc HANDOFF_LIBS="$(HANDOFF_SLOW_LIBS)")
	@$(call handoff_session,handoff_sdc,sdc_shift,HANDOFF_DATABASE=$(TOP_SIGNED).odb HANDOFF_MODE=shift \
	  HANDOFF_SDC=$(HANDOFF)/wexford_mte/wexford_mte_shift.sdc HANDOFF_LIBS="$(HANDOFF_SLOW_LIBS)")
	@mkdir -p $(HANDOFF)/serdes
	@cp flow/serdes/mte_serdes_slow.lib flow/serdes/mte_serdes_fast.lib $(HANDOFF)/serdes/
	@(echo "top: $(TOP_SIGNED).odb, $$(stat -c '%y' $(TOP_SIGNED).odb)"; echo "lane: $(LANE_SIGNED).odb, $$(stat -c '%y' $(LANE_SIGNED).odb)"; \
	  echo "commit: $$(git rev-parse --short HEAD)") > $(HANDOFF)/source.txt
	@for file in $(HANDOFF)/wexford_mte/* $(HANDOFF)/mte_lane/* $(HANDOFF)/serdes/*; do test -s $$file || { echo "handoff: empty $$file"; exit 1; }; done
	@ls -l $(HANDOFF)/wexford_mte $(HANDOFF)/mte_lane $(HANDOFF)/serdes
	@echo "handoff: done"

# Lane abstract against the routed lane, at the slow corner
# Sign-off's levels check does not judge a block's Liberty against its layout, so a handful of arcs
# are compared here. The fault reads the fast view in place of the slow one.
HANDOFF_LANE_TOLERANCE = 0.01
handoff_lane_check = HANDOFF_DATABASE=$(LANE_SIGNED).odb HANDOFF_SPEF=$(LANE_SIGNED).spef HANDOFF_VIEW=$(1) \
  HANDOFF_TOLERANCE=$(HANDOFF_LANE_TOLERANCE) HANDOFF_LIBS="$(HANDOFF_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
  build/mte_lane/views/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib" $(HANDOFF_OPENROAD) scripts/handoff_lane_check.tcl

.PHONY: handoff-lane-check handoff-lane-check-fault
handoff-lane-check: SHELL := /bin/bash -o pipefail
handoff-lane-check:
	@mkdir -p $(HANDOFF)/logs
	@$(call handoff_lane_check,build/mte_lane/signed_views/mte_lane_slow.lib) 2>&1 | tee $(HANDOFF)/logs/lane_check.log | \
	  grep -v "^\[\|^OpenROAD\|^Features\|^This program\|^Components\|license"

handoff-lane-check-fault:
	@mkdir -p $(HANDOFF)/logs
	@if $(call handoff_lane_check,build/mte_lane/signed_views/mte_lane_fast.lib) > $(HANDOFF)/logs/lane_check_fault.log 2>&1; then \
	  echo "lane check fault: NOT caught, the fast view passed as slow"; exit 1; fi; \
	grep -q "^FAIL: clock_to_output" $(HANDOFF)/logs/lane_check_fault.log || \
	  (tail -20 $(HANDOFF)/logs/lane_check_fault.log; echo "lane check fault: failed, but not on an arc"; exit 1); \
	grep "^FAIL\|^handoff_lane_check" $(HANDOFF)/logs/lane_check_fault.log; echo "lane check fault: caught"
