# deliberate bad input: the first routed signal net of the DEF loses its wiring
/^NETS /,/^END NETS/{
  0,/+ ROUTED/s/+ ROUTED/+ SOURCE NETLIST/
}
