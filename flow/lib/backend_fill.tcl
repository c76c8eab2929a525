# Fill cells ahead of detailed routing

# Fill the rows before the router runs, so that its Metal1 meets the fill cells' rails as it will in the GDS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
