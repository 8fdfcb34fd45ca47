# Every cell of the base is LOCKED while the ECO's cells are legalised, and PLACED again after,
# so that only the ECO's cells move.
proc legalise { keep } {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $keep $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# The router can stop with DRT-1231 on a pin of a net that the ECO left alone (first tries of
# this script with the antenna repair at global route: place26051/X in eco2, the scan input of
# u_signature_b/tt_state[17] in eco1). Such a net loses its wire and is routed again, as are
# the others, for at most two more tries.
proc route_with_access { block report } {
  for { set try 0 } { 1 } { incr try } {
    utl::teeStringBegin
    set failed [catch { route_around_trunk $block $report } message]
    set log [utl::teeStringEnd]
    if { !$failed } {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if { $try == 2 || $pins eq {} } {
      error $message
    }
    foreach {all pin} $pins {
      set iterm [$block findITerm $pin]
      if { $iterm eq "NULL" } {
        set iterm [$block findITerm [string map {\\ {}} $pin]]
      }
      if { $iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" } {
        error "eco: $pin, which has no access point, is not found"
      }
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      utl::info FLW 915 "eco: [$net getName] is routed again for the access to $pin"
    }
  }
}

# antenna diodes
# A net that the ECO routes again is laid anew from end to end. Long ones broke the antenna
# rules after routing (eco2 on the base in r15: its address taps rerouted the palette address
# nets, which took 26 diodes in three rounds of repair, and two violations stayed on eco1's
# database in r17). Each gate on a rerouted net over DIODE_LENGTH um of half perimeter gets a
# diode beside it before routing, unless a diode of the net already stands within DIODE_REACH.
set diode_length 400
set diode_reach 20
set eco_diodes 0
proc changed_nets { before } {
  set nets {}
  dict for {name pins} [net_shapes [ord::get_db_block]] {
    if { ![dict exists $before $name] || [dict get $before $name] ne $pins } {
      lappend nets [[ord::get_db_block] findNet $name]
    }
  }
  return $nets
}

proc add_diodes { nets } {
  set master [[ord::get_db] findMaster $::env(SRAM_DIODE_CELL)]
  set reach [ord::microns_to_dbu $::diode_reach]
  foreach net $nets {
    if { [ord::dbu_to_microns [half_perimeter $net]] <= $::diode_length } {
      continue
    }
    set diodes {}
    set gates {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$inst getMaster] eq $master } {
        lappend diodes [centre $inst]
      } elseif { [$iterm isInputSignal] && ![[$inst getMaster] isBlock] } {
        lappend gates $inst
      }
    }
    foreach gate $gates {
      set here [centre $gate]
      if { [lsearch -exact [lmap diode $diodes { expr {[distance $here $diode] <= $reach} }] 1] >= 0 } {
        continue
      }
      set diode [odb::dbInst_create [ord::get_db_block] $master ${::revision}_diode_$::eco_diodes]
      $diode setLocation {*}[$gate getLocation]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      lappend diodes $here
      incr ::eco_diodes
    }
  }
  utl::info FLW 916 "eco: $::eco_diodes antenna diodes beside gates of long rerouted nets"
}

proc global_route_changes { before cells } {
  set nets [take_out_changed_wires [ord::get_db_block] $before]
  set released [release_held_wires [ord::get_db_block] $cells $nets $::env(REPAIR_HELD_HALO)]
  utl::info FLW 976 "eco: [llength $nets] nets routed again, and $released held clock nets that lie over a changed cell or pin"
  # as in the repair's margin rounds: in eco2's second round after routing on r38's base the
  # global router took out the wire of clknet_7_6__leaf_clk_core_regs, and the build stopped
  # with unrouted nets
  set held_wires [save_held_wires [ord::get_db_block]]
  global_route -end_incremental
  set restored [restore_held_wires $held_wires]
  utl::info FLW 813 "eco: [llength $restored] held clock wires that the global router took out are laid back: $restored"
  return [llength $nets]
}

proc detail_route_changes { } {
  route_with_access [ord::get_db_block] $::env(REPORTS_DIR)/${::revision}_drc.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $::results/6_1_fill.odb
  write_sdc -no_timestamp $::results/6_1_fill.sdc
}

proc route_changes { before cells } {
  set count [global_route_changes $before $cells]
  detail_route_changes
  return $count
}

