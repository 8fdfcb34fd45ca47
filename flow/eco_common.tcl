source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
set results $::env(RESULTS_DIR)
source $::env(BLOCK_FLOW_DIR)/reroute.tcl
source $::env(BLOCK_FLOW_DIR)/spef_corners.tcl
source $::env(BLOCK_FLOW_DIR)/eco_sizing.tcl

# corners
define_corners {*}$::env(REPAIR_CORNERS)
foreach corner $::env(REPAIR_CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $results/eco_base.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

proc report_state { label } {
  foreach corner $::env(REPAIR_CORNERS) {
    utl::info FLW 990 [format "eco %s %s: setup %.3f ns, hold %.3f ns" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}

read_corner_spefs $results/eco_base.odb ${revision}_before
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_max_fanout 8 [current_design]
report_state before

# names
# Instance names keep the RTL's hierarchy. Registers are looked up without the suffix that
# Yosys appends to a flop's name ($_DFF_P_ and the like).
set instances {}
set registers {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  dict set instances $name $inst
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    dict set registers [regsub {\$.*} $name {}] $inst
  }
}

proc register { args } {
  foreach name $args {
    if { [dict exists $::registers $name] } {
      return [dict get $::registers $name]
    }
  }
  utl::error FLW 980 "eco: no register [join $args { or }]"
}

proc instance { name } {
  if { ![dict exists $::instances $name] } {
    utl::error FLW 981 "eco: no instance $name"
  }
  return [dict get $::instances $name]
}

# a merged register takes the name that the patched netlist gives it
set renamed {}
proc rename_register { flop name } {
  set old [plain_name $flop]
  if { $old eq $name } {
    return
  }
  dict unset ::registers [regsub {\$.*} $old {}]
  dict set ::registers [regsub {\$.*} $name {}] $flop
  dict set ::renamed $old $name
  $flop rename $name
}

# A flop with an asynchronous set is mapped to a reset flop that stores the inverse, and
# keeps the set in its name ($_DFF_PN1_, $_DFFE_PN1P_).
proc stores_inverse { inst } {
  return [regexp {\$_DFFE?_[PN][PN]1} [$inst getName]]
}

# pins and nets
proc input_iterms { inst } {
  set found {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend found $iterm
    }
  }
  return $found
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc is_repeater { inst } {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc attach { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

proc move_load { iterm net } {
  $iterm disconnect
  $iterm connect $net
}

# the net itself, or a buffer's output on it, with room for one more load under the limit of 8
proc tap { net } {
  if { [load_count $net] < 8 } {
    return $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      set out [[output_iterm $inst] getNet]
      if { [load_count $out] < 8 } {
        return $out
      }
    }
  }
  # A net full of antenna diodes and loads gets a buffer, which takes over its scan data load,
  # timed only in shift mode, and gives room for the new load.
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD" } {
      set name [file dirname [plain_name [$iterm getInst]]]/${::revision}_tap_[incr ::tap_count]
      set buffer [add_cell sg13g2_buf_1 $name]
      [$buffer findITerm A] connect $net
      set out [odb::dbNet_create [ord::get_db_block] ${name}_net]
      [output_iterm $buffer] connect $out
      move_load $iterm $out
      place_beside $buffer
      utl::info FLW 812 "eco: [plain_name $net] is full, so $name takes its scan data load"
      return $out
    }
  }
  utl::error FLW 982 "eco: no room on [plain_name $net] or the buffers it drives"
}
set tap_count 0

# placement
proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance { a b } {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Each new cell goes to the middle of the placed cells that share its signal nets. Clock,
# reset and scan enable nets are left out, since their peers lie all over the block.
proc place_beside { inst } {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getMTerm] eq "NULL" } {
      continue
    }
    if { [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD} } {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if { $peer ne $inst && [$peer isPlaced] } {
        lassign [centre $peer] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if { $xs eq {} } {
    return 0
  }
  set master [$inst getMaster]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs])) - [$master getWidth] / 2}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys])) - [$master getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return 1
}

# cells whose neighbours were all new when they were made
proc place_rest { } {
  for { set pass 0 } { $pass < 4 } { incr pass } {
    set left 0
    foreach inst $::added {
      if { ![$inst isPlaced] && ![place_beside $inst] } {
        incr left
      }
    }
    if { $left == 0 } {
      return
    }
  }
  utl::error FLW 983 "eco: $left new cells have no placed neighbour"
}

