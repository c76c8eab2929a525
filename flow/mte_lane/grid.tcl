# Lane power grid

# Connect cells and SRAMs to the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and TopMetal1 straps, with supply pins on TopMetal1 for the top to join from above
# Metal5 stays free for signals outside the SRAMs.
define_pdn_grid -name lane -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid lane -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid lane -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 12.0 -extend_to_boundary
add_pdn_connect -grid lane -layers {Metal1 TopMetal1}

# Cross the SRAMs' upright Metal4 supply pins with Metal5 straps
define_pdn_grid -macro -name sram -cells RM_IHPSG13_1P_512x64_c2_bm_bist -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
