# Setup repair after placement

# Repair setup against ideal clocks, so that placement is judged on what the netlist can reach
# rather than on the first buffer trees of repair_design
estimate_parasitics -placement
repair_timing_helper -setup
