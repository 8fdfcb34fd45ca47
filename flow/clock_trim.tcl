# Leaves are brought toward the median register arrival, judged with global-route parasitics,
# since the placement estimate that the tree builder balances against missed the long branch
# wires by up to 0.35 ns (run r10). A leaf more than half of CLOCK_TRIM_SKEW late moves to a
# tree net nearby in its own gating domain. A leaf more than CLOCK_TRIM_SPREAD before the
# latest register left then gets a buffer ahead of it.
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

proc iterm_arrival { iterm } {
  return [trim_arrival [sta::find_pin [$iterm getName]]]
}

proc clock_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      return $iterm
    }
  }
  return ""
}

proc load_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      incr count
    }
  }
  return $count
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
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        dict lappend groups [[$iterm getInst] getName] $arrival
      }
    }
  }
  return $groups
}

# Each tree net with its gating domain, the nearest clock gate above it or the port. A leaf
# moves only within its domain. SRAM taps and the nets below a moving cell are left out.
proc tree_domains {} {
  set domains {}
  set pending {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getName] eq "clk_core" } {
      lappend pending [list [$bterm getNet] root]
    }
  }
  while { $pending ne {} } {
    lassign [lindex $pending 0] net domain
    set pending [lrange $pending 1 end]
    dict set domains [$net getName] $domain
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] || [[$inst getMaster] isBlock] } {
        continue
      }
      set name [[$inst getMaster] getName]
      set below $domain
      if { [string match sg13g2_slgcp_* $name] } {
        set below [$inst getName]
      } elseif { ![string match sg13g2_buf_* $name] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend pending [list [$output getNet] $below]
        }
      }
    }
  }
  return $domains
}

proc centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set master [[ord::get_db] findMaster $::env(CLOCK_TRIM_BUFFER)]
set half [expr {$::env(CLOCK_TRIM_SKEW) / 2.0}]
set reach [expr {round($::env(CLOCK_TRIM_REACH) * 1000)}]
set added 0
set moved 0
for { set round 0 } { $round < $::env(CLOCK_TRIM_ROUNDS) } { incr round } {
  set groups [leaf_groups]
  set all [lsort -real [concat {*}[dict values $groups]]]
  set median [lindex $all [expr {[llength $all] / 2}]]
  set floor [expr {$median - $half}]
  set ceiling [expr {$median + $half}]
  utl::info FLW 961 [format "clock trim round %d: registers from %.3f to %.3f ns, median %.3f" \
    $round [lindex $all 0] [lindex $all end] $median]
  set domains [tree_domains]
  set changed 0
  global_route -start_incremental

  # late leaves
  set candidates {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" || ![dict exists $domains [$net getName]] ||
         [string match sram_* [$net getName]] || [load_count $net] >= 8 } {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] && [set arrival [iterm_arrival $iterm]] ne "" } {
        lappend loads [list {*}[centre $iterm] $arrival]
      }
    }
    if { $loads ne {} } {
      lappend candidates [list $net [dict get $domains [$net getName]] $loads]
    }
  }
  dict for {name arrivals} $groups {
    set latest [tcl::mathfunc::max {*}$arrivals]
    if { $latest <= $ceiling } {
      continue
    }
    set leaf [$block findInst $name]
    set input [clock_input $leaf]
    if { $input eq "" || ![dict exists $domains [[$input getNet] getName]] } {
      continue
    }
    set domain [dict get $domains [[$input getNet] getName]]
    set own [[$leaf findITerm X] getNet]
    set old [iterm_arrival $input]
    lassign [centre $input] x y
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set best ""
    foreach candidate $candidates {
      lassign $candidate net net_domain loads
      if { $net_domain ne $domain || $net eq [$input getNet] || $net eq $own || [load_count $net] >= 8 } {
        continue
      }
      foreach load $loads {
        lassign $load load_x load_y arrival
        if { abs($load_x - $x) + abs($load_y - $y) > $reach } {
          continue
        }
        set shifted [expr {$latest + $arrival - $old}]
        if { $shifted < $floor || $shifted >= $latest - 0.02 } {
          continue
        }
        set error [expr {abs($mean + $arrival - $old - $median)}]
        if { $best eq "" || $error < [lindex $best 0] } {
          set best [list $error $net]
        }
      }
    }
    if { $best ne "" } {
      $input disconnect
      $input connect [lindex $best 1]
      incr moved
      incr changed
    }
  }

  global_connect
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  if { $changed == 0 } {
    break
  }
}
# Early leaves are then lifted toward the latest register left, by at most one buffer a round.
for { set round 0 } { $round < $::env(CLOCK_TRIM_ROUNDS) } { incr round } {
  set groups [leaf_groups]
  set all [lsort -real [concat {*}[dict values $groups]]]
  set floor [expr {[lindex $all end] - $::env(CLOCK_TRIM_SPREAD)}]
  utl::info FLW 963 [format "clock trim lift %d: registers from %.3f to %.3f ns, lifting below %.3f" \
    $round [lindex $all 0] [lindex $all end] $floor]
  set changed 0
  global_route -start_incremental
  dict for {name arrivals} $groups {
    if { [tcl::mathfunc::min {*}$arrivals] >= $floor } {
      continue
    }
    set leaf [$block findInst $name]
    set input [clock_input $leaf]
    if { $input eq "" } {
      continue
    }

    # insert_buffer crashed in the legaliser here, so the buffer is made by hand
    set source [$input getNet]
    set buffer [odb::dbInst_create $block $master clock_trim_$added]
    lassign [$leaf getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_trim_net_$added]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    incr added
    incr changed
  }
  global_connect
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  if { $changed == 0 } {
    break
  }
}
set all [lsort -real [concat {*}[dict values [leaf_groups]]]]
utl::info FLW 962 [format "clock trim: %d leaves moved, %d buffers, registers from %.3f to %.3f ns at global route" \
  $moved $added [lindex $all 0] [lindex $all end]]
