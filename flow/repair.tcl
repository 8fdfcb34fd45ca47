source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
set results $::env(RESULTS_DIR)

# corners
define_corners {*}$::env(REPAIR_CORNERS)
foreach corner $::env(REPAIR_CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $results/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(BLOCK_FLOW_DIR)/spef_corners.tcl
source $::env(BLOCK_FLOW_DIR)/reroute.tcl
set block [ord::get_db_block]

read_corner_spefs $results/5_3_fillcell.odb 5_4_repair_before

# The port budgets count from the register nearest the mean clock arrival, so the constraints
# are read afresh on the routed parasitics. The SDC that the router wrote keeps the register
# chosen on the tree's placement estimate. On r07 that gave the inputs from axi_a_rdata 0.29 ns
# more hold slack at the fast corner than sign-off's own choice, which hid their misses.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_max_fanout 8 [current_design]
foreach clock {clk_core clk_reg} {
  set key [lindex [array names ::clock_arrival::chosen $clock,*] 0]
  foreach corner $::env(REPAIR_CORNERS) {
    utl::info FLW 971 [format "repair: %s at the %s corner counts from %s, mean %.3f ns" $clock $corner \
      [string range $key [string length $clock,] end] [mean_clock_arrival $clock $corner]]
  }
}

proc report_state { label } {
  puts "repair $label"
  foreach corner $::env(REPAIR_CORNERS) {
    puts [format "repair %s %s: setup %.3f ns, hold %.3f ns" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}
proc cell_places { block } {
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $placed
}

proc changed_since { block placed } {
  set changed {}
  dict for {name now} [cell_places $block] {
    if { ![dict exists $placed $name] || [dict get $placed $name] ne $now } {
      lappend changed [$block findInst $name]
    }
  }
  return $changed
}

report_state before

set before [net_shapes $block]
set placed_before [cell_places $block]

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
utl::info FLW 961 "repair: [llength $held] clock cells held in place"

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock Metal4-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

proc centre_of { iterm } {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock pins
# Sign-off holds every register's clock pin to 150 ps of slew at the typical corner. A register
# that the tree left on a net whose driver stands far away (r07: u_fetch_b/base_read_data[16],
# 555 um from the buffer of its level-8 net, 353 ps) gets a buffer of its own beside its pin.
set clock_buffered 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] } {
    continue
  }
  if { [get_property $pin slew_max] <= $::env(REPAIR_CLOCK_SLEW) } {
    continue
  }
  lassign [centre_of $iterm] x y
  insert_buffer -buffer_cell $::env(REPAIR_CLOCK_BUFFER) -load_pins [list $pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name repair_clock_$clock_buffered -net_name repair_clock_net_$clock_buffered
  [$iterm getNet] setSigType CLOCK
  incr clock_buffered
}
utl::info FLW 967 [format "repair: %d register clock pins over %.3f ns of slew got a buffer" \
  $clock_buffered $::env(REPAIR_CLOCK_SLEW)]

repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)

# slew and capacitance
# The repair weighs a changed net by its estimated wire, which came under the extracted one, so it
# left pins over their limits in r06 and in a first try on r07 (SRAM outputs up to 78 fF against
# 64 fF, a flop's output at 329 fF against 300 fF, SRAM inputs up to 0.613 ns against 0.595 ns,
# each across a channel from its other end). Each driver still over a limit gets a buffer beside
# it that takes over all of its loads, and each load pin still over its slew limit a buffer
# beside it that drives it alone.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set report [sta::redirect_string_end]
set over {}
foreach line [split $report "\n"] {
  if { [regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name] } {
    dict set over $pin_name 1
  }
}
# SRAM inputs came out of the routing up to 0.01 ns over their 0.595 ns limit where they had
# been just under it, so they are taken from REPAIR_SRAM_SLEW. SRAM outputs likewise: in r10,
# u_lanes_b/u_palette_tt_1/u_macro/A_DOUT[16] drove a net that the repair left alone, a 210 um
# wire, and its capacitance rose past the 64 fF limit to 66.67 fF at sign-off once new wires ran
# beside it. The SRAM output cannot be resized, so every one over REPAIR_SRAM_CAP at a corner
# gets a buffer beside it.
set sram_outputs 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if { ![sta::is_clock $pin] && [get_property $pin slew_max] > $::env(REPAIR_SRAM_SLEW) } {
      dict set over [get_full_name $pin] 1
    }
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [$pin net]
    if { $net eq "NULL" } {
      continue
    }
    foreach corner $::env(REPAIR_CORNERS) {
      set scene [sta::find_scene $corner]
      if { $scene eq "NULL" } {
        error "repair: no timing scene for the corner $corner"
      }
      if { [$net capacitance $scene max] > $::env(REPAIR_SRAM_CAP) * 1e-12 } {
        dict set over [get_full_name $pin] 1
        incr sram_outputs
        break
      }
    }
  }
}
utl::info FLW 974 [format "repair: %d SRAM outputs drive over %.3f pF" $sram_outputs $::env(REPAIR_SRAM_CAP)]
set buffered 0
set done_nets {}
foreach pin_name [dict keys $over] {
  set pin [sta::find_pin $pin_name]
  set iterm [expr {$pin eq "NULL" ? "NULL" : [sta::sta_to_db_pin $pin]}]
  if { $iterm eq "NULL" } {
    utl::warn FLW 965 "repair: $pin_name over a limit is no cell pin"
    continue
  }
  lassign [centre_of $iterm] x y
  set place [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  if { [$iterm isOutputSignal] } {
    set net [$iterm getNet]
    if { [lsearch -exact $done_nets $net] >= 0 } {
      continue
    }
    lappend done_nets $net
    insert_buffer -buffer_cell $::env(REPAIR_BUFFER) -net [$pin net] -location $place \
      -buffer_name repair_cap_$buffered
  } else {
    insert_buffer -buffer_cell $::env(REPAIR_BUFFER) -load_pins [list $pin] -location $place \
      -buffer_name repair_cap_$buffered
  }
  incr buffered
}
utl::info FLW 966 "repair: $buffered pins over their slew or capacitance limit after repair each got a buffer"

# timing, with every corner loaded, so that hold is repaired at the typical corner too
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)
report_state repaired
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set rerouted_nets [take_out_changed_wires $block $before]
set rerouted [llength $rerouted_nets]
utl::info FLW 960 "repair: $rerouted nets rerouted"

