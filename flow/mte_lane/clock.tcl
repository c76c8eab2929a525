# Lane clock tree follow-up

# Time port budgets against the built tree, then repair setup and hold
set ::clock_tree_built 1
read_sdc $::env(WEXFORD_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
