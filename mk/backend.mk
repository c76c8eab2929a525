# Clock trees, routing, GDS and sign-off of each level

.PHONY: lane-cts lane-clock-branches lane-route lane-final lane-signoff top-cts top-grt top-route top-final top-signoff routed-pictures cts-pictures

SRAM_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds

# Each level's database that sign-off, the own checks and the hand-off views read, as a path
# without its extension (.odb, .gds, .spef, .v, .sdc)
LANE_SIGNED = build/mte_lane/eco
# The top is signed off after its ECO (make top-eco), which on top-18 repairs setup, hold, shift
# output hold and antennas, delays the registers behind the AXI4-Stream inputs for flat shift hold,
# moves the loads of the router's two supply shorts, and routes 968 nets again to no violation.
TOP_SIGNED = build/wexford_mte/eco

# Settings by level and stage, given to ORFS on its command line and keyed with their stage
# Buffer the lane's H-tree every 150 um, since at 50 um each sg13g2_buf_16 of a straight run cost
# 0.10 ns and set the lane's insertion. The lane's clock stage splits the few sub-tree roots that
# then drive 16 leaf buffers against the fanout limit of 8.
# Buffer the top's H-tree every 300 um, because each sg13g2_buf_16 costs 0.10 to 0.13 ns at the
# slow corner whatever its wire, and at 100 um the 3.8 mm strip took 17 levels (top-13a), against
# about 20 ps for 300 um of clock wire. Cluster the top's macro sinks (lanes, SRAMs and clock
# gates) within 200 um, since by default one leaf drove sinks up to 2.7 mm apart.
mte_lane_CTS_SETTINGS = CTS_BUF_DISTANCE=150
mte_lane_FINAL_SETTINGS = ADDITIONAL_GDS=$(SRAM_GDS)/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
# The lane's extraction takes sign-off's rules too, as the top's does
mte_lane_FINAL_SETTINGS += RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
mte_lane_FINAL_INPUTS =
wexford_mte_CTS_SETTINGS = PRE_CTS_TCL=flow/wexford_mte/clock_root.tcl CTS_ARGS="-sink_clustering_enable -repair_clock_nets -distance_between_buffers 300 \
  -sink_clustering_size 8 -macro_clustering_max_diameter 200 -macro_clustering_size 4"
# The stock metrics report hangs at the top after the tree (report_checks through the clock muxes),
# so the top's routing stages leave it out; each stage's own report gives the figures.
wexford_mte_FINAL_SETTINGS = ADDITIONAL_GDS="$(SRAM_GDS)/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
  $(SRAM_GDS)/RM_IHPSG13_2P_256x32_c2_bm_bist.gds build/mte_lane/eco.gds" SKIP_REPORT_METRICS=1
# The flow's own extraction takes sign-off's rules (the kit's IHP_rcx_patterns.rules), since the
# platform's rcx_patterns.rules read top-15 at -1.308 ns where sign-off read -2.071 ns.
wexford_mte_FINAL_SETTINGS += RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
# The top's stage reports read each corner's parasitics with sign-off's capacitance unit
wexford_mte_REPORT_SCRIPT = flow/wexford_mte/report.tcl
wexford_mte_FINAL_INPUTS = build/mte_lane/eco.gds flow/wexford_mte/report.tcl flow/lib/spef_corners.tcl
# Stop the top's detailed routing after ten passes, and leave antenna repair out
# With the table at the west end (top-11f), the router took 47,182 violations down to 601 in nine
# passes, and then 13 minutes a pass to lose 15 to 100 more around the table. top-15 reached 78
# violations after ten passes, but its antenna round (873 diodes) made the router start again from
# 40,710, and five passes of ten minutes each left 7,043.
wexford_mte_DRT_SETTINGS = DETAILED_ROUTE_END_ITERATION=10 SKIP_ANTENNA_REPAIR_POST_DRT=1

# Fill cells only, after detailed routing: decap cells break M1.b, and fill placed ahead of the
# router leaves no room for the diodes of its own antenna repair (DPL-0036).
ROUTE_SETTINGS = FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1"

# Back-end stages of one level: $(1) level
define backend_rules
$(1)_BASE = build/$(1)/orfs/results/ihp-sg13g2/$(1)/base
$(1)_LOGS = build/$(1)/orfs/logs/ihp-sg13g2/$(1)/base
$(1)_OUT = build/$(1)/backend
$(1)_BACKEND = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile NUM_CORES=$$($(1)_THREADS) DESIGN_CONFIG=flow/$(1)/config.mk \
  WORK_HOME=build/$(1)/orfs WEXFORD_BUILD=build/$(1) $$($(1)_CTS_SETTINGS) $$(ROUTE_SETTINGS) $$($(1)_DRT_SETTINGS) \
  $$($(1)_FINAL_SETTINGS)

