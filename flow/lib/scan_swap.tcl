# Swap registers for scan flops

# Run on the synthesized database, before the floorplan and its grid. The flow reads the
# constraints afresh at the floorplan, so exceptions find the new flops by name.
source flow/lib/scan.tcl
scan_swap
