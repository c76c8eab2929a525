# Own layout checks: idle power, TopMetal2 spacing, utilization and the strict antenna check

OWN_LAYOUT_DIR = build/own_layout
OWN_LAYOUT_THREADS ?= 2
OWN_LAYOUT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: idle-power idle-power-rehearsal tm2-spacing tm2-spacing-lane tm2-spacing-top utilization own-layout-faults \
  antenna-strict antenna-strict-lane antenna-strict-top antenna-strict-faults

# Idle power: each level as it is signed off, in a folder named after the top's database
POWER_LABEL ?= $(notdir $(TOP_SIGNED))
POWER_TOP_ODB ?= $(TOP_SIGNED).odb
POWER_TOP_SPEF ?= $(TOP_SIGNED).spef
POWER_LANE_ODB ?= $(LANE_SIGNED).odb
POWER_LANE_SPEF ?= $(LANE_SIGNED).spef
POWER_OPTIONS ?=
POWER_LIBS = $(OWN_LAYOUT_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_CORNER.lib \
  $(OWN_LAYOUT_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_CORNER.lib \
  $(OWN_LAYOUT_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_CORNER.lib
POWER_ESTIMATE_LIBS = $(subst CORNER,typ_1p20V_25C,$(POWER_LIBS)) build/mte_lane/views/mte_lane_typ.lib
POWER_MODELS = $(filter $(OWN_LAYOUT_KIT)/sg13g2_sram/%,$(BENCH_TOP_KIT))

# Simulate the bench's workload and idle runs on both netlists, then compare their power
POWER_COMMAND = $(PYTHON) scripts/idle_power.py --lane-odb $(POWER_LANE_ODB) --lane-spef $(POWER_LANE_SPEF) \
  --rtl-sim $(BENCH_TOP_DIR)/obj/sim --sdc flow/wexford_mte/electrical.sdc --lane-sdc flow/mte_lane/electrical.sdc \
  --estimate-sdc flow/wexford_mte/func.sdc \
  --platform $(FLOW_HOME)/platforms/ihp-sg13g2 --libs $(POWER_LIBS) --estimate-libs $(POWER_ESTIMATE_LIBS) \
  --models $(POWER_MODELS) --threads $(OWN_LAYOUT_THREADS)

idle-power: bench-top-build
	$(POWER_COMMAND) --label $(POWER_LABEL) --out $(OWN_LAYOUT_DIR)/$(POWER_LABEL) \
	  --top-odb $(POWER_TOP_ODB) --top-spef $(POWER_TOP_SPEF) $(POWER_OPTIONS)

# Rehearse on the placed top with estimated parasitics, and on one lane alone
idle-power-rehearsal:
	$(MAKE) --no-print-directory idle-power POWER_LABEL=rehearsal POWER_TOP_ODB=build/wexford_mte/placed.odb \
	  POWER_TOP_SPEF=estimate POWER_OPTIONS="--lane-alone u_lane0 $(POWER_OPTIONS)"

# TopMetal2 spacing: lanes carry none, the top's grid must
tm2-spacing: tm2-spacing-lane tm2-spacing-top

tm2-spacing-lane:
	$(PYTHON_EXE) scripts/tm2_spacing.py build/mte_lane/eco.gds

tm2-spacing-top:
	$(PYTHON_EXE) scripts/tm2_spacing.py --require-shapes $(TOP_SIGNED).gds

# Utilization of both levels at the start and after routing
utilization:
	$(OPENROAD_PYTHON) scripts/utilization.py \
	  mte_lane build/mte_lane/floorplan.odb build/mte_lane/eco.odb \
	  wexford_mte build/wexford_mte/floorplan.odb $(TOP_SIGNED).odb

# Antenna ratios on each level's GDS read flat, SRAMs and lanes included, with a diode or driver
# counted only from the metal that joins it (scripts/antenna_strict.py; over half an hour at the top)
ANTENNA_THREADS = 4
antenna-strict: antenna-strict-lane antenna-strict-top

# Each run names the cells under its markers (scripts/antenna_names.tcl) before it passes on its verdict
antenna_run = status=0; $(PYTHON_EXE) scripts/antenna_strict.py $(1).gds --top $(2) --out $(OWN_LAYOUT_DIR)/$(3) \
  --threads $(ANTENNA_THREADS) || status=$$?; \
  if [ -s $(OWN_LAYOUT_DIR)/$(3)/gates.txt ]; then WEXFORD_DATABASE=$(1).odb WEXFORD_GATES=$(OWN_LAYOUT_DIR)/$(3)/gates.txt \
    $(4) openroad -no_init -exit scripts/antenna_names.tcl 2>&1 | grep "^antenna names:" || status=1; fi; exit $$status

antenna-strict-lane:
	@$(call antenna_run,$(LANE_SIGNED),mte_lane,antenna_lane,)

antenna-strict-top:
	@$(call antenna_run,$(TOP_SIGNED),wexford_mte,antenna_top,WEXFORD_LANE_DATABASE=$(LANE_SIGNED).odb)

# Each check must fail on its fault

# The strict antenna check on generated layouts: no diode, and a diode joined only by Metal3, must
# fail; a diode joined on Metal1 must pass. These need no database.
antenna-strict-faults:
	@mkdir -p $(OWN_LAYOUT_FAULTS)
	@for case in bare high; do \
	  echo "fault: a gate under a long Metal2 wire, diode: $$case"; \
	  $(PYTHON_EXE) tests/faults/antenna_wire.py $$case $(OWN_LAYOUT_FAULTS)/antenna_$$case.gds || exit 1; \
	  if $(PYTHON_EXE) scripts/antenna_strict.py $(OWN_LAYOUT_FAULTS)/antenna_$$case.gds --top antenna_$$case \
	    --out $(OWN_LAYOUT_FAULTS)/antenna_$$case | tee $(OWN_LAYOUT_FAULTS)/antenna_$$case.log \
	    | grep "FAIL 1 gates over a limit"; then echo "antenna fault $$case: caught"; \
	  else echo "antenna fault $$case: MISSED"; exit 1; fi; \
	done
	@echo "control: the same gate with a diode joined on Metal1 passes"
	$(PYTHON_EXE) tests/faults/antenna_wire.py guarded $(OWN_LAYOUT_FAULTS)/antenna_guarded.gds
	$(PYTHON_EXE) scripts/antenna_strict.py $(OWN_LAYOUT_FAULTS)/antenna_guarded.gds --top antenna_guarded \
	  --out $(OWN_LAYOUT_FAULTS)/antenna_guarded

OWN_LAYOUT_FAULTS = $(OWN_LAYOUT_DIR)/faults

# The idle-power faults start from the activity of make idle-power on the same databases, so that
# the fault is the only thing wrong with their input.
OWN_LAYOUT_ACTIVITY = $(OWN_LAYOUT_DIR)/$(POWER_LABEL)/workload.activity $(OWN_LAYOUT_DIR)/$(POWER_LABEL)/idle.activity

own-layout-faults: antenna-strict-faults
	@mkdir -p $(OWN_LAYOUT_FAULTS)
	@echo "fault: TopMetal2 lines too close"
	$(PYTHON_EXE) tests/faults/tm2_close_lines.py $(OWN_LAYOUT_FAULTS)/tm2_close_lines.gds
	@if $(PYTHON_EXE) scripts/tm2_spacing.py $(OWN_LAYOUT_FAULTS)/tm2_close_lines.gds | tee $(OWN_LAYOUT_FAULTS)/tm2.log \
	  | grep "2 places under"; then echo "tm2 fault: caught"; else echo "tm2 fault: MISSED"; exit 1; fi
	@echo "fault: a level that must carry TopMetal2 has none"
	@if $(PYTHON_EXE) scripts/tm2_spacing.py --require-shapes build/mte_lane/final.gds \
	  | grep "FAIL no TopMetal2 shapes"; then echo "empty tm2 fault: caught"; else echo "empty tm2 fault: MISSED"; exit 1; fi
	@echo "fault: half of the lane's cells removed before the start"
	$(OPENROAD_PYTHON) tests/faults/drop_cells.py build/mte_lane/floorplan.odb $(OWN_LAYOUT_FAULTS)/sparse.odb
	@if $(OPENROAD_PYTHON) scripts/utilization.py mte_lane $(OWN_LAYOUT_FAULTS)/sparse.odb build/mte_lane/final.odb \
	  | grep "FAIL mte_lane starts at"; then echo "utilization fault: caught"; else echo "utilization fault: MISSED"; exit 1; fi
	@echo "fault: idle activity taken from the workload"
	$(PYTHON) tests/faults/idle_activity.py busy $(OWN_LAYOUT_ACTIVITY) $(OWN_LAYOUT_FAULTS)/busy_idle.activity
	@if $(POWER_COMMAND) --label fault_busy --out $(OWN_LAYOUT_FAULTS)/busy --top-odb $(POWER_TOP_ODB) --top-spef $(POWER_TOP_SPEF) \
	  --corners slow --activity $(word 1,$(OWN_LAYOUT_ACTIVITY)) $(OWN_LAYOUT_FAULTS)/busy_idle.activity | tee $(OWN_LAYOUT_FAULTS)/busy.log \
	  | grep "MISSES"; then echo "idle power fault: caught"; else echo "idle power fault: MISSED"; exit 1; fi
	@echo "fault: idle activity under another scope"
	$(PYTHON) tests/faults/idle_activity.py scope $(OWN_LAYOUT_ACTIVITY) $(OWN_LAYOUT_FAULTS)/scope_idle.activity
	@if $(POWER_COMMAND) --label fault_scope --out $(OWN_LAYOUT_FAULTS)/scope --top-odb $(POWER_TOP_ODB) --top-spef $(POWER_TOP_SPEF) \
	  --corners slow --activity $(word 1,$(OWN_LAYOUT_ACTIVITY)) $(OWN_LAYOUT_FAULTS)/scope_idle.activity | tee $(OWN_LAYOUT_FAULTS)/scope.log \
	  | grep "pins, under"; then echo "annotation fault: caught"; else echo "annotation fault: MISSED"; exit 1; fi
	@echo "fault: the top read with the lane's parasitics"
	@if $(POWER_COMMAND) --label fault_spef --out $(OWN_LAYOUT_FAULTS)/spef --top-odb $(POWER_TOP_ODB) --top-spef $(POWER_LANE_SPEF) \
	  --corners slow --activity $(OWN_LAYOUT_ACTIVITY) | tee $(OWN_LAYOUT_FAULTS)/spef.log \
	  | grep "warnings, the first"; then echo "parasitics fault: caught"; else echo "parasitics fault: MISSED"; exit 1; fi
	@echo "fault: an out folder holding the netlist of another database of the same name"
	@rm -rf $(OWN_LAYOUT_FAULTS)/stale
	@if $(PYTHON) tests/faults/stale_power_folder.py build/mte_lane/floorplan.odb $(OWN_LAYOUT_FAULTS)/sparse.odb \
	  $(OWN_LAYOUT_FAULTS)/stale | tee $(OWN_LAYOUT_FAULTS)/stale.log \
	  | grep "written again"; then echo "stale folder fault: caught"; else echo "stale folder fault: MISSED"; exit 1; fi
