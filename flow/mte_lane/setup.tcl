# Lane setup

set design mte_lane
set platform_dir $::env(PLATFORM_DIR)
set clock_period_ps 7999

# Design files from the design description
set description [open designs/mte_lane.json]
set text [read $description]
close $description
regexp {"files":\s*\[([^\]]*)\]} $text -> file_list
set rtl_files [regsub -all {[",\s]+} [string trim $file_list] " "]
if {[info exists ::env(LANE_RTL_FILES)]} { set rtl_files $::env(LANE_RTL_FILES) }

# SRAM views
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macro_libs [list $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]

# Cells kept out of synthesis
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*}

# Scan chains by clock: two on rx_clk, two on core_clk
set scan_chains {rx_clk {0 1} core_clk {2 3}}