# global-route parasitics
# estimate_parasitics drops every parasitic that it does not make itself, and in this session
# it makes them only for the nets that the incremental route has laid. The start's extraction
# is therefore read again for the rest, and the estimate goes over it for those nets, with the
# capacitance scaled at each corner as the extraction's is.
proc read_global_route_parasitics { } {
  set stem $::results/${::revision}_grt
  estimate_parasitics -global_routing -spef_file $stem.spef
  foreach corner $::env(REPAIR_CORNERS) {
    read_spef -corner $corner $::results/${::revision}_before_$corner.spef
    set file [expr {[llength $::env(REPAIR_CORNERS)] > 1 ? "${stem}_$corner.spef" : "$stem.spef"}]
    set in [open $file]
    set text [read $in]
    close $in
    set factor [dict get $::env(REPAIR_CAP_SCALE) $corner]
    if { ![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" text] } {
      error "eco: $file has no *C_UNIT 1 PF line"
    }
    set out [open ${stem}_${corner}_scaled.spef w]
    puts -nonewline $out $text
    close $out
    read_spef -name $corner -corner $corner ${stem}_${corner}_scaled.spef
  }
}

proc changed_cells { } {
  set cells [eco_cells]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name $inst]
    if { [dict exists $::before_places $name] && [dict get $::before_places $name] ne [$inst getLocation] } {
      lappend cells $inst
    }
  }
  return $cells
}

add_diodes [changed_nets $before]
legalise [eco_cells]

# sizing on the global route
# The changed nets are routed globally, and the ECO's cells are sized on that route with the
# global route's margins. Cells that change are legalised and routed globally again, for at
# most three rounds, before the detailed router runs.
set grt_rounds 0
while { 1 } {
  set rerouted [global_route_changes $before [changed_cells]]
  read_global_route_parasitics
  report_eco_paths [expr {$grt_rounds == 0 ? "global route" : "global route after round $grt_rounds"}]
  if { $grt_rounds == 3 } {
    set left [lmap inst [eco_cells] {
      expr {[misses $inst $::env(SLEW_MARGIN) $::env(CAP_MARGIN) $::env(SETUP_SLACK_MARGIN)] ? [plain_name $inst] : [continue]}
    }]
    if { $left ne {} } {
      utl::warn FLW 914 "eco: [llength $left] cells miss the global route's margins after $grt_rounds rounds: $left"
    }
    break
  }
  global_route -start_incremental
  set before_round [net_shapes $block]
  set resized [size_eco_cells $::env(SLEW_MARGIN) $::env(CAP_MARGIN) $::env(SETUP_SLACK_MARGIN)]
  if { $resized eq {} } {
    global_route -end_incremental
    break
  }
  incr grt_rounds
  set diodes_before [eco_cells]
  add_diodes [changed_nets $before_round]
  set resized [concat $resized [lmap inst [eco_cells] { expr {[lsearch -exact $diodes_before $inst] < 0 ? $inst : [continue]} }]]
  legalise $resized
}
utl::info FLW 906 "eco: $grt_rounds rounds of sizing at global route"
detail_route_changes

# sizing on the extraction
# The routed result is extracted and checked in a session of its own (flow/eco_check.tcl). A cell
# of the ECO that misses the global route's margins takes its next drive, and is legalised and
# routed again, for at most two rounds.
set out [open $results/${revision}_base_names.txt w]
puts $out [join [dict keys $base_names] "\n"]
close $out
proc check_routed { label } {
  set stem $::results/${::revision}_after
  read_corner_spefs $::results/6_1_fill.odb ${::revision}_after
  set misses_file $::results/${::revision}_misses.txt
  file delete $misses_file
  exec env ECO_CHECK_ODB=$::results/6_1_fill.odb ECO_CHECK_SPEF=$stem ECO_CHECK_LABEL=$label \
    ECO_CHECK_BASE=$::results/${::revision}_base_names.txt ECO_CHECK_MISSES=$misses_file \
    openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) $::env(BLOCK_FLOW_DIR)/eco_check.tcl \
    >@ stdout 2>@ stderr
  if { ![file exists $misses_file] } {
    error "eco: the routed check wrote no $misses_file"
  }
  set in [open $misses_file]
  set misses [split [string trim [read $in]] "\n"]
  close $in
  return $misses
}

