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
set block [ord::get_db_block]

# Extraction rewrites every wire and drops the router's patches, so each database is extracted
# in a session of its own and only the SPEF comes back. The slow and fast corners take the
# nominal capacitance scaled by REPAIR_CAP_SCALE through the SPEF's unit, as sign-off's do.
proc read_parasitics { odb stem } {
  set nominal $::env(RESULTS_DIR)/$stem.spef
  file delete $nominal
  exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) >@ stdout 2>@ stderr << [join [list \
    [list read_db $odb] \
    "define_process_corner -ext_model_index 0 X" \
    [list extract_parasitics -ext_model_file $::env(RCX_RULES)] \
    [list write_spef $nominal]] "\n"]
  foreach corner $::env(REPAIR_CORNERS) {
    set file $::env(RESULTS_DIR)/${stem}_$corner.spef
    set in [open $nominal]
    set out [open $file w]
    while { [gets $in line] >= 0 && ![regexp {^\*C_UNIT 1 PF$} $line] } {
      puts $out $line
    }
    if { [eof $in] } {
      error "repair: $nominal has no *C_UNIT 1 PF line"
    }
    puts $out "*C_UNIT [dict get $::env(REPAIR_CAP_SCALE) $corner] PF"
    fcopy $in $out
    close $in
    close $out
    read_spef -corner $corner $file
  }
}
read_parasitics $results/5_3_fillcell.odb 5_4_repair_before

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
report_state before

# pins, cells and places of every net, to find the wires that the repair invalidates
proc net_shapes { block } {
  set shapes {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$iterm getName] [[$inst getMaster] getName] {*}[$inst getLocation]
    }
    dict set shapes [$net getName] $pins
  }
  return $shapes
}
set before [net_shapes $block]
set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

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
utl::info FLW 960 "repair: $rerouted nets rerouted"

# Metal1 and Metal2 boxes of a wire, each segment widened by the rule's half width and spacing
proc low_wire_boxes { wire halo } {
  set boxes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  set points {}
  while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    switch $op {
      0 {
        set layer [[$decoder getLayer] getName]
        set last {}
      }
      1 - 2 {
        # a branch starts at an earlier point of the wire
        set layer [[$decoder getLayer] getName]
        set jct [$decoder getJunctionValue]
        set last [expr {[dict exists $points $jct] ? [dict get $points $jct] : {}}]
      }
      4 - 5 {
        set point [lrange [expr {$op == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        dict set points [$decoder getJunctionId] $point
        if { $last eq "" } {
          set last $point
        }
        if { $layer in {Metal1 Metal2} } {
          lassign $last x0 y0
          lassign $point x1 y1
          lappend boxes [list [expr {min($x0, $x1) - $halo}] [expr {min($y0, $y1) - $halo}] \
            [expr {max($x0, $x1) + $halo}] [expr {max($y0, $y1) + $halo}]]
        }
        set last $point
      }
      6 - 7 {
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        dict set points [$decoder getJunctionId] $last
        if { $last ne "" && ($bottom in {Metal1 Metal2} || $top in {Metal1 Metal2}) } {
          lassign $last x y
          lappend boxes [list [expr {$x - $halo}] [expr {$y - $halo}] [expr {$x + $halo}] [expr {$y + $halo}]]
        }
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      }
    }
  }
  return $boxes
}

# A held clock wire stays only where no changed cell or rerouted pin lies under it. In r10 the
# repair resized u_reg_port/_109_ (nor4_1 to nor4_2), which put its pin B under the held Metal2
# wire of clknet_2_2__leaf_clk_reg_regs; the router reached the pin through that wire without
# reporting it, and sign-off found the short. Such a clock net is routed again from new guides,
# with its rule.
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $placed_before $name] &&
       [dict get $placed_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    continue
  }
  set box [$inst getBBox]
  lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
dict for {name pins} $after {
  if { [dict exists $before $name] && [dict get $before $name] eq $pins } {
    continue
  }
  foreach iterm [[$block findNet $name] getITerms] {
    set box [$iterm getBBox]
    lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set bin_size 20000
set bins {}
foreach box $changed_boxes {
  lassign $box x0 y0 x1 y1
  for { set i [expr {$x0 / $bin_size}] } { $i <= $x1 / $bin_size } { incr i } {
    for { set j [expr {$y0 / $bin_size}] } { $j <= $y1 / $bin_size } { incr j } {
      dict lappend bins $i,$j $box
    }
  }
}
set halo [expr {[ord::microns_to_dbu $::env(REPAIR_HELD_HALO)]}]
set released 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] eq "NULL" || [set wire [$net getWire]] eq "NULL" } {
    continue
  }
  set hit 0
  foreach wbox [low_wire_boxes $wire $halo] {
    lassign $wbox wx0 wy0 wx1 wy1
    for { set i [expr {$wx0 / $bin_size}] } { !$hit && $i <= $wx1 / $bin_size } { incr i } {
      for { set j [expr {$wy0 / $bin_size}] } { !$hit && $j <= $wy1 / $bin_size } { incr j } {
        if { ![dict exists $bins $i,$j] } {
          continue
        }
        foreach box [dict get $bins $i,$j] {
          lassign $box x0 y0 x1 y1
          if { $x0 < $wx1 && $wx0 < $x1 && $y0 < $wy1 && $wy0 < $y1 } {
            set hit 1
            break
          }
        }
      }
    }
    if { $hit } {
      break
    }
  }
  if { $hit } {
    odb::dbWire_destroy $wire
    incr released
  }
}
utl::info FLW 975 "repair: $released held clock nets lie over a changed cell or pin and are routed again"
global_route -end_incremental

