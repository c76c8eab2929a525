# Lane ECO

# Start from the routed database and sign-off's parasitics, with the flow's constraints
set eco_start build/mte_lane/final.odb
set eco_parasitics build/signoff/mte_lane/parasitics
set eco_sdc flow/mte_lane/flow.sdc
set eco_out build/mte_lane/eco
file mkdir $eco_out
source flow/lib/eco_round.tcl
