# Stitch scan chains after global placement

source flow/lib/scan.tcl
source flow/$::env(WEXFORD_LEVEL)/setup.tcl
scan_stitch $scan_chains
