source $::env(BLOCK_FLOW_DIR)/spef_corners.tcl

set scale {}
foreach corner $::env(VIEW_CORNERS) {
  if { ![dict exists $::env(REPAIR_CAP_SCALE) $corner] } {
    error "view_spef: REPAIR_CAP_SCALE gives no scale for the $corner corner"
  }
  lappend scale $corner [dict get $::env(REPAIR_CAP_SCALE) $corner]
}

set nominal $::env(VIEW_WORK)/$::env(DESIGN_NAME).spef
spef_corners $::env(RESULTS_DIR)/6_final.odb $nominal $::env(VIEW_DIR)/$::env(DESIGN_NAME) $scale $::env(NUM_CORES)
file delete $nominal
