# deliberate bad input: the north strip's verdict group loses its cells and its tie net, for the spare check
/^COMPONENTS /,/^END COMPONENTS/{
  /^ *- spare_north_verdict_/d
}
/^ *- spare_north_verdict_lo /{
  :net
  /;$/!{
    N
    b net
  }
  d
}
