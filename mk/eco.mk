# ECO after routing, at each level

.PHONY: lane-eco top-eco

# Rules of one level: $(1) level
# ORFS runs in a work area of its own, so that the routed level's results stay as they are.
define eco_rules
$(1)_ECO = build/$(1)/eco
$(1)_ECO_BASE = build/$(1)/orfs_eco/results/ihp-sg13g2/$(1)/base
$(1)_ECO_INPUTS = flow/$(1)/eco.tcl $$(wildcard flow/$(1)/set_rc.tcl flow/$(1)/report.tcl flow/$(1)/shift_hold.tcl flow/$(1)/clock_pins.tcl flow/$(1)/eco_table_route.tcl) \
  $$(if $$(wildcard flow/$(1)/shift_hold.tcl),flow/$(1)/shift.sdc) $$(wildcard flow/$(1)/touchup.tcl) \
  flow/lib/eco_round.tcl flow/lib/eco_open.tcl flow/lib/eco_route.tcl flow/lib/eco_touchup.tcl flow/lib/diodes.tcl flow/lib/eco_timing.tcl flow/lib/spef_corners.tcl \
  flow/lib/backend_report.tcl $$(addprefix flow/$(1)/,flow.sdc func.sdc electrical.sdc crossings.sdc)

# The routed level and its parasitics
$(1)_ECO_START ?= build/$(1)/final.odb
$(1)_ECO_SPEF ?= build/$(1)/final.spef

$(1)_ECO_ORFS = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile NUM_CORES=$$($(1)_THREADS) \
  DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=build/$(1)/orfs_eco WEXFORD_BUILD=build/$(1) $$(ROUTE_SETTINGS) \
  $$($(1)_FINAL_SETTINGS)

# Repair on the routed level, then its final report and GDS
build/$(1)/eco.key: $$($(1)_ECO_START) $$($(1)_ECO_SPEF) FORCE
	@$$(KEY) $$@ $$($(1)_ECO_START) $$($(1)_ECO_SPEF) $$($(1)_ECO_INPUTS) <(echo '$$(ROUTE_SETTINGS) $$($(1)_FINAL_SETTINGS)')

build/$(1)/eco.odb: build/$(1)/eco.key $$($(1)_ECO_START) $$($(1)_ECO_SPEF)
	@echo "flow: ECO of $(1) from $$($(1)_ECO_START)"
	rm -rf build/$(1)/orfs_eco $$($(1)_ECO)
	mkdir -p $$($(1)_ECO_BASE) $$($(1)_ECO)
	$$(call eco_step,$(1),repair,WEXFORD_DATABASE=$$($(1)_ECO_START) WEXFORD_SPEF=$$($(1)_ECO_SPEF) \
	  WEXFORD_ECO_OUT=$$($(1)_ECO) run RUN_SCRIPT=flow/$(1)/eco.tcl)
	@grep "^eco: " $$($(1)_ECO)/repair.log
	$$(if $$(wildcard flow/$(1)/touchup.tcl),$$(call eco_step,$(1),touchup,WEXFORD_DATABASE=$$($(1)_ECO_BASE)/6_1_fill.odb \
	  WEXFORD_SPEF=$$($(1)_ECO)/after.spef WEXFORD_ECO_OUT=$$($(1)_ECO) run RUN_SCRIPT=flow/$(1)/touchup.tcl))
	$$(if $$(wildcard flow/$(1)/touchup.tcl),@grep "^eco: " $$($(1)_ECO)/touchup.log)
	cp $$($(1)_ECO_BASE)/6_1_fill.sdc $$($(1)_ECO_BASE)/6_final.sdc
	$$(call eco_step,$(1),final,do-6_report)
	$$(call eco_step,$(1),gds,do-gds)
	$$($(1)_ECO_ORFS) WEXFORD_STAGE=6_final WEXFORD_PARASITICS=$$($(1)_ECO_BASE)/6_final.spef \
	  WEXFORD_REPORT=$$($(1)_ECO)/report.txt run RUN_SCRIPT=$$(or $$($(1)_REPORT_SCRIPT),flow/lib/backend_report.tcl) > $$($(1)_ECO)/report.log 2>&1; \
	  test -s $$($(1)_ECO)/report.txt || (tail -30 $$($(1)_ECO)/report.log; exit 1)
	@cat $$($(1)_ECO)/report.txt
	cp $$($(1)_ECO_BASE)/6_final.gds build/$(1)/eco.gds
	cp $$($(1)_ECO_BASE)/6_final.spef build/$(1)/eco.spef
	cp $$($(1)_ECO_BASE)/6_final.v build/$(1)/eco.v
	cp $$($(1)_ECO_BASE)/6_final.sdc build/$(1)/eco.sdc
	cp $$($(1)_ECO_BASE)/6_final.odb $$@

build/$(1)/eco.gds build/$(1)/eco.spef build/$(1)/eco.v build/$(1)/eco.sdc: build/$(1)/eco.odb
	@test -s $$@
endef

# Run one ECO step into a log of its own, showing the tail on failure: $(1) level, $(2) log, $(3) targets
eco_step = $($(1)_ECO_ORFS) $(3) > $($(1)_ECO)/$(2).log 2>&1 || (tail -30 $($(1)_ECO)/$(2).log; exit 1)

$(eval $(call eco_rules,mte_lane))
$(eval $(call eco_rules,wexford_mte))

lane-eco: build/mte_lane/eco.odb build/mte_lane/eco.gds
top-eco: build/wexford_mte/eco.odb build/wexford_mte/eco.gds
