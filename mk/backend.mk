# Lane clock tree, routing and sign-off

.PHONY: lane-cts lane-route lane-final lane-signoff lane-picture

LANE_BASE = build/mte_lane/orfs/results/ihp-sg13g2/mte_lane/base
LANE_LOGS = build/mte_lane/orfs/logs/ihp-sg13g2/mte_lane/base
LANE_OUT = build/lane_backend
LANE_SRAM_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

# Settings by stage, given to ORFS on its command line and keyed with their stage
# Buffer the H-tree every 50 um, because at 100 um the rx_clk register tree's root drove
# 16 leaf buffers against the fanout limit of 8.
LANE_CTS_SETTINGS = CTS_BUF_DISTANCE=50
# Fill cells only, after detailed routing: decap cells break M1.b, and fill placed ahead of the
# router leaves no room for the diodes of its own antenna repair (DPL-0036).
LANE_ROUTE_SETTINGS = FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1"
LANE_FINAL_SETTINGS = ADDITIONAL_GDS=$(LANE_SRAM_GDS)
LANE_BACKEND_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=4 DESIGN_CONFIG=flow/mte_lane/config.mk \
  WORK_HOME=build/mte_lane/orfs WEXFORD_BUILD=build/mte_lane $(LANE_CTS_SETTINGS) $(LANE_ROUTE_SETTINGS) $(LANE_FINAL_SETTINGS)

# Run one ORFS step into a log of its own, showing the tail on failure
lane_step = $(LANE_BACKEND_ORFS) $(2) > $(LANE_OUT)/$(1).log 2>&1 || (tail -30 $(LANE_OUT)/$(1).log; exit 1)

# Report one stage: $(1) ORFS stage, $(2) parasitics, $(3) report name
lane_report = $(LANE_BACKEND_ORFS) WEXFORD_STAGE=$(1) WEXFORD_PARASITICS=$(2) WEXFORD_REPORT=$(LANE_OUT)/$(3).txt \
  run RUN_SCRIPT=flow/lib/backend_report.tcl > $(LANE_OUT)/$(3).log 2>&1; \
  test -s $(LANE_OUT)/$(3).txt || (tail -30 $(LANE_OUT)/$(3).log; exit 1)

# Clock tree and repair after it
build/mte_lane/keys/cts.key: build/mte_lane/keys/place.key FORCE
	@$(KEY) $@ build/mte_lane/keys/place.key flow/mte_lane/clock.tcl flow/lib/backend_report.tcl <(echo '$(LANE_CTS_SETTINGS)')

build/mte_lane/cts.odb: build/mte_lane/keys/cts.key build/mte_lane/placed.odb
	@echo "flow: clock tree of mte_lane"
	@mkdir -p $(LANE_OUT)
	cp build/mte_lane/placed.odb $(LANE_BASE)/3_place.odb
	$(call lane_step,cts,do-cts)
	$(call lane_report,4_cts,placement,cts_report)
	cp $(LANE_BASE)/4_cts.sdc build/mte_lane/cts.sdc
	cp $(LANE_BASE)/4_cts.odb $@

# Global routing with repair and antenna diodes; it stops on overflow
build/mte_lane/keys/grt.key: build/mte_lane/keys/cts.key FORCE
	@$(KEY) $@ build/mte_lane/keys/cts.key flow/lib/route_layers.tcl flow/lib/route_capacity.tcl <(echo '$(LANE_ROUTE_SETTINGS)')

build/mte_lane/grt.odb: build/mte_lane/keys/grt.key build/mte_lane/cts.odb
	@echo "flow: global routing of mte_lane"
	cp build/mte_lane/cts.odb $(LANE_BASE)/4_cts.odb
	cp build/mte_lane/cts.sdc $(LANE_BASE)/4_cts.sdc
	$(call lane_step,grt,do-5_1_grt)
	grep -A12 "Final congestion report" $(LANE_LOGS)/5_1_grt.log | tail -13 > $(LANE_OUT)/grt_overflow.txt
	@cat $(LANE_OUT)/grt_overflow.txt
	$(call lane_report,5_1_grt,global_routing,grt_report)
	cp $(LANE_BASE)/5_1_grt.sdc build/mte_lane/grt.sdc
	cp $(LANE_BASE)/5_1_grt.odb $@

# Detailed routing with antenna repair, then fill
build/mte_lane/keys/route.key: build/mte_lane/keys/grt.key FORCE
	@$(KEY) $@ build/mte_lane/keys/grt.key

build/mte_lane/routed.odb: build/mte_lane/keys/route.key build/mte_lane/grt.odb
	@echo "flow: detailed routing of mte_lane"
	cp build/mte_lane/grt.odb $(LANE_BASE)/5_1_grt.odb
	cp build/mte_lane/grt.sdc $(LANE_BASE)/5_1_grt.sdc
	$(call lane_step,route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	@grep -c "violation type" build/mte_lane/orfs/reports/ihp-sg13g2/mte_lane/base/5_route_drc.rpt \
	  > $(LANE_OUT)/route_violations.txt || true
	@echo "router violations: $$(cat $(LANE_OUT)/route_violations.txt)"
	$(call lane_report,5_route,extraction,route_report)
	cp $(LANE_BASE)/5_route.sdc build/mte_lane/routed.sdc
	cp $(LANE_BASE)/5_route.odb $@

# Final report, parasitics and GDS
build/mte_lane/keys/final.key: build/mte_lane/keys/route.key FORCE
	@$(KEY) $@ build/mte_lane/keys/route.key <(echo '$(LANE_FINAL_SETTINGS)')

build/mte_lane/final.odb: build/mte_lane/keys/final.key build/mte_lane/routed.odb
	@echo "flow: final report and GDS of mte_lane"
	cp build/mte_lane/routed.odb $(LANE_BASE)/5_route.odb
	cp build/mte_lane/routed.sdc $(LANE_BASE)/5_route.sdc
	$(call lane_step,final,do-finish)
	$(call lane_step,gds,do-gds)
	$(call lane_report,6_final,$(LANE_BASE)/6_final.spef,final_report)
	cp $(LANE_BASE)/6_final.gds build/mte_lane/final.gds
	cp $(LANE_BASE)/6_final.odb $@

build/mte_lane/final.gds: build/mte_lane/final.odb
	@test -s $@

lane-cts: build/mte_lane/cts.odb
lane-route: build/mte_lane/routed.odb
lane-final: build/mte_lane/final.odb build/mte_lane/final.gds

# Sign-off of the routed lane
lane-signoff: build/mte_lane/final.odb build/mte_lane/final.gds build/mte_lane/synth.v
	$(SIGNOFF) run signoff/mte_lane.toml --out $(LANE_OUT)/signoff -j 4
