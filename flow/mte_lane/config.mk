# Lane flow settings

export DESIGN_NAME = mte_lane
export DESIGN_NICKNAME = mte_lane
export PLATFORM = ihp-sg13g2
export WEXFORD_LEVEL = mte_lane
export WEXFORD_BUILD ?= build/mte_lane

# Netlist and constraints
export VERILOG_FILES = $(WEXFORD_BUILD)/synth.v
export SDC_FILE = flow/mte_lane/flow.sdc
export WEXFORD_SDC = flow/mte_lane/flow.sdc

# SRAM views at every corner
# The 512x64 Liberty gives A_DOUT a limit of 6.4e-14 pF, a unit slip for 64 fF that stops the
# resizer, so the flow reads a copy with 0.064 pF.
CELL_LIB_DIR = $(PLATFORM_HOME)/ihp-sg13g2/lib
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_VIEWS = $(WEXFORD_BUILD)/views
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast

# Synthesis
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Scan flops in place of registers, before the floorplan
export POST_SYNTH_TCL = flow/lib/scan_swap.tcl

# Floorplan sized from the synthesized cell area
include $(WEXFORD_BUILD)/size.mk
export MAKE_TRACKS = flow/lib/tracks.tcl
export FASTROUTE_TCL = flow/lib/route_layers.tcl
export PRE_GLOBAL_ROUTE_TCL = flow/mte_lane/route.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = flow/mte_lane/floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/lib/macros_fixed.tcl
export MACRO_PLACE_HALO = 4 4
export PDN_TCL = flow/mte_lane/grid.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/lib/scan_stitch.tcl
export DONT_BUFFER_PORTS = 0
export POST_RESIZE_TCL = flow/lib/place_repair.tcl
export POST_DETAIL_PLACE_TCL = flow/lib/supplies.tcl

# Share tie cells within 30 um, up to 8 pins each
export PRE_RESIZE_TCL = flow/lib/tie_share.tcl
export WEXFORD_TIE_DISTANCE = 30
export WEXFORD_TIE_FANOUT = 8

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/mte_lane/clock.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# Threads, pinned so that runs repeat
export NUM_CORES ?= 4
