source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
set results $::env(RESULTS_DIR)
set revision eco2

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

# register file: the overflow flag, its interrupt enable and their read bits
set write_data [value {u_reg_file/cmd_wdata[8]} {u_reg_file/pal_wdata[8]}]
set write_enable [value u_reg_file/cmd_we u_reg_file/pal_we]
set address [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} { value u_reg_file/cmd_addr\[$bit\] }]
set access [$block findNet u_reg_file/access]
if { $access eq "NULL" } {
  utl::error FLW 978 "eco: no net u_reg_file/access"
}

# STATUS and IRQ_EN differ in address bit 0
set high [gate sg13g2_nor4_1 u_reg_file/eco2_address_high \
  [list A [lindex $address 11] B [lindex $address 10] C [lindex $address 9] D [lindex $address 8]]]
set middle [gate sg13g2_nor4_1 u_reg_file/eco2_address_middle \
  [list A [lindex $address 7] B [lindex $address 6] C [lindex $address 5] D [lindex $address 4]]]
set low [gate sg13g2_nor2_1 u_reg_file/eco2_address_low [list A [lindex $address 3] B [lindex $address 2]]]
set pair [gate sg13g2_and4_1 u_reg_file/eco2_status_or_irq_en \
  [list A $high B $middle C $low D [lindex $address 1]]]
set status [gate sg13g2_nor2b_1 u_reg_file/eco2_status [list A [lindex $address 0] B_N $pair]]
set read_pair [gate sg13g2_nor2b_1 u_reg_file/eco2_read_pair [list A $write_enable B_N $pair]]

# the flag is set by a dropped record of either path and cleared by writing 1 to STATUS bit 8
set clear_inverse [gate sg13g2_nand4_1 u_reg_file/eco2_clear_inverse \
  [list A $access B $write_enable C $write_data D $status]]
set dropped [gate sg13g2_or2_1 u_reg_file/eco2_dropped \
  [list A [value u_signature_a/rec_dropped] B [value u_signature_b/rec_dropped]]]
set flag_flop [add_cell sg13g2_sdfrbpq_1 {u_reg_file/status_overflow$_DFF_PN0_}]
set flag [odb::dbNet_create $block u_reg_file/status_overflow]
[$flag_flop findITerm Q] connect $flag
attach $flag_flop D [gate sg13g2_a21o_1 u_reg_file/eco2_flag_next [list A1 $flag A2 $clear_inverse B1 $dropped]]

# the enable is written with the other enables, behind their clock gate
set enable_flop [add_flop {u_reg_file/irq_overflow_enable$_DFF_PN0_} $write_data]
set enable [[$enable_flop findITerm Q] getNet]

set read_bit [gate sg13g2_mux2_1 u_reg_file/eco2_read_bit [list A0 $flag A1 $enable S [lindex $address 0]]]
set rdata_flop [register {u_reg_file/core_rdata[8]}]
set rdata_next [[$rdata_flop findITerm D] getNet]
attach $rdata_flop D [gate sg13g2_a21o_1 u_reg_file/eco2_rdata_8 [list A1 $read_pair A2 $read_bit B1 $rdata_next]]

set irq_flop [register u_reg_file/fault_irq]
set irq_next [[$irq_flop findITerm D] getNet]
attach $irq_flop D [gate sg13g2_a21o_1 u_reg_file/eco2_fault_irq [list A1 $flag A2 $enable B1 $irq_next]]

# new flops on the trees of their neighbours
settle_flop $flag_flop [register {u_reg_file/status_error[0]}]
settle_flop $enable_flop [register {u_reg_file/irq_enable[0]}]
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

utl::info FLW 994 "eco: [llength $added] cells added, [llength $moved] moved, $rerouted nets routed again"
utl::info FLW 995 "eco: added [lsort [dict keys $new_names]]"
utl::info FLW 997 "eco: moved [lsort $moved]"
foreach pair $stitched {
  utl::info FLW 998 "eco: [lindex $pair 0] stitched ahead of [lindex $pair 1]"
}

read_parasitics $results/6_1_fill.odb ${revision}_after
report_state after