# Clock tree and repair after it
build/$(1)/keys/cts.key: build/$(1)/keys/place.key FORCE
	@$$(KEY) $$@ build/$(1)/keys/place.key flow/$(1)/clock.tcl $$(wildcard flow/$(1)/clock_root.tcl) $$(wildcard flow/$(1)/balance.tcl) $$(wildcard flow/$(1)/clock_pins.tcl) flow/lib/backend_report.tcl <(echo '$$($(1)_CTS_SETTINGS)')

build/$(1)/cts.odb: build/$(1)/keys/cts.key build/$(1)/placed.odb
	@echo "flow: clock tree of $(1)"
	@mkdir -p $$($(1)_OUT)
	cp build/$(1)/placed.odb $$($(1)_BASE)/3_place.odb
	$$(call backend_step,$(1),cts,do-cts)
	$$(call backend_report,$(1),4_cts,placement,cts_report)
	cp $$($(1)_BASE)/4_cts.sdc build/$(1)/cts.sdc
	cp $$($(1)_BASE)/4_cts.odb $$@

# Global routing with repair and antenna diodes; it stops on overflow
build/$(1)/keys/grt.key: build/$(1)/keys/cts.key FORCE
	@$$(KEY) $$@ build/$(1)/keys/cts.key flow/lib/route_layers.tcl flow/lib/route_capacity.tcl flow/lib/diodes.tcl $$(wildcard flow/$(1)/route.tcl) \
	  <(echo '$$(ROUTE_SETTINGS)')

build/$(1)/grt.odb: build/$(1)/keys/grt.key build/$(1)/cts.odb
	@echo "flow: global routing of $(1)"
	cp build/$(1)/cts.odb $$($(1)_BASE)/4_cts.odb
	cp build/$(1)/cts.sdc $$($(1)_BASE)/4_cts.sdc
	$$(call backend_step,$(1),grt,do-5_1_grt)
	grep -A12 "Final congestion report" $$($(1)_LOGS)/5_1_grt.log | tail -13 > $$($(1)_OUT)/grt_overflow.txt
	@cat $$($(1)_OUT)/grt_overflow.txt
	$$(call backend_report,$(1),5_1_grt,global_routing,grt_report)
	cp $$($(1)_BASE)/5_1_grt.sdc build/$(1)/grt.sdc
	cp $$($(1)_BASE)/5_1_grt.odb $$@

# Detailed routing with antenna repair, then fill
build/$(1)/keys/route.key: build/$(1)/keys/grt.key FORCE
	@$$(KEY) $$@ build/$(1)/keys/grt.key $$(if $$($(1)_DRT_SETTINGS),<(echo '$$($(1)_DRT_SETTINGS)'))