set released [release_held_wires $block [changed_since $block $placed_before] $rerouted_nets \
  $::env(REPAIR_HELD_HALO)]
utl::info FLW 975 "repair: $released held clock nets lie over a changed cell or pin and are routed again"
global_route -end_incremental

route_around_trunk $block $::env(REPORTS_DIR)/5_4_repair_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect

write_db $results/5_route.odb
write_sdc -no_timestamp $results/5_route.sdc

# the flow's own figures on the repaired layout
read_corner_spefs $results/5_route.odb 5_4_repair_after
report_state after

# margins after routing
# The repair sizes its new nets on estimated wire, and once routed some came within a few
# percent of their limits (r24: the net of fanout31641 at 297 of 300 fF, an SRAM data input at
# 0.575 of 0.595 ns, both at the slow corner). The routed result is therefore repaired again on
# its own extraction, with the same margins, and what changed is routed again. The pins within
# the margin of their limits, and over their fanout limits, are found on the extraction itself
# (margin_pins.tcl) and each gets a buffer. repair_design is not run here: once the SPEF is read
# it weighs nets by wire load models (EST-0027), and in r28's second build it gave a new
# sg13g2_buf_1, fanout31840, a net of about 1 mm, which the antenna round then took to 12 loads
# and 0.308 of 0.3 pF at the slow corner. The rounds stop once one finds nothing. They look
# REPAIR_MARGIN_GUARD points inside the margin, since the finished layout's extraction reads a
# little more than the repair's (config.mk).
source $::env(BLOCK_FLOW_DIR)/margin_pins.tcl
set margin_fraction [expr {1 - ($::env(REPAIR_SLEW_MARGIN) + $::env(REPAIR_MARGIN_GUARD)) / 100.0}]
if { $::env(REPAIR_SLEW_MARGIN) != $::env(REPAIR_CAP_MARGIN) } {
  error "repair: margin_pins takes one margin, but slew has $::env(REPAIR_SLEW_MARGIN)% and capacitance $::env(REPAIR_CAP_MARGIN)%"
}
proc corner_spefs { stem } {
  return [concat {*}[lmap corner $::env(REPAIR_CORNERS) {
    list $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
  }]]
}
set margin_stem 5_4_repair_after
for { set round 0 } { $round < $::env(REPAIR_MARGIN_ROUNDS) } { incr round } {
  set pins [margin_pins $results/5_route.odb [corner_spefs $margin_stem] $margin_fraction \
    $::env(OBJECTS_DIR)/margin_pins_$round]
  report_margin_pins $pins "margin $round, before"
  set before [net_shapes $block]
  set placed_before [cell_places $block]
  foreach inst $held {
    $inst setPlacementStatus FIRM
  }
  remove_fillers
  global_route -start_incremental
  set sram_inputs 0
  foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if { ![sta::is_clock $pin] && [get_property $pin slew_max] > $::env(REPAIR_SRAM_SLEW) } {
        lassign [centre_of [sta::sta_to_db_pin $pin]] x y
        insert_buffer -buffer_cell $::env(REPAIR_BUFFER) -load_pins [list $pin] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name repair_margin_${round}_$sram_inputs
        incr sram_inputs
      }
    }
  }
  set margin_buffers [buffer_margin_pins $pins repair_margin_${round}_pin]
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set rerouted_nets [take_out_changed_wires $block $before]
  utl::info FLW 964 "repair margin round $round: $sram_inputs SRAM inputs buffered,\
    $margin_buffers buffers for pins within the margin, [llength $rerouted_nets] nets rerouted"
  if { $rerouted_nets eq {} } {
    break
  }
  set released [release_held_wires $block [changed_since $block $placed_before] $rerouted_nets \
    $::env(REPAIR_HELD_HALO)]
  utl::info FLW 802 "repair margin round $round: $released held clock nets lie over a changed cell\
    or pin and are routed again"
  set held_wires [save_held_wires $block]
  global_route -end_incremental
  set restored [restore_held_wires $held_wires]
  utl::info FLW 803 "repair margin round $round: [llength $restored] held clock wires that the\
    global router took out are laid back: $restored"
  route_around_trunk $block $::env(REPORTS_DIR)/5_4_repair_margin_${round}_drc.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $results/5_route.odb
  write_sdc -no_timestamp $results/5_route.sdc
  read_corner_spefs $results/5_route.odb 5_4_repair_margin_$round
  report_state "margin $round"
  set margin_stem 5_4_repair_margin_$round
}
# what is left within the margin, for the log; sign-off judges the full limits
if { $::env(REPAIR_MARGIN_ROUNDS) > 0 } {
  set left [margin_pins $results/5_route.odb [corner_spefs $margin_stem] $margin_fraction \
    $::env(OBJECTS_DIR)/margin_pins_after]
  report_margin_pins $left "after the margin rounds"
  if { [dict size $left] > 0 } {
    utl::warn FLW 805 "repair: [dict size $left] pins are within the margin of their limits, or over\
      their fanout limits, after $::env(REPAIR_MARGIN_ROUNDS) margin rounds"
  }
}
