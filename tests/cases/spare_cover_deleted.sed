# deliberate bad input: the first cover group, which serves the cell farthest from the core's centre, loses its
# cells and its tie net, for the spare check
/^COMPONENTS /,/^END COMPONENTS/{
  /^ *- spare_cover_0_/d
}
/^ *- spare_cover_0_lo /{
  :net
  /;$/!{
    N
    b net
  }
  d
}
