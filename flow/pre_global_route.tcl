# the kit's fanout limit, which Liberty states but the repair here reads only from constraints
set_max_fanout 8 [current_design]

source $::env(BLOCK_FLOW_DIR)/sram_diodes.tcl
source $::env(BLOCK_FLOW_DIR)/global_route.tcl
