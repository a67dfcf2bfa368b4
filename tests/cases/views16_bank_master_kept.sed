s/^\( *\)dbc_bank16 \(\\g_bank\[5\]\.u_bank \)/\1dbc_bank \2/
