# The arrival helpers come with the port budgets, whose constraints are read only once the taps
# are in place.
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrivals are read from the paths, which exist only once timing has been updated. They are
# taken midway between early and late, which is the underated latency, as the clock checks
# at sign-off take them.
proc arrival_at { pin } {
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

proc iterm_pin { iterm } {
  return [sta::find_pin [$iterm getName]]
}

proc centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean { values } {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Each net below the root, through buffers only, with its pin count and the place and
# arrival of every load. Loads that are no buffers are the net's sinks.
proc tree_below { root } {
  set nets {}
  set sinks {}
  set pending [list $root]
  while { $pending ne {} } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set arrival [arrival_at [iterm_pin $iterm]]
      if { $arrival ne "" } {
        lappend loads [list {*}[centre $iterm] $arrival]
      }
      set inst [$iterm getInst]
      if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        set next [[$inst findITerm X] getNet]
        if { $next ne "NULL" } {
          lappend pending $next
        }
      } elseif { $arrival ne "" } {
        lappend sinks [list $inst $arrival]
      }
    }
    lappend nets [list $net [llength [$net getITerms]] $loads]
  }
  return [list $nets $sinks]
}

# Tree nets with room for more pins whose load nearest to x y lies within reach, each with
# the arrival at that load. With none in reach, the nearest net with room is the only choice.
proc tap_candidates { nets x y extra reach } {
  set found {}
  set closest ""
  foreach entry $nets {
    lassign $entry net pin_count loads
    if { $pin_count - 1 + $extra > 8 || $loads eq {} } {
      continue
    }
    set nearest ""
    foreach load $loads {
      lassign $load load_x load_y arrival
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if { $nearest eq "" || $distance < [lindex $nearest 0] } {
        set nearest [list $distance $arrival $load_x $load_y]
      }
    }
    if { [lindex $nearest 0] <= $reach } {
      lappend found [list $net {*}[lrange $nearest 1 3]]
    }
    if { $closest eq "" || [lindex $nearest 0] < [lindex $closest 0] } {
      set closest [list [lindex $nearest 0] $net {*}[lrange $nearest 1 3]]
    }
  }
  if { $found eq {} && $closest ne "" } {
    return [list [lrange $closest 1 4]]
  }
  return $found
}

# the same nets, best arrival first
proc rank_nets { nets x y extra target reach } {
  set ranked {}
  foreach candidate [tap_candidates $nets $x $y $extra $reach] {
    lassign $candidate net arrival
    lappend ranked [list [expr {abs($arrival - $target)}] $net]
  }
  return [lsort -real -index 0 $ranked]
}

# The kit's fanout limit of 8 holds on clock nets too. Loads are counted as they stand, since
# several moves of one round can pick the same net.
proc has_room { net inst } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] && [$iterm getInst] ne $inst } {
      incr loads
    }
  }
  return [expr {$loads < 8}]
}

proc move_beside { inst place } {
  lassign $place x y
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {($y / $row_height) * $row_height}]
}

proc hang { inst pin_names net } {
  foreach pin_name $pin_names {
    set iterm [$inst findITerm $pin_name]
    if { [$iterm getNet] ne "NULL" } {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

# Moves each instance's clock pins down its ranked nets until the probe pin arrives within
# the tolerance of its target, or the choices run out, and then keeps the best one seen.
# moves: {instance {pin_names target ranked probe}}
proc settle { moves tolerance label } {
  set open [dict keys $moves]
  set best {}
  set round 0
  while { $open ne {} && $round < 4 } {
    foreach inst $open {
      lassign [dict get $moves $inst] pin_names target ranked
      set net [[$inst findITerm [lindex $pin_names 0]] getNet]
      for { set index [expr {min($round, [llength $ranked] - 1)}] } { $index < [llength $ranked] } { incr index } {
        if { [has_room [lindex $ranked $index 1] $inst] } {
          set net [lindex $ranked $index 1]
          break
        }
      }
      hang $inst $pin_names $net
      dict set current $inst $net
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set missed {}
    foreach inst $open {
      lassign [dict get $moves $inst] pin_names target ranked probe
      set arrival [arrival_at [iterm_pin $probe]]
      set error [expr {abs($arrival - $target)}]
      if { ![dict exists $best $inst] || $error < [lindex [dict get $best $inst] 0] } {
        dict set best $inst [list $error [dict get $current $inst]]
      }
      if { $error > $tolerance } {
        lappend missed $inst
      }
      puts [format "%s %s, round %d: %.3f ns for %.3f" $label [$inst getName] $round $arrival $target]
    }
    set open $missed
    incr round
  }
  foreach inst $open {
    set net [lindex [dict get $best $inst] 1]
    if { [has_room $net $inst] } {
      hang $inst [lindex [dict get $moves $inst] 0] $net
    }
  }
  if { $open ne {} } {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    utl::warn FLW 955 "[llength $open] $label moves keep their nearest choice outside the tolerance"
  }
}

# fanout
# The builder gives the roots of the gated trees up to 32 buffers. The loads of each such net
# are split by place into groups of at most 8, each behind a buffer of the driver's kind, so
# every branch of that tree gains the same stage.
set split 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      lappend loads [list $iterm {*}[centre $iterm]]
    }
  }
  if { $driver eq "" || [llength $loads] <= 8 } {
    continue
  }
  set master [[$driver getInst] getMaster]
  if { ![string match sg13g2_buf_* [$master getName]] } {
    continue
  }
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  set columns [expr {int(ceil(sqrt($groups)))}]
  set per_column [expr {int(ceil([llength $loads] / double($columns)))}]
  set by_x [lsort -integer -index 1 $loads]
  for { set first 0 } { $first < [llength $by_x] } { incr first $per_column } {
    set column [lsort -integer -index 2 [lrange $by_x $first [expr {$first + $per_column - 1}]]]
    set size [expr {int(ceil([llength $column] / ceil([llength $column] / 8.0)))}]
    for { set start 0 } { $start < [llength $column] } { incr start $size } {
      set group [lrange $column $start [expr {$start + $size - 1}]]
      set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group]))}]
      set buffer [odb::dbInst_create $block $master clock_split_$split]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block clock_split_net_$split]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $branch
      }
      incr split
    }
  }
}
global_connect
utl::info FLW 958 "clock nets over the fanout limit: $split buffers added"