# The clock trunk keeps its wires. In r06 and in a first try on r07 the router ripped parts of
# the trunk's wide wires while clearing the new cells and left two trunk nets open, without a
# violation to show for it. The router never rips a net whose wire is FIXED, so the trunk's
# wires are written again as FIXED for the routing and as ROUTED after it, each op the same.
proc recode_wire { net type } {
  set wire [$net getWire]
  set ops {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    switch $op {
      0 { lappend ops [list path [$decoder getLayer]] }
      1 { lappend ops [list junction [$decoder getJunctionValue]] }
      2 { lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer]] }
      3 { lappend ops [list vwire [$decoder getJunctionValue] [$decoder getLayer]] }
      4 { lappend ops [list point {*}[$decoder getPoint]] }
      5 { lappend ops [list point {*}[$decoder getPoint_ext]] }
      6 { lappend ops [list via [$decoder getVia]] }
      7 { lappend ops [list tech_via [$decoder getTechVia]] }
      8 {
        # a rect's four offsets are the data of its op and the three after it
        set index [$decoder getJunctionId]
        lappend ops [list rect {*}[lmap step {0 1 2 3} { $wire getData [expr {$index + $step}] }]]
      }
      9 { lappend ops [list iterm [$decoder getITerm]] }
      10 { lappend ops [list bterm [$decoder getBTerm]] }
      11 { lset ops end [linsert [lindex $ops end] end [$decoder getRule]] }
      default { error "repair: wire opcode $op of [$net getName] is not handled" }
    }
  }
  odb::dbWire_destroy $wire
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach entry $ops {
    set rest [lassign $entry kind]
    switch $kind {
      path { $encoder newPath [lindex $rest 0] $type {*}[lrange $rest 1 end] }
      junction { $encoder newPath [lindex $rest 0] $type {*}[lrange $rest 1 end] }
      short { $encoder newPathShort [lindex $rest 0] [lindex $rest 1] $type {*}[lrange $rest 2 end] }
      vwire { $encoder newPathVirtualWire [lindex $rest 0] [lindex $rest 1] $type {*}[lrange $rest 2 end] }
      point { $encoder addPoint {*}$rest }
      via { $encoder addVia {*}$rest }
      tech_via { $encoder addTechVia {*}$rest }
      rect { $encoder addRect {*}$rest }
      iterm { $encoder addITerm {*}$rest }
      bterm { $encoder addBTerm {*}$rest }
    }
  }
  $encoder end
}

set trunk {}
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL" } {
    recode_wire $net FIXED
    lappend trunk $net
  }
}
utl::info FLW 969 "repair: [llength $trunk] trunk nets keep their wires"

# routing and antennas
# repair_antennas answers true after a round that found nothing, so the rounds stop on the
# checker's own count.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set round 0
while { [set antennas [check_antennas]] > 0 } {
  if { $round == $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    utl::warn FLW 972 "repair: $antennas antenna violations left after $round rounds"
    break
  }
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
utl::info FLW 973 "repair: $round antenna rounds"

foreach net $trunk {
  recode_wire $net ROUTED
}
if { ![design_is_routed] } {
  error "repair: unrouted nets remain"
}
filler_placement $::env(FILL_CELLS)
global_connect

write_db $results/5_route.odb
write_sdc -no_timestamp $results/5_route.sdc

# the flow's own figures on the repaired layout
read_parasitics $results/5_route.odb 5_4_repair_after
report_state after
