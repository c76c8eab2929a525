# Top power grid

# Connect cells, SRAMs and lanes to the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails, TopMetal1 straps and the chip's TopMetal2 grid
# TopMetal2 lines stay 4 um wide, under the 5 um at which the kit's TM2.bR spacing applies.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 12.0 -extend_to_boundary
add_pdn_stripe -grid top -layer TopMetal2 -width 4.0 -pitch 40.0 -offset 10.0 -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Join each lane from above, through vias onto its TopMetal1 supply pins
define_pdn_grid -macro -name lanes -cells mte_lane -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# Cross the SRAMs' upright Metal4 supply pins with Metal5 straps
define_pdn_grid -macro -name srams -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch 10.0 -offset 5.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}