# margins of the base's nets
# The ECO adds loads to nets of the base and routes some of them again, which can bring a pin of
# the base within the repair's margin of its limits (r29: u_signature_b/u_queue/u_macro/A_DOUT[38]
# at 86.9% of its capacitance limit at the slow corner on eco1 and eco12, in the project's margin
# report). The routed result is therefore searched as the repair searches the base
# (margin_pins.tcl, with the repair's margin and its guard), and each pin found gets a buffer.
source $::env(BLOCK_FLOW_DIR)/margin_pins.tcl
set margin_fraction [expr {1 - ($::env(REPAIR_SLEW_MARGIN) + $::env(REPAIR_MARGIN_GUARD)) / 100.0}]
proc routed_margin_pins { label } {
  set spefs [concat {*}[lmap corner $::env(REPAIR_CORNERS) {
    list $corner $::results/${::revision}_after_$corner.spef
  }]]
  set pins [margin_pins $::results/6_1_fill.odb $spefs $::margin_fraction \
    $::env(OBJECTS_DIR)/${::revision}_margin_pins]
  dict for {pin checks} $pins {
    foreach check $checks {
      lassign $check section corner value limit
      utl::info FLW 806 "eco $label: $pin $section $value of $limit at the $corner corner"
    }
  }
  utl::info FLW 807 "eco $label: [dict size $pins] pins within the repair's margin and guard of their\
    limits, or over their fanout limits"
  return $pins
}

# A pin within the margin gets a buffer, as in the repair: a driver's net, or the net of a cell
# input, is taken over by a buffer beside the driver; an SRAM input, or a pin that a port
# drives, gets a buffer beside it that drives it alone. A driver over its fanout limit (an
# antenna diode counts as a load, and the ECO's diodes take some nets of the base over it: on
# r28's base, eco1's first build left place25950/X with 14 loads) hands its farthest loads, two
# more than the excess, to a buffer at their centre. The buffer is made by hand, as in
# buffer_eco_cell. Clock nets are reported and left.
set margin_buffers 0
proc box_centre { object } {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc buffer_margin_pin { pin_name checks } {
  set pin [sta::find_pin $pin_name]
  set iterm [expr {$pin eq "NULL" ? "NULL" : [sta::sta_to_db_pin $pin]}]
  if { $iterm eq "NULL" } {
    error "eco: $pin_name within the margin is no cell pin"
  }
  set net [$iterm getNet]
  if { $net eq "NULL" || [$net getSigType] eq "CLOCK" } {
    utl::warn FLW 808 "eco: $pin_name within the margin is on a clock net, left as it is"
    return ""
  }
  # one buffer a net and round: a load's pin and its driver's are often both listed
  if { [lsearch -exact $::margin_nets $net] >= 0 } {
    return ""
  }
  set fanout [lsearch -all -inline -index 0 $checks "max fanout"]
  set driver [expr {[$iterm isOutputSignal] ? $iterm : [driver $net]}]
  set loads {}
  if { $fanout ne {} && [$iterm isOutputSignal] } {
    lassign [lindex $fanout 0] section corner value limit
    lassign [box_centre $iterm] dx dy
    set far {}
    foreach load [$net getITerms] {
      if { [$load isInputSignal] } {
        lassign [box_centre $load] lx ly
        lappend far [list [expr {abs($lx - $dx) + abs($ly - $dy)}] $load]
      }
    }
    # two more than the excess, since the new buffer's input is a gate on the driver's long net
    # and gets an antenna diode of its own (r31's first build: each driver split to eight loads
    # came back at nine), but no more than the buffer can take with a diode of its own
    set count [expr {min($value - $limit + 2, $limit - 1)}]
    set loads [lmap entry [lrange [lsort -integer -decreasing -index 0 $far] 0 [expr {$count - 1}]] {
      lindex $entry 1
    }]
    set how "its [llength $loads] farthest loads go to"
  } elseif { [lsearch -all -inline -index 0 -not $checks "max fanout"] eq {} } {
    utl::warn FLW 809 "eco: $pin_name is over its fanout limit ([join $checks {, }]) and drives nothing, left as it is"
    return ""
  } elseif { ![$iterm isOutputSignal] && ($driver eq "" || [[[$iterm getInst] getMaster] isBlock]) } {
    set loads [list $iterm]
    set how "a buffer beside it,"
  } else {
    foreach load [$net getITerms] {
      if { [$load isInputSignal] } {
        lappend loads $load
      }
    }
    set loads [lsort -unique $loads]
    set how "a buffer beside its driver,"
  }
  set block [ord::get_db_block]
  set name ${::revision}_margin_$::margin_buffers
  set buffer [add_cell $::env(REPAIR_BUFFER) $name]
  set out [odb::dbNet_create $block ${name}_net]
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [box_centre $load] x y
    lappend xs $x
    lappend ys $y
    move_load $load $out
  }
  if { $fanout ne {} || [llength $loads] == 1 } {
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  } else {
    lassign [box_centre $driver] x y
  }
  [$buffer findITerm A] connect $net
  [output_iterm $buffer] connect $out
  lappend ::margin_nets $net $out
  set master [$buffer getMaster]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 810 "eco: $pin_name ([join $checks {, }]): $how $name"
  incr ::margin_buffers
  return $buffer
}

