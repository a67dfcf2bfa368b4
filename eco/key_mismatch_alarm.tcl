# key mismatch detectors, one beside each port's verdict registers, from their QN: valid, status 0x9
foreach {port group} {0 cover_6 1 north_verdict 2 cover_5 3 cover_11} {
    set bit "g_port\[$port\].u_verdict_port.vrd_data\[%d\]\$_SDFF_PP0_/QN"
    gate spare_${group}_nor2_0 A "g_port\[$port\].u_verdict_port.vrd_valid\$_SDFF_PP0_/QN" B [format $bit 15] \
        Y change_alarm_valid_15_$port
    gate spare_${group}_nand2_0 A [format $bit 14] B [format $bit 13] Y change_alarm_14_13_$port
    gate spare_${group}_nor2_1 A [format $bit 12] B change_alarm_14_13_$port Y change_alarm_12_$port
    gate spare_${group}_nand2_1 A change_alarm_valid_15_$port B change_alarm_12_$port Y change_alarm_mismatch_n_$port
}

# no mismatch on any port, gathered along the north strip into port 1's group; each OA21 and OA22 keeps
# its A2 and B2 on the group's tie-low net and serves as an AND
gate spare_cover_5_oa21_0 A1 change_alarm_mismatch_n_3 B change_alarm_mismatch_n_2 Y change_alarm_east_n
gate spare_north_verdict_oa21_0 A1 change_alarm_mismatch_n_0 B change_alarm_mismatch_n_1 Y change_alarm_west_n
gate spare_north_verdict_oa22_0 A1 change_alarm_west_n B1 change_alarm_east_n Y change_alarm_none_n

# down the receive channel to the register port on three buffers
gate spare_cover_22_buf_0 A change_alarm_none_n Y change_alarm_none_n_1
gate spare_cover_7_buf_0 A change_alarm_none_n_1 Y change_alarm_none_n_2
gate spare_cover_30_buf_0 A change_alarm_none_n_2 Y change_alarm_none_n_3

# alarm register beside the register port's decode: set by a mismatch, cleared by reset and by a write of
# STATUS with bit 12 high when the port takes it; the set wins
gate spare_cover_8_inv_1 A change_alarm_none_n_3 Y change_alarm_detect
gate spare_cover_8_nand2_0 A {u_reg_port._0582_/C} B {u_reg_port._0684_/A} Y change_alarm_status_taken_n
gate spare_cover_8_tiehi H change_alarm_high
gate spare_cover_8_ao21_0 A1 {u_reg_port.write_q$_DFF_P_/QN} A2 change_alarm_high B {u_reg_port.wdata_q[12]$_DFF_P_/QN} \
    Y change_alarm_no_clear_write
gate spare_cover_8_nor2_0 A change_alarm_status_taken_n B change_alarm_no_clear_write Y change_alarm_clear
gate spare_cover_8_nor2_1 A change_alarm_seen_n B change_alarm_clear Y change_alarm_hold
gate spare_cover_8_oa21_0 A1 change_alarm_detect A2 change_alarm_hold B {u_reg_port._0582_/B} Y change_alarm_next
register spare_cover_8_reg_0 D change_alarm_next QN change_alarm_seen_n

# bit 12 of the read data register, kept by synthesis with a constant input, loads the alarm on a STATUS read
gate spare_cover_8_inv_0 A change_alarm_seen_n Y change_alarm_seen
gate spare_cover_8_oa22_0 A1 {u_reg_port.rdata_q[26]$_SDFF_PP0_/D} B1 change_alarm_seen Y change_alarm_read
rewire {u_reg_port.rdata_q[12]$_DFF_P_/D} change_alarm_read
