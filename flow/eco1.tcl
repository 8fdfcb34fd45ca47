source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
set results $::env(RESULTS_DIR)
set revision eco1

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

# Extraction rewrites every wire, so it runs in a session of its own on the written database
# and only the SPEF comes back, scaled for the slow and fast corners as sign-off does.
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
      error "eco: $nominal has no *C_UNIT 1 PF line"
    }
    puts $out "*C_UNIT [dict get $::env(REPAIR_CAP_SCALE) $corner] PF"
    fcopy $in $out
    close $in
    close $out
    read_spef -corner $corner $file
  }
}

proc report_state { label } {
  foreach corner $::env(REPAIR_CORNERS) {
    utl::info FLW 990 [format "eco %s %s: setup %.3f ns, hold %.3f ns" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}

read_parasitics $results/eco_base.odb ${revision}_before
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_max_fanout 8 [current_design]
report_state before

# names
# Instance names keep the RTL's hierarchy. Registers are looked up without the suffix that
# Yosys appends to a flop's name ($_DFF_P_ and the like).
proc plain_name { object } {
  return [string map {\\ {}} [$object getName]]
}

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
proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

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

proc load_count { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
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
  utl::error FLW 982 "eco: no room on [plain_name $net] or the buffers it drives"
}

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
  hang $flop CLK $reference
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

set before_places {}
foreach inst [$block getInsts] {
  dict set before_places [plain_name $inst] [$inst getLocation]
}

# pins of every signal net, to find the wires that the change invalidates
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

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock Metal4-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# path A: each lane's telltale gate opens only on a visible pixel
# Synthesis merged tt_crc_enable with crc_enable, which the patched netlist calls crc_enable.
rename_register [register u_signature_a/tt_crc_enable u_signature_a/crc_enable] {u_signature_a/crc_enable$_DFF_PN0_}
set crc_enable [value u_signature_a/crc_enable]
set line_done [value u_signature_a/line_done]
set resetting [value u_signature_a/resetting]
set restart [gate sg13g2_or2_1 u_signature_a/eco1_restart [list A $line_done B $resetting]]
foreach lane {0 1} {
  set alpha [lmap bit {24 25 26 27 28 29 30 31} { value u_signature_a/tt_data\[[expr {$lane * 32 + $bit}]\] }]
  set low [gate sg13g2_nor4_1 u_signature_a/eco1_alpha_low_$lane \
    [list A [lindex $alpha 0] B [lindex $alpha 1] C [lindex $alpha 2] D [lindex $alpha 3]]]
  set high [gate sg13g2_nor4_1 u_signature_a/eco1_alpha_high_$lane \
    [list A [lindex $alpha 4] B [lindex $alpha 5] C [lindex $alpha 6] D [lindex $alpha 7]]]
  set visible [gate sg13g2_nand2_1 u_signature_a/eco1_visible_$lane [list A $low B $high]]
  set enable [gate sg13g2_a21o_1 u_signature_a/eco1_tt_enable_$lane \
    [list A1 $crc_enable A2 $visible B1 $restart]]
  attach [instance "u_signature_a/g_lane\[$lane\].u_gate_tt/u_cell"] GATE $enable
}

# path B: telltale enables, one a lane
# The base's tt_update flop clocks the word gate, so it becomes word_update, and its data is
# sig_valid.
set word_flop [register u_signature_b/tt_update u_signature_b/word_update]
rename_register $word_flop {u_signature_b/word_update$_DFF_PN0_}
set sig_valid [[$word_flop findITerm D] getNet]
set restart [[[instance u_signature_b/u_sequence_gate/u_cell] findITerm GATE] getNet]
foreach lane {0 1} {
  set alpha [lmap bit {24 25 26 27 28 29 30 31} { value u_lanes_b/sig_tt\[[expr {$lane * 32 + $bit}]\] }]
  set low [gate sg13g2_nor4_1 u_signature_b/eco1_alpha_low_$lane \
    [list A [lindex $alpha 0] B [lindex $alpha 1] C [lindex $alpha 2] D [lindex $alpha 3]]]
  set high [gate sg13g2_nor4_1 u_signature_b/eco1_alpha_high_$lane \
    [list A [lindex $alpha 4] B [lindex $alpha 5] C [lindex $alpha 6] D [lindex $alpha 7]]]
  set visible [gate sg13g2_nand2_1 u_signature_b/eco1_visible_$lane [list A $low B $high]]
  set tt_enable($lane) [gate sg13g2_and2_1 u_signature_b/eco1_tt_crc_enable_$lane [list A $sig_valid B $visible]]
  set update_flop($lane) [add_flop "u_signature_b/tt_update\\\[$lane\\\]\$_DFF_PN0_" $tt_enable($lane)]
  set update($lane) [[$update_flop($lane) findITerm Q] getNet]
}
attach [instance u_signature_b/u_tt_gate/u_cell] GATE \
  [gate sg13g2_or2_1 u_signature_b/eco1_tt_gate_enable [list A $update(0) B $update(1)]]

# first_tt, one a lane, stored inverted as synthesis does for a flop that resets to 1
foreach lane {0 1} {
  set first_flop($lane) [add_cell sg13g2_sdfrbpq_1 "u_signature_b/first_tt\\\[$lane\\\]\$_DFFE_PN1P_"]
  set first_inverse($lane) [odb::dbNet_create $block "u_signature_b/first_tt\\\[$lane\\\]"]
  [$first_flop($lane) findITerm Q] connect $first_inverse($lane)
  set hold [gate sg13g2_nor2_1 u_signature_b/eco1_first_hold_$lane [list A $tt_enable($lane) B $first_inverse($lane)]]
  attach $first_flop($lane) D [gate sg13g2_nor2_1 u_signature_b/eco1_first_next_$lane [list A $restart B $hold]]
}

# The base keeps one first flop for every layer and lane. Its telltale loads (tt_data and
# the telltale word of the record, 128 to 191) move to their lane's first_tt.
set moved_loads {0 {} 1 {}}
set old_nets {}
foreach name {u_signature_b/first_word[0] u_signature_b/first_word[1] u_signature_b/first_tt} {
  if { ![dict exists $registers $name] } {
    continue
  }
  set flop [dict get $registers $name]
  set inverse [stores_inverse $flop]
  foreach leaf [tree_leaves [[$flop findITerm Q] getNet]] {
    lassign $leaf iterm inversions
    if { [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    set lanes {}
    set others 0
    foreach endpoint [endpoints [$iterm getInst]] {
      lassign $endpoint register pin
      if { $pin ne "D" } {
        incr others
      } elseif { [regexp {^u_signature_b/tt_data\[(\d+)\]$} $register -> bit] } {
        lappend lanes [expr {$bit / 32}]
      } elseif { [regexp {^u_signature_b/record\[(\d+)\]$} $register -> bit] && $bit >= 128 && $bit < 192 } {
        lappend lanes [expr {$bit >= 160 ? 0 : 1}]
      } else {
        incr others
      }
    }
    set lanes [lsort -unique $lanes]
    if { $lanes eq {} } {
      continue
    }
    if { [llength $lanes] > 1 || $others > 0 } {
      utl::error FLW 988 "eco: [plain_name [$iterm getInst]] serves telltale and other registers"
    }
    # the load reads first_tt itself where the inversions and the stored inverse cancel
    set polarity [expr {($inverse + $inversions) % 2 ? "inverse" : "true"}]
    lappend old_nets [[$iterm getNet] getName]
    dict lappend moved_loads $lanes [list $iterm $polarity]
  }
}
foreach lane {0 1} {
  set true_loads [lmap load [dict get $moved_loads $lane] { if { [lindex $load 1] ne "true" } continue; lindex $load 0 }]
  set inverse_loads [lmap load [dict get $moved_loads $lane] { if { [lindex $load 1] ne "inverse" } continue; lindex $load 0 }]
  if { [llength $true_loads] != 32 || [llength $inverse_loads] != 32 } {
    utl::warn FLW 989 "eco: lane $lane moves [llength $true_loads] and [llength $inverse_loads] first loads, not 32 and 32"
  }
  foreach iterm $true_loads {
    $iterm disconnect
  }
  foreach iterm $inverse_loads {
    $iterm disconnect
  }
  set first_true [gate sg13g2_inv_1 u_signature_b/eco1_first_true_$lane [list A $first_inverse($lane)]]
  drive $first_true $true_loads u_signature_b/eco1_first_true_$lane
  drive $first_inverse($lane) $inverse_loads u_signature_b/eco1_first_inverse_$lane
}
foreach net [lsort -unique $old_nets] {
  sweep $net
}

# tt_state holds on a lane without a visible pixel, since both lanes share the gate
foreach bit [lsort -integer [lmap name [dict keys $registers u_signature_b/tt_state*] { regsub {.*\[(\d+)\]} $name {\1} }]] {
  set flop [register u_signature_b/tt_state\[$bit\]]
  set lane [expr {$bit / 32}]
  set next [[$flop findITerm D] getNet]
  set hold [add_cell sg13g2_mux2_1 u_signature_b/eco1_tt_hold_$bit]
  attach $hold A0 [tap [[$flop findITerm Q] getNet]]
  attach $hold A1 $next
  set out [odb::dbNet_create $block u_signature_b/eco1_tt_hold_${bit}_net]
  [$hold findITerm X] connect $out
  attach $flop D $out
  place_beside $hold
  lappend selects($lane) [$hold findITerm S]
}
foreach lane {0 1} {
  if { [llength $selects($lane)] != 32 } {
    utl::error FLW 991 "eco: lane $lane has [llength $selects($lane)] tt_state flops"
  }
  drive $update($lane) $selects($lane) u_signature_b/eco1_tt_select_$lane
}

# new flops on the trees of their neighbours
foreach lane {0 1} {
  settle_flop $update_flop($lane) $word_flop
  settle_flop $first_flop($lane) $word_flop
}
place_rest

# legal places for the new cells alone
set new_names {}
foreach inst $added {
  dict set new_names [plain_name $inst] 1
}
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [plain_name $inst]] } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if { [dict exists $before_places $name] && [dict get $before_places $name] ne [$inst getLocation] } {
    lappend moved $name
  }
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
global_route -end_incremental

# The clock trunk keeps its wires. The router never rips a net whose wire is FIXED, and in
# r06 and r08 it left trunk nets open while clearing new cells, so the trunk's wires are
# written again as FIXED for the routing and as ROUTED after it, each op the same.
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
      default { error "eco: wire opcode $op of [$net getName] is not handled" }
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

# routing and antennas
# repair_antennas answers true after a round that found nothing, so the rounds stop on the
# checker's own count.
set route_args [list -output_drc $::env(REPORTS_DIR)/${revision}_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set round 0
while { [set antennas [check_antennas]] > 0 } {
  if { $round == $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    utl::warn FLW 992 "eco: $antennas antenna violations left after $round rounds"
    break
  }
  repair_antennas
  detailed_route {*}$route_args
  incr round
}

foreach net $trunk {
  recode_wire $net ROUTED
}
if { ![design_is_routed] } {
  error "eco: unrouted nets remain"
}
filler_placement $::env(FILL_CELLS)
global_connect

write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc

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

utl::info FLW 994 "eco: [llength $added] cells added, [llength $removed] removed, [llength $moved] moved, $rerouted nets routed again"
utl::info FLW 995 "eco: added [lsort [dict keys $new_names]]"
utl::info FLW 996 "eco: removed [lsort $removed]"
utl::info FLW 997 "eco: moved [lsort $moved]"
dict for {old new} $renamed {
  utl::info FLW 999 "eco: $old renamed $new"
}
foreach pair $stitched {
  utl::info FLW 998 "eco: [lindex $pair 0] stitched ahead of [lindex $pair 1]"
}

read_parasitics $results/6_1_fill.odb ${revision}_after
report_state after