set rounds 0
while { 1 } {
  set label [expr {$rounds == 0 ? "routed" : "routed after round $rounds"}]
  set missing [check_routed $label]
  set margin [routed_margin_pins $label]
  if { $missing eq {} && [dict size $margin] == 0 } {
    break
  }
  if { $rounds == 2 } {
    if { $missing ne {} } {
      utl::warn FLW 917 "eco: [llength $missing] cells miss the global route's margins routed after $rounds rounds: $missing"
    }
    if { [dict size $margin] > 0 } {
      utl::warn FLW 811 "eco: [dict size $margin] pins are within the repair's margin and guard after $rounds rounds: [dict keys $margin]"
    }
    break
  }
  incr rounds
  utl::info FLW 918 "eco: round $rounds sizes again for [llength $missing] cells: $missing, and buffers\
    [dict size $margin] pins within the repair's margin"
  remove_fillers
  set before_round [net_shapes $block]
  global_route -start_incremental
  set resized {}
  foreach miss $missing {
    lassign $miss name next
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      set inst [lindex [lmap cell [eco_cells] { expr {[plain_name $cell] eq $name ? $cell : [continue]} }] 0]
    }
    if { $next eq "-" } {
      # at its largest drive, the cell gets a buffer at the middle of its loads
      lappend resized [buffer_eco_cell $inst]
      continue
    }
    replace_cell [plain_name $inst] $next
    utl::info FLW 907 "eco: $name to $next"
    lappend resized $inst
  }
  set margin_nets {}
  dict for {pin checks} $margin {
    set buffer [buffer_margin_pin $pin $checks]
    if { $buffer ne "" } {
      lappend resized $buffer
    }
  }
  set diodes_before [eco_cells]
  add_diodes [changed_nets $before_round]
  set resized [concat $resized [lmap inst [eco_cells] { expr {[lsearch -exact $diodes_before $inst] < 0 ? $inst : [continue]} }]]
  legalise $resized
  incr rerouted [route_changes $before_round $resized]
}
utl::info FLW 904 "eco: $rounds rounds of sizing on the extraction"

# chain listing
# The base's listing gets each new flop ahead of the flop it was stitched before.
if { [file exists $results/eco_base_chains.txt] } {
  set ahead {}
  foreach pair $stitched {
    dict lappend ahead [lindex $pair 1] [lindex $pair 0]
  }
  set in [open $results/eco_base_chains.txt]
  set rows {}
  while { [gets $in line] >= 0 } {
    if { [string match #* $line] } {
      continue
    }
    lassign $line chain position name clock
    if { [dict exists $ahead $name] } {
      foreach flop [dict get $ahead $name] {
        lappend rows [list $chain $flop $clock]
      }
    }
    if { [dict exists $renamed $name] } {
      set name [dict get $renamed $name]
    }
    lappend rows [list $chain $name $clock]
  }
  close $in
  set out [open $results/scan_chains.txt w]
  puts $out "# chain position instance clock"
  set positions {}
  foreach row $rows {
    lassign $row chain name clock
    dict incr positions $chain
    puts $out "$chain [expr {[dict get $positions $chain] - 1}] $name $clock"
  }
  close $out
} else {
  utl::warn FLW 993 "eco: no chain listing of the base, so none is written"
}

set new_names [lsort [lmap inst [eco_cells] { plain_name $inst }]]
set moved {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if { [dict exists $before_places $name] && [dict get $before_places $name] ne [$inst getLocation] } {
    lappend moved $name
  }
}
utl::info FLW 994 "eco: [llength $new_names] cells added, [llength $removed] removed, [llength $moved] moved, $rerouted nets routed again"
utl::info FLW 995 "eco: added $new_names"
utl::info FLW 996 "eco: removed [lsort $removed]"
utl::info FLW 997 "eco: moved [lsort $moved]"
dict for {old new} $renamed {
  utl::info FLW 999 "eco: $old renamed $new"
}
foreach pair $stitched {
  utl::info FLW 998 "eco: [lindex $pair 0] stitched ahead of [lindex $pair 1]"
}

