# Physical flow of the lane and the top through ORFS

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile

# Threads by level, pinned so that runs repeat
mte_lane_THREADS = 4
wexford_mte_THREADS = 8
KEY = flow/lib/key.sh

# Draw a database's layout picture: $(1) database, $(2) picture path without its extension
draw_picture = WEXFORD_DATABASE=$(1) WEXFORD_BOXES=$(2).boxes openroad -no_init -exit flow/lib/picture.tcl > /dev/null && \
  $(PYTHON) flow/lib/picture.py $(2).boxes $(2).png 800

.PHONY: lane-synth lane-floorplan lane-place lane-ci lane-abstract top-synth top-floorplan top-place flow-pictures flow-clean
.PHONY: FORCE
FORCE:

# SRAM views copied for the flow
SRAM_LIBS = $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_*.lib) \
  $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_*.lib)

# Inputs of each stage, by level
rtl_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
# Key synthesis on the design's file list and files, not on its bench entries
SYNTH_INPUTS = <(echo '$(call rtl_files,$(1))') $(call rtl_files,$(1)) flow/lib/synth.tcl flow/$(1)/setup.tcl
# The flow reads flow.sdc and what it sources; the shift and view constraints serve sign-off and the views
FLOORPLAN_INPUTS = flow/lib/size.tcl flow/$(1)/outline.tcl flow/$(1)/config.mk flow/$(1)/floorplan.tcl flow/$(1)/grid.tcl \
  $(wildcard flow/$(1)/set_rc.tcl) $(wildcard flow/$(1)/channel.tcl) \
  $(addprefix flow/$(1)/,flow.sdc func.sdc electrical.sdc crossings.sdc) \
  flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/scan_swap.tcl flow/lib/tracks.tcl flow/lib/route_layers.tcl flow/lib/route_capacity.tcl flow/lib/macros_fixed.tcl
PLACE_INPUTS = flow/lib/scan_stitch.tcl flow/lib/tie_share.tcl flow/lib/place_repair.tcl flow/lib/supplies.tcl flow/lib/report.tcl flow/lib/checks.tcl

# Stage rules of one level: $(1) level, $(2) extra floorplan keys, $(3) extra floorplan files
define level_rules
$(1)_RESULTS = build/$(1)/orfs/results/ihp-sg13g2/$(1)/base
$(1)_ORFS = $$(ORFS) NUM_CORES=$$($(1)_THREADS) DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=build/$(1)/orfs WEXFORD_BUILD=build/$(1)

build/$(1)/keys/synth.key: FORCE
	@$$(KEY) $$@ $$(call SYNTH_INPUTS,$(1))

build/$(1)/synth.v: build/$(1)/keys/synth.key
	@echo "flow: synthesizing $(1)"
	@mkdir -p build/$(1)
	LEVEL=$(1) BUILD_DIR=build/$(1) PLATFORM_DIR=$$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  yosys -c flow/lib/synth.tcl > build/$(1)/synth.log 2>&1 || (tail -20 build/$(1)/synth.log; exit 1)
	@grep -A3 "Chip area" build/$(1)/synth_stat.txt

build/$(1)/keys/floorplan.key: build/$(1)/keys/synth.key $(2) FORCE
	@$$(KEY) $$@ build/$(1)/keys/synth.key $$(call FLOORPLAN_INPUTS,$(1)) $(2)

build/$(1)/floorplan.odb: build/$(1)/keys/floorplan.key build/$(1)/synth.v $(3)
	@echo "flow: floorplan of $(1)"
	PLATFORM_DIR=$$(FLOW_HOME)/platforms/ihp-sg13g2 tclsh flow/lib/size.tcl $(1) build/$(1)
	rm -rf build/$(1)/orfs
	mkdir -p $$($(1)_RESULTS) build/$(1)/views
	for lib in $$(SRAM_LIBS); do sed -e 's/"6.4e-14"/0.064/' $$$$lib > build/$(1)/views/$$$$(basename $$$$lib); done
	cp build/$(1)/synth.v $$($(1)_RESULTS)/1_2_yosys.v
	cp flow/$(1)/flow.sdc $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_ORFS) do-1_synth
	cp flow/$(1)/flow.sdc $$($(1)_RESULTS)/1_synth.sdc
	$$($(1)_ORFS) do-floorplan
	cp $$($(1)_RESULTS)/2_floorplan.odb $$@

