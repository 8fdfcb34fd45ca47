source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.spef
}

# The port budgets count from the register nearest the mean clock arrival at every corner
# loaded, so the constraints are read on the extracted parasitics with the tree built.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_SDC_OUT)

# model constraints
# The timing models are written without the board's driver, because write_timing_model
# counts the clock port's driving cell into every arc.
set in [open $::env(VIEW_SDC_OUT)]
set out [open $::env(VIEW_MODEL_SDC) w]
set dropped 0
while { [gets $in line] >= 0 } {
  if { [regexp {^set_driving_cell\s.*[^\\]$} $line] } {
    incr dropped
  } elseif { [string first set_driving_cell $line] >= 0 } {
    error "view_sdc: $::env(VIEW_SDC_OUT) has a driving cell in a form that is not removed: $line"
  } else {
    puts $out $line
  }
}
close $in
close $out
utl::info FLW 921 "view_sdc: $dropped driving cells left out of $::env(VIEW_MODEL_SDC)"
