# Lane global routing setup

source flow/lib/route_capacity.tcl

# Put a diode beside each gate that a lane input drives and beside each SRAM input (diodes.tcl)
source flow/lib/diodes.tcl
set block [ord::get_db_block]
set added [guard_diodes_add $block]
global_connect
detailed_placement
guard_diodes_report $block $added
check_placement