# new cells
set added {}
proc add_cell { master name } {
  set cell [[ord::get_db] findMaster $master]
  if { $cell eq "NULL" } {
    utl::error FLW 984 "eco: no cell $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  if { $inst eq "NULL" } {
    utl::error FLW 985 "eco: $name exists already"
  }
  lappend ::added $inst
  return $inst
}

# A gate on the given inputs, placed beside them. Its output net takes its name with _net
# added, since Verilator refuses a net and an instance of one name.
proc gate { master name pins } {
  set inst [add_cell $master $name]
  foreach {pin net} $pins {
    attach $inst $pin [tap $net]
  }
  set out [odb::dbNet_create [ord::get_db_block] ${name}_net]
  [output_iterm $inst] connect $out
  place_beside $inst
  return $out
}

# loads split in halves along the wider side until each group has at most SIZE
proc groups { iterms size } {
  if { [llength $iterms] <= $size } {
    return [list $iterms]
  }
  set points [lmap iterm $iterms { list $iterm {*}[centre [$iterm getInst]] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap point [lrange $sorted 0 [expr {$half - 1}]] { lindex $point 0 }]
  set second [lmap point [lrange $sorted $half end] { lindex $point 0 }]
  return [concat [groups $first $size] [groups $second $size]]
}

# NET takes the load pins, through a tree of buffers where they exceed its room
proc drive { net iterms name } {
  if { [llength $iterms] <= 8 - [load_count $net] } {
    foreach iterm $iterms {
      move_load $iterm $net
    }
    return
  }
  set inputs {}
  set index 0
  foreach group [groups $iterms 8] {
    set buffer [add_cell sg13g2_buf_2 ${name}_$index]
    set out [odb::dbNet_create [ord::get_db_block] ${name}_${index}_net]
    [output_iterm $buffer] connect $out
    foreach iterm $group {
      move_load $iterm $out
    }
    place_beside $buffer
    lappend inputs [$buffer findITerm A]
    incr index
  }
  drive $net $inputs ${name}_up
}

# the true value of a register, with an inverter beside it where the flop stores the inverse
proc value { args } {
  set flop [register {*}$args]
  set net [[$flop findITerm Q] getNet]
  if { [stores_inverse $flop] } {
    set name [regsub -all {\W} [file tail [lindex $args 0]] _]
    return [gate sg13g2_inv_1 [file dirname [plain_name $flop]]/${::revision}_${name}_true [list A $net]]
  }
  return $net
}

# clocks, resets and scan enables
# The root of a net is the first driver behind it that is not a buffer or an inverter (a
# clock gate, a reset synchroniser) or the input port, with the number of inversions.
set roots {}
proc net_root { net } {
  if { [dict exists $::roots $net] } {
    return [dict get $::roots $net]
  }
  set start $net
  set inversions 0
  for { set step 0 } { $step < 64 } { incr step } {
    if { [llength [$net getBTerms]] > 0 } {
      set root [list [plain_name [lindex [$net getBTerms] 0]] [expr {$inversions % 2}]]
      break
    }
    set source [driver $net]
    if { $source eq "" } {
      set root [list none 0]
      break
    }
    set inst [$source getInst]
    if { ![is_repeater $inst] } {
      set root [list [plain_name $inst] [expr {$inversions % 2}]]
      break
    }
    if { [string match sg13g2_inv* [[$inst getMaster] getName]] } {
      incr inversions
    }
    set net [[lindex [input_iterms $inst] 0] getNet]
  }
  dict set ::roots $start $root
  return $root
}

# The flop's PIN goes on the nearest net of the same root as the reference flop's PIN, among
# those with room under the fanout limit. For CLK that is a leaf net of the same clock or of
# the same clock gate.
proc hang { flop pin reference } {
  set want [net_root [[$reference findITerm $pin] getNet]]
  set here [centre $flop]
  set best ""
  foreach inst [dict values $::registers] {
    set net [[$inst findITerm $pin] getNet]
    if { $net eq "NULL" || [load_count $net] >= 8 || [net_root $net] ne $want } {
      continue
    }
    set gap [distance $here [centre $inst]]
    if { $best eq "" || $gap < $best_gap } {
      set best $net
      set best_gap $gap
    }
  }
  if { $best eq "" } {
    utl::error FLW 986 "eco: no $pin net of [lindex $want 0] with room for [plain_name $flop]"
  }
  attach $flop $pin $best
  return $best
}

# clock leaves by arrival
# Arrivals are taken at the slow corner with the propagated clock, midway between early and
# late, as the clock report measures them, on the parasitics that the session holds.
if { ![info exists ::env(ECO_CLOCK_REACH)] || ![string is double -strict $::env(ECO_CLOCK_REACH)] } {
  utl::error FLW 936 "eco: ECO_CLOCK_REACH is not set to a distance in um"
}
set arrival_corner slow

# the arrival in ns of a register's clock pin, with its clock, or nothing where no clock reaches it
proc register_arrival { inst } {
  set pin [sta::find_pin [plain_name $inst]/CLK]
  if { $pin eq "NULL" } {
    return {}
  }
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key clock corner edge
      if { $corner eq $::arrival_corner } {
        dict lappend times $clock $time
      }
    }
  }
  if { [dict size $times] != 1 } {
    return {}
  }
  dict for {clock values} $times {
    return [list $clock [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2 * 1e9}]]
  }
}

