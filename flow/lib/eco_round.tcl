# One ECO round on a routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $eco_start
set ::clock_tree_built 1
read_sdc $eco_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the sign-off parasitics of each corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_parasitics/$corner.spef
}

# Keep every placed cell where it is, so that only new and resized cells move
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}

# Repair timing between incremental global routes
remove_fillers
global_route -start_incremental
repair_timing -setup_margin 0.0 -hold_margin 0.03
detailed_placement
foreach inst $placed { $inst setPlacementStatus PLACED }
global_route -end_incremental
detailed_route -output_drc $eco_out/eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
write_db $eco_out/eco.odb
