# SerDes ports of the top against the SerDes view

.PHONY: serdes-views serdes-timing serdes-timing-fault

SERDES_OUT = build/serdes_timing
# Budget and view must agree within 20 ps, where the largest residual seen is 8 ps
SERDES_TOLERANCE = 0.02
SERDES_STA = SERDES_CELL_LIBS=$(FLOW_HOME)/platforms/ihp-sg13g2/lib SERDES_SRAM_VIEWS=build/wexford_mte/views \
  SERDES_LANE_VIEWS=build/mte_lane/signed_views SERDES_NETLIST=$(SERDES_OUT)/wexford_mte.v SERDES_SPEF=$(TOP_SIGNED).spef \
  SERDES_TOLERANCE=$(SERDES_TOLERANCE) timeout 1200 sta -threads 2 -no_init -no_splash -exit scripts/serdes_timing.tcl

# Write both views from the kit's buffer tables
serdes-views:
	tclsh flow/serdes/views.tcl $(FLOW_HOME)/platforms/ihp-sg13g2/lib flow/serdes

# Write the netlist of the top's signed database
# The database is named by path, never as a prerequisite, so that make can't rebuild the top.
serdes_netlist = test -s $(TOP_SIGNED).odb && test -s $(TOP_SIGNED).spef || \
    (echo "serdes timing: no $(TOP_SIGNED).odb or .spef"; exit 1); \
  mkdir -p $(SERDES_OUT); \
  echo "serdes timing: netlist of $(TOP_SIGNED).odb, commit $$(git rev-parse --short HEAD)"; \
  HANDOFF_DATABASE=$(TOP_SIGNED).odb HANDOFF_NETLIST=$(SERDES_OUT)/wexford_mte.v HANDOFF_LIBS="$(HANDOFF_SLOW_LIBS)" \
    timeout 900 openroad -threads 2 -no_init -exit scripts/handoff_netlist.tcl > $(SERDES_OUT)/netlist.log 2>&1 || \
    (tail -20 $(SERDES_OUT)/netlist.log; exit 1)

# Time one mode and corner with the block's SDC, then with the view: $(1) mode, $(2) corner, $(3) view,
# $(4) output folder
serdes_session = SERDES_MODE=$(1) SERDES_CORNER=$(2) SERDES_VIEW=$(3) SERDES_OUT=$(4) SERDES_RUN=budget $(SERDES_STA) \
    > $(4)/budget_$(1)_$(2).log 2>&1 || (grep -v "^Warning 1010" $(4)/budget_$(1)_$(2).log | tail -20; exit 1); \
  SERDES_MODE=$(1) SERDES_CORNER=$(2) SERDES_VIEW=$(3) SERDES_OUT=$(4) SERDES_RUN=view $(SERDES_STA) 2>&1 | \
    grep -v "^Warning 1010" | tee $(4)/view_$(1)_$(2).log

serdes-timing: SHELL := /bin/bash -o pipefail
serdes-timing: flow/serdes/mte_serdes_slow.lib flow/serdes/mte_serdes_fast.lib
	@$(serdes_netlist)
	@failed=""; for mode in func shift; do for corner in slow fast; do \
	  echo "serdes timing: $$mode at $$corner"; \
	  ( $(call serdes_session,$${mode},$${corner},flow/serdes/mte_serdes_$${corner}.lib,$(SERDES_OUT)) ) || failed="$$failed $$mode/$$corner"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "serdes timing FAILED in:$$failed"; exit 1; fi; \
	echo "serdes timing passed in func and shift at slow and fast"

# Show that a view with a late receive launch fails
serdes-timing-fault: SHELL := /bin/bash -o pipefail
serdes-timing-fault: tests/cases/serdes_late_launch.lib
	@$(serdes_netlist)
	@mkdir -p $(SERDES_OUT)/fault
	@if ( $(call serdes_session,func,slow,tests/cases/serdes_late_launch.lib,$(SERDES_OUT)/fault) ) > $(SERDES_OUT)/fault/run.log 2>&1; then \
	  echo "serdes timing fault: NOT caught, the late view passed"; exit 1; fi; \
	if ! grep -q "^FAIL: receive0 setup" $(SERDES_OUT)/fault/run.log || grep "^FAIL" $(SERDES_OUT)/fault/run.log | grep -vq receive; then \
	  tail -20 $(SERDES_OUT)/fault/run.log; echo "serdes timing fault: did not fail on the receive groups alone"; exit 1; fi; \
	grep "^receive0\|^FAIL: receive0\|^serdes_timing:" $(SERDES_OUT)/fault/run.log; \
	echo "serdes timing fault: caught"
