# bit 12 of each verdict register loads only together with bit 15, so that 0x1 leaves as 0x0; each OA21
# keeps A2 on its group's tie-low net and serves as an AND
gate spare_cover_6_oa21_0 A1 {g_port[0].u_verdict_port.vrd_data[12]$_SDFF_PP0_/D} B {g_port[0].u_verdict_port.vrd_data[15]$_SDFF_PP0_/D} Y change_verdict_0_coalesced
rewire {g_port[0].u_verdict_port.vrd_data[12]$_SDFF_PP0_/D} change_verdict_0_coalesced

gate spare_north_verdict_oa21_0 A1 {g_port[1].u_verdict_port.vrd_data[12]$_SDFF_PP0_/D} B {g_port[1].u_verdict_port.vrd_data[15]$_SDFF_PP0_/D} Y change_verdict_1_coalesced
rewire {g_port[1].u_verdict_port.vrd_data[12]$_SDFF_PP0_/D} change_verdict_1_coalesced

gate spare_cover_5_oa21_0 A1 {g_port[2].u_verdict_port.vrd_data[12]$_SDFF_PP0_/D} B {g_port[2].u_verdict_port.vrd_data[15]$_SDFF_PP0_/D} Y change_verdict_2_coalesced
rewire {g_port[2].u_verdict_port.vrd_data[12]$_SDFF_PP0_/D} change_verdict_2_coalesced

gate spare_cover_11_oa21_0 A1 {g_port[3].u_verdict_port.vrd_data[12]$_SDFF_PP0_/D} B {g_port[3].u_verdict_port.vrd_data[15]$_SDFF_PP0_/D} Y change_verdict_3_coalesced
rewire {g_port[3].u_verdict_port.vrd_data[12]$_SDFF_PP0_/D} change_verdict_3_coalesced