proc mean { values } {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# earliest and latest register of a clock, once for each clock
set clock_windows {}
proc clock_window { clock } {
  if { ![dict exists $::clock_windows $clock] } {
    set times {}
    foreach inst [dict values $::registers] {
      if { [lsearch -exact $::added $inst] >= 0 } {
        continue
      }
      set found [register_arrival $inst]
      if { [lindex $found 0] eq $clock } {
        lappend times [lindex $found 1]
      }
    }
    if { $times eq {} } {
      utl::error FLW 937 "eco: no register of $clock has an arrival at the $::arrival_corner corner"
    }
    dict set ::clock_windows $clock [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return [dict get $::clock_windows $clock]
}

proc is_sequential { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return 1
  }
  foreach pin {CLK GATE GATE_N} {
    if { [$master findMTerm $pin] ne "NULL" } {
      return 1
    }
  }
  return 0
}

# The registers whose data reach the flop's D and those that its Q reaches, through
# combinational cells only. Scan, reset and clock pins do not count.
proc data_registers { flop } {
  set found {}
  foreach {pin backward} {D 1 Q 0} {
    set seen {}
    set pending [list [list [[$flop findITerm $pin] getNet] 0]]
    while { $pending ne {} } {
      lassign [lindex $pending 0] net depth
      set pending [lrange $pending 1 end]
      if { $net eq "NULL" || [dict exists $seen $net] || $depth > 32 } {
        continue
      }
      dict set seen $net 1
      if { $backward } {
        set steps [lmap iterm [list [driver $net]] { expr {$iterm eq "" ? [continue] : $iterm} }]
      } else {
        set steps [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      }
      foreach iterm $steps {
        set inst [$iterm getInst]
        if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
          if { $backward || [[$iterm getMTerm] getName] eq "D" } {
            dict set found $inst 1
          }
        } elseif { ![is_sequential $inst] } {
          set next [expr {$backward ? [input_iterms $inst] : [list [output_iterm $inst]]}]
          foreach step $next {
            if { $step ne "" } {
              lappend pending [list [$step getNet] [expr {$depth + 1}]]
            }
          }
        }
      }
    }
  }
  return [lmap inst [dict keys $found] { expr {[lsearch -exact $::added $inst] < 0 ? $inst : [continue]} }]
}

# The flop's CLK goes on the leaf net, of the reference flop's clock or clock gate, whose
# registers' mean arrival lies closest to the mean arrival of the registers that the flop
# exchanges data with, or to the reference flop's arrival where there are none. Only nets
# with room under the fanout limit of 8 and a register within the reach count, and the
# reach doubles until one is found.
proc hang_clock { flop reference } {
  set want [net_root [[$reference findITerm CLK] getNet]]
  sta::worst_slack -max
  lassign [register_arrival $reference] clock reference_arrival
  if { $clock eq "" } {
    utl::error FLW 992 "eco: the clock of [plain_name $reference] has no arrival at the $::arrival_corner corner"
  }
  set peers {}
  foreach inst [data_registers $flop] {
    set found [register_arrival $inst]
    if { [lindex $found 0] eq $clock } {
      lappend peers [lindex $found 1]
    }
  }
  set target [expr {$peers eq {} ? $reference_arrival : [mean $peers]}]

  set here [centre $flop]
  set gaps {}
  set members {}
  foreach inst [dict values $::registers] {
    set net [[$inst findITerm CLK] getNet]
    if { $net eq "NULL" || [lsearch -exact $::added $inst] >= 0 || [load_count $net] >= 8 ||
         [net_root $net] ne $want } {
      continue
    }
    set gap [distance $here [centre $inst]]
    if { ![dict exists $gaps $net] || $gap < [dict get $gaps $net] } {
      dict set gaps $net $gap
    }
    dict lappend members $net $inst
  }
  set reach [ord::microns_to_dbu $::env(ECO_CLOCK_REACH)]
  set best ""
  while { $best eq "" && $gaps ne {} } {
    dict for {net gap} $gaps {
      if { $gap > $reach } {
        continue
      }
      set times {}
      foreach inst [dict get $members $net] {
        set found [register_arrival $inst]
        if { [lindex $found 0] eq $clock } {
          lappend times [lindex $found 1]
        }
      }
      if { $times eq {} } {
        continue
      }
      set arrival [mean $times]
      if { $best eq "" || abs($arrival - $target) < abs($best_arrival - $target) } {
        set best $net
        set best_arrival $arrival
      }
    }
    if { $best ne "" || $reach > [[[ord::get_db_block] getDieArea] dx] + [[[ord::get_db_block] getDieArea] dy] } {
      break
    }
    set reach [expr {$reach * 2}]
  }
  if { $best eq "" } {
    utl::error FLW 986 "eco: no CLK net of [lindex $want 0] with room for [plain_name $flop]"
  }
  attach $flop CLK $best

  lassign [clock_window $clock] earliest latest
  set place [expr {$latest > $earliest ? 100.0 * ($best_arrival - $earliest) / ($latest - $earliest) : 0}]
  utl::info FLW 905 [format "eco: %s clock on %s at %.3f ns, target %.3f ns from %d registers, %s window %.3f to %.3f ns at the %s corner (%.0f%%), reach %.0f um" \
    [plain_name $flop] [plain_name $best] $best_arrival $target [llength $peers] $clock $earliest $latest \
    $::arrival_corner $place [ord::dbu_to_microns $reach]]
  return $best
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port { iterm } {
  set net [$iterm getNet]
  for { set step 0 } { $step < 64 && $net ne "NULL" } { incr step } {
    foreach bterm [$net getBTerms] {
      return [plain_name $bterm]
    }
    set source [driver $net]
    if { $source eq "" } {
      return ""
    }
    set inst [$source getInst]
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin eq "NULL" } {
      set clock_pin [lindex [input_iterms $inst] 0]
    }
    set net [$clock_pin getNet]
  }
  return ""
}

# scan
# A new flop goes into the chain just ahead of the nearest flop of its clock whose scan input
# comes from another flop or a repeater, never from the lockup latch, so chain 0's clk_reg
# tail stays behind the latch.
set stitched {}
proc stitch { flop } {
  set port [clock_port [$flop findITerm CLK]]
  set here [centre $flop]
  set candidates {}
  foreach inst [dict values $::registers] {
    if { [lsearch -exact $::added $inst] < 0 } {
      lappend candidates [list $inst [distance $here [centre $inst]]]
    }
  }
  foreach candidate [lsort -integer -index 1 $candidates] {
    set next [lindex $candidate 0]
    set scan_in [$next findITerm SCD]
    set net [$scan_in getNet]
    if { $net eq "NULL" || [clock_port [$next findITerm CLK]] ne $port } {
      continue
    }
    set source [driver $net]
    if { $source ne "" && [string match sg13g2_dllrq* [[[$source getInst] getMaster] getName]] } {
      continue
    }
    attach $flop SCD $net
    move_load $scan_in [[$flop findITerm Q] getNet]
    hang $flop SCE $next
    lappend ::stitched [list [plain_name $flop] [plain_name $next]]
    return
  }
  utl::error FLW 987 "eco: no scan flop of $port to stitch [plain_name $flop] ahead of"
}

# a scan flop named after its register, beside its data
proc add_flop { name data } {
  set flop [add_cell sg13g2_sdfrbpq_1 $name]
  attach $flop D [tap $data]
  set out [odb::dbNet_create [ord::get_db_block] [regsub {\$.*} $name {}]]
  [$flop findITerm Q] connect $out
  return $flop
}

# The flop is placed once its loads are on, then takes the clock, reset and scan enable of
# the reference flop's trees and joins the nearest chain.
proc settle_flop { flop reference } {
  if { ![place_beside $flop] } {
    utl::error FLW 979 "eco: [plain_name $flop] has no placed neighbour"
  }
  hang_clock $flop $reference
  hang $flop RESET_B $reference
  stitch $flop
}

# cells left without a load, and the nets behind them, go
set removed {}
proc sweep { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net eq "NULL" || [load_count $net] > 0 } {
    return
  }
  set source [driver $net]
  if { $source ne "" && [string match sg13g2_sdf* [[[$source getInst] getMaster] getName]] } {
    return
  }
  set inputs {}
  if { $source ne "" } {
    set inst [$source getInst]
    set inputs [lmap iterm [input_iterms $inst] { [$iterm getNet] getName }]
    lappend ::removed [plain_name $inst]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    sweep $input
  }
}

# cell pins through repeaters, with the number of inversions on the way
proc tree_leaves { net { inversions 0 } } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_repeater $inst] } {
      set odd [string match sg13g2_inv* [[$inst getMaster] getName]]
      lappend found {*}[tree_leaves [[output_iterm $inst] getNet] [expr {$inversions + $odd}]]
    } else {
      lappend found [list $iterm [expr {$inversions % 2}]]
    }
  }
  return $found
}

