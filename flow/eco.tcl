source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_max_fanout 8 [current_design]

# parasitics from the sign-off extraction of the same database
foreach corner $::env(CORNERS) {
  set file [glob $::env(ECO_PARASITICS)/${corner}_*.spef]
  read_spef -corner $corner $file
}

proc report_state { label } {
  puts "eco $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}
report_state before

# pins and places of every net, to find the wires that the repair invalidates
proc net_shapes { block } {
  set shapes {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getName] {*}[[$iterm getInst] getLocation]
    }
    dict set shapes [$net getName] $pins
  }
  return $shapes
}
set before [net_shapes $block]

# The clock tree stays where it is, so that no clock net is laid again.
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      $inst setPlacementStatus FIRM
      lappend held $inst
      break
    }
  }
}
utl::info FLW 961 "eco: [llength $held] clock cells held in place"

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock Metal4-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Wires of changed nets are taken out, so that the router lays them again from new guides.
set after [net_shapes $block]
set rerouted 0
dict for {name pins} $after {
  if { [dict exists $before $name] && [dict get $before $name] eq $pins } {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 960 "eco: $rerouted nets rerouted"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for { set round 0 } { $round < 2 && [repair_antennas] } { incr round } {
  detailed_route {*}$route_args
}
check_antennas
if { ![design_is_routed] } {
  error "eco: unrouted nets remain"
}
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