# buffers beside their loads
# Where a branch point of the tree falls on a macro, the builder moves its buffer to the macro's
# edge, and the nets below it then cross the macro column. Each tree buffer is moved to the
# centre of its loads, deepest first, and out of any macro to the nearest edge, so that no
# level carries the whole distance in one wire.
proc outside_macros { x y macros } {
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      set choices [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $choices] 0] distance x y
    }
  }
  return [list $x $y]
}

if { $::env(CLOCK_TREE_RECENTRE) } {
  set halo [expr {round(2 * [[[lindex [$block getRows] 0] getSite] getHeight])}]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set core [$block getCoreArea]
  set depth {}
  set pending [list [list [$block findNet $::clock_tap] 0]]
  while { $pending ne {} } {
    lassign [lindex $pending 0] net level
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        continue
      }
      set next [[$inst findITerm X] getNet]
      if { $next eq "NULL" } {
        continue
      }
      if { [string match clkbuf_* [$inst getName]] || [string match clock_split_* [$inst getName]] } {
        lappend depth [list $inst $level]
      }
      lappend pending [list $next [expr {$level + 1}]]
    }
  }
  set moved 0
  set distance 0
  foreach entry [lsort -integer -decreasing -index 1 $depth] {
    set inst [lindex $entry 0]
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if { ![$iterm isOutputSignal] } {
        lassign [centre $iterm] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if { $xs eq {} } {
      continue
    }
    lassign [outside_macros [expr {round([mean $xs])}] [expr {round([mean $ys])}] $macros] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, $y - $height / 2))}]
    lassign [$inst getLocation] old_x old_y
    set step [expr {abs($x - $old_x) + abs($y - $old_y)}]
    if { $step > 20000 } {
      $inst setLocation $x $y
      incr moved
      set distance [expr {$distance + $step}]
    }
  }
  detailed_placement
  utl::info FLW 959 [format "tree buffers moved beside their loads: %d of %d, %.0f um in all" \
    $moved [llength $depth] [expr {$distance / 1000.0}]]
}

set tolerance $::env(CLOCK_TAP_TOLERANCE)
set reach [expr {round($::env(CLOCK_TAP_REACH) * 1000)}]
set tap [$block findNet $::clock_tap]
sta::worst_slack_cmd max
lassign [tree_below $tap] tree_nets sinks

# clock gates
# The builder hangs the gates on a tree of their own and balances it only coarsely against the
# ungated registers. Each gate moves to the tree net that brings the mean arrival of its
# registers onto that of the ungated ones.
set gate_cell $::env(CLOCK_GATE_CELL)
set ungated {}
set gates {}
foreach sink $sinks {
  lassign $sink inst arrival
  if { [[$inst getMaster] getName] eq $gate_cell } {
    lappend gates $sink
  } elseif { ![[$inst getMaster] isBlock] } {
    lappend ungated $arrival
  }
}
set reference [mean $ungated]
set moves {}
foreach gate [expr {$reach > 0 ? $gates : {}}] {
  lassign $gate inst arrival
  set gated [[$inst findITerm GCLK] getNet]
  set behind [lmap sink [lindex [tree_below $gated] 1] { lindex $sink 1 }]
  if { $behind eq {} } {
    continue
  }
  set offset [expr {[mean $behind] - $reference}]
  if { abs($offset) <= $tolerance } {
    continue
  }
  set target [expr {$arrival - $offset}]
  lassign [centre [$inst findITerm CLK]] x y
  set ranked [rank_nets $tree_nets $x $y 1 $target $reach]
  if { $ranked ne {} } {
    dict set moves $inst [list CLK $target $ranked [$inst findITerm CLK]]
  }
}
utl::info FLW 956 [format "clock gates: %d of %d move toward the ungated mean of %.3f ns" \
  [dict size $moves] [llength $gates] $reference]