# the flops whose data a cell reaches within a few gates
proc endpoints { inst { depth 3 } } {
  set found {}
  set out [output_iterm $inst]
  if { $out eq "" || [$out getNet] eq "NULL" } {
    return $found
  }
  foreach iterm [[$out getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set peer [$iterm getInst]
    if { [string match sg13g2_sdf* [[$peer getMaster] getName]] } {
      lappend found [list [regsub {\$.*} [plain_name $peer] {}] [[$iterm getMTerm] getName]]
    } elseif { $depth > 0 } {
      lappend found {*}[endpoints $peer [expr {$depth - 1}]]
    }
  }
  return $found
}

# sizing
# The ECO's cells are sized on the global route of its nets with the global route's margins,
# before detailed routing, and checked again on the extraction of the routed result with the
# repair stage's margins. Only the ECO's own cells change size, and only its own nets take a buffer.
proc half_perimeter { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if { [llength $xs] < 2 } {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# A cell at its largest drive hands its loads to a buffer at their middle, which it then drives
# alone. The buffer is returned.
proc buffer_eco_cell { inst } {
  set net [[output_iterm $inst] getNet]
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
      lassign [centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set name ${::revision}_buffer_$::eco_buffers
  set buffer [add_cell $::env(REPAIR_BUFFER) $name]
  set out [odb::dbNet_create [ord::get_db_block] ${name}_net]
  foreach iterm $loads {
    move_load $iterm $out
  }
  [$buffer findITerm A] connect $net
  [output_iterm $buffer] connect $out
  set master [$buffer getMaster]
  $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs])) - [$master getWidth] / 2}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys])) - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 908 "eco: [plain_name $inst] at its largest drive gets $name"
  incr ::eco_buffers
  return $buffer
}

