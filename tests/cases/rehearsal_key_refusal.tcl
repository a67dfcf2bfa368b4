# the verdict in cycle 5 is a key mismatch (0x9), beside the stage-5 registers
gate spare_drain_nor2_0 A {u_lookup.stage5_status[3]$_SDFF_PP1_/QN} B {u_lookup.stage5_status[0]$_SDFF_PP0_/QN} Y change_status_9_high
gate spare_drain_nand2_0 A {u_lookup.stage5_status[2]$_DFF_P_/QN} B {u_lookup.stage5_status[1]$_SDFF_PP0_/QN} Y change_status_6_any
gate spare_drain_nand2_1 A change_status_9_high B {u_lookup.vrd_valid$_SDFF_PP0_/D} Y change_refusal_n
gate spare_drain_nor2_1 A change_refusal_n B change_status_6_any Y change_refusal

# sticky flag, cleared by reset and by each command completion, beside the command completion registers; the
# reset reaches this corner only as its inverted copy, so the XOR takes that copy (not reset) against the next
# cmd_done, which is low while reset is high
gate spare_cover_0_xor2_0 A {rebuffer452/Y} B {u_admin.cmd_done$_SDFF_PP0_/D} Y change_refused_hold
gate spare_cover_0_inv_0 A change_key_refused_n Y change_key_refused
gate spare_cover_0_oa21_0 A1 change_refusal A2 change_key_refused B change_refused_hold Y change_key_refused_next
register spare_cover_0_reg_0 D change_key_refused_next QN change_key_refused_n

# status bit 2 takes the flag when the command completes
gate spare_cover_0_ao21_0 A1 {u_admin.cmd_done$_SDFF_PP0_/D} A2 change_key_refused B {u_admin.cmd_status[2]$_SDFFE_PP0P_/D} Y change_status_2_next
rewire {u_admin.cmd_status[2]$_SDFFE_PP0P_/D} change_status_2_next
