source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# With several corners loaded, the fast model took the slow corner's clock-to-output and hid
# hold misses, so each corner is written in a session of its own.
set corner $::env(CORNERS)
set scenes [sta::scenes]
if { [llength $corner] != 1 || $scenes ne $corner } {
  error "view_timing: one corner per session, but CORNERS is {$corner} and the session has {$scenes}"
}
utl::info FLW 923 "view_timing: the session has the $scenes corner alone"

read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(VIEW_MODEL_SDC)
read_spef $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.spef
set_propagated_clock [all_clocks]
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
