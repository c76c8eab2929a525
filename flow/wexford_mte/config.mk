# Top flow settings

export DESIGN_NAME = wexford_mte
export DESIGN_NICKNAME = wexford_mte
export PLATFORM = ihp-sg13g2
export WEXFORD_LEVEL = wexford_mte
export WEXFORD_BUILD ?= build/wexford_mte

# Netlist and constraints
export VERILOG_FILES = $(WEXFORD_BUILD)/synth.v
export SDC_FILE = flow/wexford_mte/flow.sdc
export WEXFORD_SDC = flow/wexford_mte/flow.sdc

# SRAM and lane views at every corner
# The 512x64 Liberty gives A_DOUT a limit of 6.4e-14 pF, a unit slip for 64 fF that stops the
# resizer, so the flow reads a copy with 0.064 pF.
CELL_LIB_DIR = $(PLATFORM_HOME)/ihp-sg13g2/lib
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_VIEWS = $(WEXFORD_BUILD)/views
LANE_VIEWS ?= build/mte_lane/views
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(LANE_VIEWS)/mte_lane.lef
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_VIEWS)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib $(LANE_VIEWS)/mte_lane_slow.lib
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $(SRAM_VIEWS)/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib $(LANE_VIEWS)/mte_lane_fast.lib
export TYP_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(SRAM_VIEWS)/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib $(LANE_VIEWS)/mte_lane_typ.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast

# Synthesis
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Scan flops in place of registers, before the floorplan
export POST_SYNTH_TCL = flow/lib/scan_swap.tcl

# Floorplan sized from the synthesized cell area and the lanes' outline
include $(WEXFORD_BUILD)/size.mk
export MAKE_TRACKS = flow/lib/tracks.tcl
# Wire parasitics fitted to sign-off's extraction, for every estimate of the top's stages
export LAYER_PARASITICS_FILE = flow/wexford_mte/set_rc.tcl
export FASTROUTE_TCL = flow/lib/route_layers.tcl
export PRE_GLOBAL_ROUTE_TCL = flow/wexford_mte/route.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = flow/wexford_mte/floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/lib/macros_fixed.tcl
export MACRO_PLACE_HALO = 4 4
export PDN_TCL = flow/wexford_mte/grid.tcl

# Placement
# Spread the cells at a density of 0.45, without routability mode
# At 0.60 the cells stood in a dense block in the centre of the strip and left its ends empty.
# Routability mode inflated cells against the lanes' blocked layers and spread logic cones over the
# 3.8 mm strip: setup fell to -2.15 ns at placement, and global routing overflowed more, not less.
export PLACE_DENSITY = 0.45
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/lib/scan_stitch.tcl
export POST_RESIZE_TCL = flow/lib/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = flow/wexford_mte/channel.tcl
export POST_DETAIL_PLACE_TCL = flow/lib/supplies.tcl

# Let buffers that the resizer dropped over a lane travel to the rows beside it
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 1500}

# Share tie cells within 30 um, up to 8 pins each
export PRE_RESIZE_TCL = flow/lib/tie_share.tcl
export WEXFORD_TIE_DISTANCE = 30
export WEXFORD_TIE_FANOUT = 8

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/wexford_mte/clock.tcl
# Hold margin of 0.08 ns: top-15, repaired to 0.05 ns at global routing, read -0.252 ns slow and
# -0.171 ns fast at sign-off on the lanes' core_clk outputs (sack_*), most of it from the
# parasitics that the platform's figures understated (see set_rc.tcl).
export HOLD_SLACK_MARGIN = 0.08

# Repair slew and capacitance to 80% of the limits
# top-16, repaired to the limits on its estimates, missed sign-off's 300 fF on 21 drivers (up to
# 357 fF) and its 2.507 ns slew on x1 gates driving lane inputs 0.5 mm away (up to 3.02 ns).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0.0

# Threads, pinned so that runs repeat
export NUM_CORES ?= 4
