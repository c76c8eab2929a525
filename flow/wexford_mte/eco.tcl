# Top ECO

# Start from the routed database and sign-off's parasitics, with the flow's constraints
set eco_start build/wexford_mte/final.odb
set eco_parasitics build/signoff/wexford_mte/parasitics
set eco_sdc flow/wexford_mte/flow.sdc
set eco_out build/wexford_mte/eco
file mkdir $eco_out
source flow/lib/eco_round.tcl
