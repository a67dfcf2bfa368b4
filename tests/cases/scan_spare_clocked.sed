# deliberate bad input: a spare register of the bank's drain group put on the clock but in no chain, for the scan
# chain check, which sets spare registers aside only while their clock is tied
/^ *SDFH[A-Za-z0-9_]* spare_drain_reg_0 /s/\.CLK([^)]*)/.CLK(clk)/
