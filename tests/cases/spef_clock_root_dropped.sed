# deliberate bad input: the clock root net (clknet_0_clk) loses its parasitics
/^\*[0-9][0-9]* clknet_0_clk$/{
  h
  x
  s/ .*//
  x
}
/^\*D_NET /{
  G
  /^\*D_NET \(\*[0-9]*\) [^\n]*\n\1$/{
    :drop
    N
    /\n\*END$/!b drop
    d
  }
  s/\n.*//
}