settle $moves $tolerance "clock gate"

# SRAM taps
# Each SRAM's clock pins get a buffer of their own beside them, fed by a second buffer on the
# tree net that brings the pins CLOCK_SRAM_LEAD ahead of the registers that feed and capture
# the macro (DR-8). That takes hold repair off the data inputs. Without the buffer at the
# macro, the long wire to the pins slowed their edge, and the macros' hold time grows with
# the clock slew. The feed stands beside its tree load, so that an early net far up the tree
# carries a short stub only.
lassign [tree_below $tap] tree_nets
set lead $::env(CLOCK_SRAM_LEAD)
set sram_reach [expr {round($::env(CLOCK_SRAM_REACH) * 1000)}]
set buffer_master [[ord::get_db] findMaster $::env(CLOCK_SRAM_BUFFER)]
set feed_master [[ord::get_db] findMaster $::env(CLOCK_SRAM_FEED_BUFFER)]
set feeds {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set sram_pins {}
foreach entry $::sram_clock_pins {
  lassign $entry inst mterm
  dict lappend sram_pins $inst [$mterm getName]
}

set moves {}
set index 0
dict for {inst pin_names} $sram_pins {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] eq "NULL" } {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    if { [regexp {^[AB]_(ADDR|DIN|MEN|WEN|REN)} $pin_name] } {
      lappend inputs [iterm_pin $iterm]
    } elseif { [regexp {^[AB]_DOUT} $pin_name] } {
      lappend outputs [iterm_pin $iterm]
    }
  }
  set captures {}
  if { $outputs ne {} } {
    set ends [get_fanout -from $outputs -endpoints_only -flat]
    set captures [get_pins -quiet -of_objects [get_cells -quiet -of_objects $ends] -filter is_clock]
  }
  set arrivals {}
  foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] $captures] {
    if { [sta::is_clock $pin] } {
      set arrival [arrival_at $pin]
      if { $arrival ne "" } {
        lappend arrivals $arrival
      }
    }
  }

  # the buffer goes a row into the channel that the pins face
  lassign [centre [$inst findITerm [lindex $pin_names 0]]] x y
  set box [$inst getBBox]
  if { abs($y - [$box yMin]) < abs($y - [$box yMax]) } {
    set y [expr {[$box yMin] - 2 * $row_height}]
  } else {
    set y [expr {[$box yMax] + $row_height}]
  }
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_$index]
  $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  hang $inst $pin_names $net
  incr index

  if { $arrivals eq {} } {
    utl::warn FLW 953 "[$inst getName] meets no clocked register, so its clock goes on the tap"
    hang $buffer A $tap
    continue
  }

  # the feed buffer stands beside the tree load that it hangs on, and drives the long wire
  set feed [odb::dbInst_create $block $feed_master sram_feed_$index]
  $feed setLocation [expr {$x - [$feed_master getWidth] / 2}] $y
  $feed setPlacementStatus PLACED
  set feed_net [odb::dbNet_create $block sram_feed_net_$index]
  $feed_net setSigType CLOCK
  [$feed findITerm X] connect $feed_net
  hang $buffer A $feed_net
  dict set feeds $buffer $feed

  set target [expr {[mean $arrivals] - $lead}]
  set candidates [tap_candidates $tree_nets $x $y 1 $sram_reach]
  set earliest [lindex [lsort -real [lmap candidate $candidates { lindex $candidate 1 }]] 0]
  puts [format "sram tap %s: %.3f ns wanted, %d tree nets in reach, the earliest at %.3f ns" \
    [$buffer getName] $target [llength $candidates] $earliest]
  dict set moves $buffer [list $target $candidates \
    [$inst findITerm [lindex $pin_names 0]]]
}
global_connect