build/$(1)/keys/place.key: build/$(1)/keys/floorplan.key FORCE
	@$$(KEY) $$@ build/$(1)/keys/floorplan.key $$(PLACE_INPUTS)

build/$(1)/placed.odb: build/$(1)/keys/place.key build/$(1)/floorplan.odb
	@echo "flow: placement of $(1)"
	$$($(1)_ORFS) do-place
	$$($(1)_ORFS) WEXFORD_STAGE=3_place WEXFORD_REPORT=build/$(1)/place_report.txt run RUN_SCRIPT=flow/lib/report.tcl
	@echo "flow: checking $(1) in func and shift"
	$$($(1)_ORFS) WEXFORD_DATABASE=$$($(1)_RESULTS)/3_place.odb WEXFORD_MODE=func run RUN_SCRIPT=flow/lib/checks.tcl \
	  > build/$(1)/check_func.log 2>&1 || (grep "check:" build/$(1)/check_func.log; exit 1)
	$$($(1)_ORFS) WEXFORD_DATABASE=$$($(1)_RESULTS)/3_place.odb WEXFORD_MODE=shift run RUN_SCRIPT=flow/lib/checks.tcl \
	  > build/$(1)/check_shift.log 2>&1 || (grep "check:" build/$(1)/check_shift.log; exit 1)
	cp $$($(1)_RESULTS)/3_place.odb $$@

build/$(1)/placed.png: build/$(1)/placed.odb flow/lib/picture.tcl flow/lib/picture.py
	$$(call draw_picture,$$<,build/$(1)/placed)
endef

$(eval $(call level_rules,mte_lane,))

# Lane views for the top, one corner a session, from a routed lane and its parasitics: $(1) database
# and parasitics stem, $(2) views folder
lane_views = for corner in slow fast typ; do \
  $(mte_lane_ORFS) CORNERS=$$corner WEXFORD_DATABASE=$(1).odb WEXFORD_PARASITICS=$(1).spef WEXFORD_VIEWS=$(2) \
    run RUN_SCRIPT=flow/lib/abstract.tcl > $(2)_$$corner.log 2>&1 || (tail -5 $(2)_$$corner.log; exit 1); \
  done

# Build the top on the views of the lane as it is signed off, after its ECO
# Sign-off compares the lane's LEF with the one that the top's layout was made with: top-15, built on
# the routed lane's views, differed in the obstructions of Metal1 to TopMetal1.
LANE_VIEW_SOURCE ?= $(LANE_SIGNED)
build/mte_lane/keys/abstract.key: $(LANE_VIEW_SOURCE).odb $(LANE_VIEW_SOURCE).spef FORCE
	@$(KEY) $@ $(LANE_VIEW_SOURCE).odb $(LANE_VIEW_SOURCE).spef flow/lib/abstract.tcl flow/mte_lane/view.sdc

build/mte_lane/views/mte_lane.lef: build/mte_lane/keys/abstract.key
	@echo "flow: lane views from $(LANE_VIEW_SOURCE).odb"
	$(call lane_views,$(LANE_VIEW_SOURCE),build/mte_lane/views)

# The top's sign-off reads the views of the lane as it is signed off, after its ECO
build/mte_lane/keys/signed_views.key: build/mte_lane/eco.odb build/mte_lane/eco.spef FORCE
	@$(KEY) $@ build/mte_lane/eco.odb build/mte_lane/eco.spef flow/lib/abstract.tcl flow/mte_lane/view.sdc

build/mte_lane/signed_views/mte_lane.lef: build/mte_lane/keys/signed_views.key
	@echo "flow: lane views from build/mte_lane/eco.odb"
	$(call lane_views,build/mte_lane/eco,build/mte_lane/signed_views)

lane-abstract: build/mte_lane/views/mte_lane.lef
$(eval $(call level_rules,wexford_mte,build/mte_lane/keys/abstract.key,build/mte_lane/views/mte_lane.lef))

lane-synth: build/mte_lane/synth.v
lane-floorplan: build/mte_lane/floorplan.odb
lane-place: build/mte_lane/placed.odb
lane-ci: build/mte_lane/placed.odb
top-synth: build/wexford_mte/synth.v
top-floorplan: build/wexford_mte/floorplan.odb
top-place: build/wexford_mte/placed.odb
flow-pictures: build/mte_lane/placed.png build/wexford_mte/placed.png

flow-clean:
	rm -rf build/mte_lane build/wexford_mte
