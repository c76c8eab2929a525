# Constraints of one mode, written out whole

set database $::env(HANDOFF_DATABASE)
set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_SDC)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
puts "handoff_sdc: reading $database"
read_db $database

# Read the mode's constraints with the trees built, so that port budgets name their reference registers
set ::clock_tree_built 1
read_sdc flow/wexford_mte/$mode.sdc
file mkdir [file dirname $sdc]
write_sdc -no_timestamp $sdc
puts "handoff_sdc: wrote $sdc"