build/$(1)/routed.odb: build/$(1)/keys/route.key build/$(1)/grt.odb
	@echo "flow: detailed routing of $(1)"
	cp build/$(1)/grt.odb $$($(1)_BASE)/5_1_grt.odb
	cp build/$(1)/grt.sdc $$($(1)_BASE)/5_1_grt.sdc
	$$(call backend_step,$(1),route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	@grep -c "violation type" build/$(1)/orfs/reports/ihp-sg13g2/$(1)/base/5_route_drc.rpt \
	  > $$($(1)_OUT)/route_violations.txt || true
	@echo "router violations: $$$$(cat $$($(1)_OUT)/route_violations.txt)"
	$$(call backend_report,$(1),5_route,extraction,route_report)
	cp $$($(1)_BASE)/5_route.sdc build/$(1)/routed.sdc
	cp $$($(1)_BASE)/5_route.odb $$@

# Final report, parasitics and GDS
build/$(1)/keys/final.key: build/$(1)/keys/route.key $$($(1)_FINAL_INPUTS) FORCE
	@$$(KEY) $$@ build/$(1)/keys/route.key $$($(1)_FINAL_INPUTS) <(echo '$$($(1)_FINAL_SETTINGS)')

build/$(1)/final.odb: build/$(1)/keys/final.key build/$(1)/routed.odb
	@echo "flow: final report and GDS of $(1)"
	cp build/$(1)/routed.odb $$($(1)_BASE)/5_route.odb
	cp build/$(1)/routed.sdc $$($(1)_BASE)/5_route.sdc
	$$(call backend_step,$(1),final,do-finish)
	$$(call backend_step,$(1),gds,do-gds)
	$$(call backend_report,$(1),6_final,$$($(1)_BASE)/6_final.spef,final_report)
	cp $$($(1)_BASE)/6_final.gds build/$(1)/final.gds
	cp $$($(1)_BASE)/6_final.spef build/$(1)/final.spef
	cp $$($(1)_BASE)/6_final.odb $$@

build/$(1)/final.gds build/$(1)/final.spef: build/$(1)/final.odb
	@test -s $$@

build/$(1)/cts.png: build/$(1)/cts.odb flow/lib/picture.tcl flow/lib/picture.py
	$$(call draw_picture,$$<,build/$(1)/cts)

build/$(1)/final.png: build/$(1)/final.odb flow/lib/picture.tcl flow/lib/picture.py
	$$(call draw_picture,$$<,build/$(1)/final)
endef

# Run one ORFS step into a log of its own, showing the tail on failure: $(1) level, $(2) log, $(3) targets
backend_step = $($(1)_BACKEND) $(3) > $($(1)_OUT)/$(2).log 2>&1 || (tail -30 $($(1)_OUT)/$(2).log; exit 1)

# Report one stage: $(1) level, $(2) ORFS stage, $(3) parasitics, $(4) report name
backend_report = $($(1)_BACKEND) WEXFORD_STAGE=$(2) WEXFORD_PARASITICS=$(3) WEXFORD_REPORT=$($(1)_OUT)/$(4).txt \
  run RUN_SCRIPT=$(or $($(1)_REPORT_SCRIPT),flow/lib/backend_report.tcl) > $($(1)_OUT)/$(4).log 2>&1; \
  test -s $($(1)_OUT)/$(4).txt || (tail -30 $($(1)_OUT)/$(4).log; exit 1)

$(eval $(call backend_rules,mte_lane))
$(eval $(call backend_rules,wexford_mte))

# Clock branches of the lane by gate, after the tree and at global routing
lane-clock-branches: build/mte_lane/grt.odb
	cp build/mte_lane/cts.odb $(mte_lane_BASE)/4_cts.odb
	cp build/mte_lane/grt.odb $(mte_lane_BASE)/5_1_grt.odb
	$(mte_lane_BACKEND) WEXFORD_STAGE=4_cts WEXFORD_PARASITICS=placement WEXFORD_REPORT=$(mte_lane_OUT)/branches_cts.txt \
	  run RUN_SCRIPT=flow/lib/clock_branches.tcl > $(mte_lane_OUT)/branches_cts.log 2>&1 || (tail -20 $(mte_lane_OUT)/branches_cts.log; exit 1)
	$(mte_lane_BACKEND) WEXFORD_STAGE=5_1_grt WEXFORD_PARASITICS=global_routing WEXFORD_REPORT=$(mte_lane_OUT)/branches_grt.txt \
	  run RUN_SCRIPT=flow/lib/clock_branches.tcl > $(mte_lane_OUT)/branches_grt.log 2>&1 || (tail -20 $(mte_lane_OUT)/branches_grt.log; exit 1)
	@grep -H "^summary" $(mte_lane_OUT)/branches_cts.txt $(mte_lane_OUT)/branches_grt.txt

lane-cts: build/mte_lane/cts.odb
lane-route: build/mte_lane/routed.odb
lane-final: build/mte_lane/final.odb build/mte_lane/final.gds
top-cts: build/wexford_mte/cts.odb
top-grt: build/wexford_mte/grt.odb
top-route: build/wexford_mte/routed.odb
top-final: build/wexford_mte/final.odb build/wexford_mte/final.gds
cts-pictures: build/mte_lane/cts.png build/wexford_mte/cts.png
routed-pictures: build/mte_lane/final.png build/wexford_mte/final.png $(TOP_SIGNED).png

# The top's layout after its ECO
build/wexford_mte/eco.png: build/wexford_mte/eco.odb flow/lib/picture.tcl flow/lib/picture.py
	$(call draw_picture,$<,build/wexford_mte/eco)

# Whole sign-off runs into build/signoff/NAME, where the top's levels check reads the lane's verdict
# SIGNOFF_RECORD=--record writes a run's figures into runs/signoff.csv.
# The lane is signed off after its ECO, and the top merges and reads that lane.
lane-signoff: $(LANE_SIGNED).odb $(LANE_SIGNED).gds build/mte_lane/synth.v
	$(SIGNOFF) run signoff/mte_lane.toml -j 4 $(SIGNOFF_RECORD)

top-signoff: $(TOP_SIGNED).odb $(TOP_SIGNED).gds build/wexford_mte/synth.v build/mte_lane/signed_views/mte_lane.lef
	$(SIGNOFF) run signoff/wexford_mte.toml -j 8 $(SIGNOFF_RECORD)
