# deliberate bad input: a bank register's clock moved onto the drain spare group's tie net, for the clock tree
# check, which sets a clock pin on a tie net aside only for a spare register
/^ *SDFH[A-Za-z0-9_]* \\stage3_domain\[0\]\$_DFF_P_ /s/\.CLK([^)]*)/.CLK(spare_drain_lo)/
