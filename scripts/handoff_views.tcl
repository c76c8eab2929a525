# Timing model and abstract of the top at one corner

set database $::env(HANDOFF_DATABASE)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_VIEWS)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
puts "handoff_views: reading $database"
read_db $database

# Read the functional constraints without their port drivers
# write_timing_model would count a driver into every arc, and the top's electrical constraints
# set one on each input, so the command is set aside while the SDC is read.
set ::clock_tree_built 1
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
read_sdc flow/wexford_mte/func.sdc
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell

# Leave the derates to the reader, as the lane's views do
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Time the built clock trees with this corner's parasitics
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

# Write the model with the clock ports as ideal sources, so that its arcs hold the top's own tree
file mkdir $views
puts "handoff_views: writing the $corner model from $database"
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name wexford_mte_$corner $views/wexford_mte_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/wexford_mte.lef
  puts "handoff_views: wrote $views/wexford_mte.lef"
}
puts "handoff_views: wrote $views/wexford_mte_$corner.lib"