# Each round hangs every open buffer on the untried net whose nearest load, plus the delay
# that the buffer added in its last round, comes closest to the target. The buffer's delay
# depends on the macro's pin load and the wire, so it is measured rather than estimated.
set penalty {}
set places {}
set tried {}
set best {}
set open [dict keys $moves]
set exhausted {}
for { set round 0 } { $round < $::env(CLOCK_SRAM_ROUNDS) && $open ne {} } { incr round } {
  set hung {}
  foreach buffer $open {
    lassign [dict get $moves $buffer] target candidates
    set added [expr {[dict exists $penalty $buffer] ? [dict get $penalty $buffer] : 0.2}]
    set choice ""
    foreach candidate $candidates {
      lassign $candidate net arrival load_x load_y
      if { [dict exists $tried $buffer] && [lsearch -exact [dict get $tried $buffer] $net] >= 0 } {
        continue
      }
      if { ![has_room $net [dict get $feeds $buffer]] } {
        continue
      }
      set error [expr {abs($arrival + $added - $target)}]
      if { $choice eq "" || $error < [lindex $choice 0] } {
        set choice [list $error $net $arrival $load_x $load_y]
      }
    }
    if { $choice eq "" } {
      lappend exhausted $buffer
      continue
    }
    lappend hung $buffer
    set place [lrange $choice 3 4]
    dict set places $buffer $place
    move_beside [dict get $feeds $buffer] $place
    hang [dict get $feeds $buffer] A [lindex $choice 1]
    dict lappend tried $buffer [lindex $choice 1]
    dict set current $buffer [lrange $choice 1 2]
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set missed {}
  foreach buffer $hung {
    lassign [dict get $moves $buffer] target candidates probe
    lassign [dict get $current $buffer] net load_arrival
    set arrival [arrival_at [iterm_pin $probe]]
    set error [expr {abs($arrival - $target)}]
    dict set penalty $buffer [expr {$arrival - $load_arrival}]
    if { ![dict exists $best $buffer] || $error < [lindex [dict get $best $buffer] 0] } {
      dict set best $buffer [list $error $net {*}[dict get $places $buffer]]
    }
    if { $error > $::env(CLOCK_SRAM_TOLERANCE) } {
      lappend missed $buffer
    }
    puts [format "sram tap %s, round %d: %.3f ns for %.3f" [$buffer getName] $round $arrival $target]
  }
  set open $missed
}
set open [concat $open $exhausted]
foreach buffer $open {
  if { ![dict exists $best $buffer] } {
    utl::warn FLW 954 "[$buffer getName] found no tree net with room, so its feed goes on the tap"
    hang [dict get $feeds $buffer] A $tap
    continue
  }
  lassign [dict get $best $buffer] error net load_x load_y
  set feed [dict get $feeds $buffer]
  if { [has_room $net $feed] } {
    move_beside $feed [list $load_x $load_y]
    hang $feed A $net
  }
}

# A buffer still outside the tolerance is resized once, up when late and down when early.
set resized 0
if { $open ne {} } {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach buffer $open {
    lassign [dict get $moves $buffer] target candidates probe
    set arrival [arrival_at [iterm_pin $probe]]
    set size [expr {$arrival > $target ? $::env(CLOCK_SRAM_BUFFER_FAST) : $::env(CLOCK_SRAM_BUFFER_SLOW)}]
    $buffer swapMaster [[ord::get_db] findMaster $size]
    dict set resized_from $buffer $arrival
    incr resized
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach buffer $open {
    lassign [dict get $moves $buffer] target candidates probe
    set arrival [arrival_at [iterm_pin $probe]]
    set before [dict get $resized_from $buffer]
    if { abs($arrival - $target) > abs($before - $target) } {
      $buffer swapMaster $buffer_master
    }
    puts [format "sram tap %s, resized: %.3f ns for %.3f, was %.3f" [$buffer getName] $arrival $target $before]
  }
}
utl::info FLW 957 "sram taps: [llength $open] of [dict size $moves] left outside the tolerance after $round rounds, $resized resized"

# wide long nets
# A tree net whose farthest load lies more than CLOCK_WIDE_LENGTH from its driver gets the
# trunk's rule of double width and spacing. After routing, such nets were up to four times
# slower than at global route (run r07), which accounted for most of the skew gained there.
set ndr [$block findNonDefaultRule clock_trunk]
set wide_length [expr {round($::env(CLOCK_WIDE_LENGTH) * 1000)}]
set widened 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL" } {
    continue
  }
  # A feed wire keeps the default rule. With the wide rule the feeds crossed the macro
  # columns' Metal5 straps and overflowed global routing at path B's palettes (r14 trial).
  if { [string match sram_feed_net_* [$net getName]] } {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" } {
    continue
  }
  lassign [centre $driver] driver_x driver_y
  set far 0
  foreach iterm [$net getITerms] {
    lassign [centre $iterm] x y
    set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if { $far > $wide_length } {
    $net setNonDefaultRule $ndr
    incr widened
  }
}
utl::info FLW 960 "clock nets longer than $::env(CLOCK_WIDE_LENGTH) um given the wide rule: $widened"

# constraints again, so that port delays count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

report_clock_latency -clock clk_core
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
