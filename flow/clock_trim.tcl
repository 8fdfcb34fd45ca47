# Early leaves are lifted by a buffer ahead of their driver, judged with global-route
# parasitics, since the placement estimate that the tree builder balances against missed the
# long branch wires by up to 0.15 ns (run r10).
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

proc trim_arrival { pin } {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set found [::clock_arrival::edges $vertex rise $side]
    set key [list clk_core $::env(CLOCK_TAP_CORNER) rise]
    if { ![dict exists $found $key] } {
      return ""
    }
    lappend times [dict get $found $key]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2 * 1e9}]
}

# register clock pins grouped by the cell that drives their clock net
proc leaf_groups {} {
  set groups {}
  sta::worst_slack_cmd max
  foreach pin [all_registers -clock_pins] {
    if { [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    set arrival [trim_arrival $pin]
    if { $arrival eq "" } {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        dict lappend groups [[$iterm getInst] getName] $arrival
      }
    }
  }
  return $groups
}

set master [[ord::get_db] findMaster $::env(CLOCK_TRIM_BUFFER)]
set skew_target $::env(CLOCK_TRIM_SKEW)
set added 0
for { set round 0 } { $round < $::env(CLOCK_TRIM_ROUNDS) } { incr round } {
  set groups [leaf_groups]
  set latest [tcl::mathfunc::max {*}[concat {*}[dict values $groups]]]
  set earliest [tcl::mathfunc::min {*}[concat {*}[dict values $groups]]]
  set floor [expr {$latest - $skew_target}]
  utl::info FLW 961 [format "clock trim round %d: registers from %.3f to %.3f ns, lifting leaves below %.3f" \
    $round $earliest $latest $floor]
  set lifted 0
  global_route -start_incremental
  dict for {name arrivals} $groups {
    if { [tcl::mathfunc::min {*}$arrivals] >= $floor } {
      continue
    }
    set driver [$block findInst $name]
    set input ""
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
        set input $iterm
      }
    }
    if { $input eq "" } {
      continue
    }
    # insert_buffer crashed in the legaliser here, so the buffer is made by hand
    set source [$input getNet]
    set buffer [odb::dbInst_create $block $master clock_trim_$added]
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_trim_net_$added]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    incr added
    incr lifted
  }
  global_connect
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  if { $lifted == 0 } {
    break
  }
}
set groups [leaf_groups]
utl::info FLW 962 [format "clock trim: %d buffers, registers from %.3f to %.3f ns at global route" $added \
  [tcl::mathfunc::min {*}[concat {*}[dict values $groups]]] [tcl::mathfunc::max {*}[concat {*}[dict values $groups]]]]
