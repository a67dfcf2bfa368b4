# the first scan input of bank 3 fifty ps short of hold in flat timing
0,/^g_bank\[3\]\.u_bank\t[^\t]*\/SI\t/{/^g_bank\[3\]\.u_bank\t[^\t]*\/SI\t/s/\t[-0-9.e]*$/\t-50.0/}
