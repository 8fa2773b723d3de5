source $::env(FLOW_SCRIPTS)/eco_query.tcl

# BASE
# With a corner given, the base is timed on its own parasitics, so that the new scan links' hold is
# known before the edit is written.
if {[info exists ::env(ECO_HOLD_MODE)]} {
  foreach lib $::env(ECO_LIB_FILES) {
    read_liberty $lib
  }
}
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
eco::begin $block
if {[info exists ::env(ECO_HOLD_MODE)]} {
  set ::env(SIGNOFF_MODE) $::env(ECO_HOLD_MODE)
  read_sdc $::env(ECO_SDC)
  read_spef $::env(ECO_SPEF)
}

# SIGNALS
# Everything is found from the RTL's register names and the connections around them.
set read_flop [eco::inst {u_ctl_cdc.held_read_data[14]$_DFFE_PP_}]
set read_mux [eco::driver_inst [eco::pin_net $read_flop D]]
eco::expect_master $read_mux AO32x1*
set read_old [eco::read_data_input $read_mux {u_regs.win_offset[14]$_DFF_P_}]
set read_old_n [eco::inverted_source $read_old]

set address_0 [eco::flop_true {u_ctl_cdc.held_address[0]$_DFFE_PP_}]
set address_1 [eco::flop_true {u_ctl_cdc.held_address[1]$_DFFE_PP_}]
set address_2 [eco::flop_true {u_ctl_cdc.held_address[2]$_DFFE_PP_}]
set address_3 [eco::flop_true {u_ctl_cdc.held_address[3]$_DFFE_PP_}]
set address_2_or_3 [eco::gate_of OR2* [list $address_2 $address_3]]
set address_high [eco::address_high_nonzero {u_ctl_cdc.held_address} 4 11]

set keep [eco::common_root [list {u_regs.saturated$_DFFE_PP_} {u_regs.completed_count[0]$_DFFE_PP_} \
  {u_regs.completed_count[1]$_DFFE_PP_} {u_regs.completed_count[4]$_DFFE_PP_}]]

set result_valid_n [eco::pin_net [eco::inst {u_norm.g_step[10].valid$_DFF_P_}] QN]
set result_end_n [eco::pin_net [eco::inst {u_norm.g_step[10].last$_DFF_P_}] QN]
set last_valid_n [eco::pin_net [eco::inst {u_rank.g_entry[15].stored_valid$_DFF_P_}] QN]

# SPARES
# The register and the read selection take the doubled group beside u_regs that is nearest the read
# data register, and the offer term the full group nearest the list's last entry. The query must find
# the groups that the gates below name.
set sink_group [eco::nearest_group [eco::centre $read_mux] {flop 1 oai22 1 nor3 1 nand3 1 nand2 1}]
set source_group [eco::nearest_group [eco::centre [eco::inst {u_rank.g_entry[15].stored_valid$_DFF_P_}]] \
  {inv 1 nor3 1 buf 1}]
if {$sink_group ne "x02y00" || $source_group ne "x10y00"} {
  eco::fail "the query found groups $sink_group and $source_group, the edit names x02y00 and x10y00"
}
set flop [eco::spare spare_x02y00_flop_2 $sink_group]

# SCAN LINK
# The spare is clocked by an ungated leaf, so the link must join two plain flops on that same leaf.
set link [eco::pick_link $flop {32 33 34}]
lassign $link link_a link_b link_chain
set link_net [eco::pin_net $link_b SI]
set scan_enable [eco::pin_net $link_b SE]

# TIMING OF THE NEW LINKS
eco::link_hold_before $flop $link_a $link_b

# EDIT
# Each new gate names its spare and the nets it joins. New nets carry eco_ names, and every input pin
# named here leaves the group's TIELO.
set end_true [eco::gate spare_x10y00_inv_1 eco_result_end $source_group [list A $result_end_n]]
set offer_raw [eco::gate spare_x10y00_nor3_0 eco_truncate_raw $source_group \
  [list A $result_valid_n B $end_true C $last_valid_n]]
set offer [eco::gate spare_x10y00_buf_1 eco_truncate $source_group [list A $offer_raw]]

set truncated_net [eco::new_net eco_list_truncated]
set next_n [eco::gate spare_x02y00_oai22_0 eco_list_truncated_next_n $sink_group \
  [list A1 $truncated_net A2 $offer B1 $keep]]
eco::use_flop $flop [list D $next_n SI $link_net SE $scan_enable QN $truncated_net]
eco::move_pin $link_b SI $truncated_net

set status_low [eco::gate spare_x02y00_nor3_0 eco_status_address_low $sink_group \
  [list A $address_high B $address_2_or_3 C $address_0]]
set status_bit_n [eco::gate spare_x02y00_nand3_0 eco_status_list_truncated_n $sink_group \
  [list A $status_low B $address_1 C $truncated_net]]
set read_new [eco::gate spare_x02y00_nand2_3 eco_read_data_14 $sink_group [list A $read_old_n B $status_bit_n]]
eco::move_pin $read_mux [eco::pin_of $read_mux $read_old] $read_new

# RESULT
eco::finish $::env(ECO_EDIT_DEF) $::env(ECO_EDIT_RECORD)