# Each cell that misses takes the next drive of its family. A cell at its largest drive that
# still misses on slew or capacitance gets a buffer at the middle of its loads. The buffer is
# made by hand, since insert_buffer stops with EST-0104 once global-route parasitics are read.
# The cells that changed are returned.
set eco_buffers 0
proc size_eco_cells { slew_margin cap_margin setup_margin } {
  set changed {}
  for { set pass 0 } { $pass < 4 } { incr pass } {
    set resized 0
    foreach inst [eco_cells] {
      if { ![misses $inst $slew_margin $cap_margin $setup_margin] } {
        continue
      }
      set master [[$inst getMaster] getName]
      set next [larger $master]
      if { $next ne "" } {
        replace_cell [plain_name $inst] $next
        utl::info FLW 907 "eco: [plain_name $inst] from $master to $next"
        lappend changed $inst
        incr resized
        continue
      }
      lassign [cell_loading $inst] slew cap slack
      if { $slew <= $::slew_limit * (1 - $slew_margin / 100.0) && $cap <= 0.3 * (1 - $cap_margin / 100.0) } {
        continue
      }
      set buffer [buffer_eco_cell $inst]
      lappend changed $buffer
      incr resized
    }
    if { $resized == 0 } {
      break
    }
  }
  return [lsort -unique $changed]
}

set before_places {}
foreach inst [$block getInsts] {
  dict set before_places [plain_name $inst] [$inst getLocation]
}
set base_names $before_places

set before [net_shapes $block]

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock Metal4-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
