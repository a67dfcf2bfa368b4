# deliberate bad input: a second copy of one bank register on the design's clock, with its scan input tied low,
# so that a clocked register stands in no chain, for the scan chain check
/^ *SDFH[A-Za-z0-9_]* \\stage3_domain\[0\]\$_DFF_P_ /,/);$/{
  H
  /);$/!b
  p
  x
  s/^\n//
  s/\\stage3_domain\[0\]\$_DFF_P_ /\\stage3_domain_copy[0]$_DFF_P_ /
  s/\.QN([^)]*)/.QN()/
  s/\.SI([^)]*)/.SI(1'b0)/
}
