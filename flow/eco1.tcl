set revision eco1
source $::env(BLOCK_FLOW_DIR)/eco_common.tcl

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
set restart [gate sg13g2_or2_1 u_signature_b/eco1_restart \
  [list A [value u_signature_b/capture] B [value u_video_timing/b_seq_clear]]]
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

source $::env(BLOCK_FLOW_DIR)/eco_finish.tcl
