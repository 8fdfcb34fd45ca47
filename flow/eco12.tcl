set revision eco12
source $::env(BLOCK_FLOW_DIR)/eco2.tcl
