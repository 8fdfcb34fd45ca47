# eco12 runs the same edits on eco1's database under its own name
if { ![info exists revision] } {
  set revision eco2
}
source $::env(BLOCK_FLOW_DIR)/eco_common.tcl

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

# Path A's dropped pulse reaches nothing in the base, so the base has no flop for it, and it
# is built again here, as rec_dropped <= capture && drop of path A's signature unit. The full
# queue is q_count == 64 exactly, since the proofs of equivalence also see counts above 64.
set queue_count [lmap bit {0 1 2 3 4 5 6} { value u_signature_a/q_count\[$bit\] }]
set capture [gate sg13g2_nor2b_1 u_signature_a/eco2_capture \
  [list A [value u_video_timing/a_seq_clear] B_N [value u_signature_a/line_done]]]
set count_low [gate sg13g2_or4_1 u_signature_a/eco2_count_low \
  [list A [lindex $queue_count 0] B [lindex $queue_count 1] C [lindex $queue_count 2] D [lindex $queue_count 3]]]
set count [gate sg13g2_or3_1 u_signature_a/eco2_count \
  [list A $count_low B [lindex $queue_count 4] C [lindex $queue_count 5]]]
set full [gate sg13g2_nor2b_1 u_signature_a/eco2_full [list A $count B_N [lindex $queue_count 6]]]
set occupied [gate sg13g2_or2_1 u_signature_a/eco2_occupied [list A $count B [lindex $queue_count 6]]]
set drop [gate sg13g2_a21o_1 u_signature_a/eco2_drop \
  [list A1 [value u_signature_a/dropping] A2 $occupied B1 $full]]
set a_dropped_flop [add_flop {u_signature_a/rec_dropped$_DFF_PN0_} \
  [gate sg13g2_and2_1 u_signature_a/eco2_rec_dropped_next [list A $capture B $drop]]]
set dropped [gate sg13g2_or2_1 u_reg_file/eco2_dropped \
  [list A [[$a_dropped_flop findITerm Q] getNet] B [value u_signature_b/rec_dropped]]]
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
settle_flop $a_dropped_flop [register u_signature_a/dropping]
place_rest

source $::env(BLOCK_FLOW_DIR)/eco_finish.tcl
