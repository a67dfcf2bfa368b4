# deliberate bad input: a hold buffer in front of every scan flip-flop's SI pin, so that either level holds
# more hold buffers than its target. The buffer's component follows its flip-flop's, and its net is kept in the
# hold space until the end of the NETS section.
/^COMPONENTS /,/^END COMPONENTS/{
  /^ *- [^ ]* SDFH[^ ]* /{
    p
    s/^ *- \([^ ]*\) .*/    - hold_\1 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;\n    - hold_net_\1 ( hold_\1 Y ) ( \1 SI ) + USE SIGNAL ;/
    P
    s/^[^\n]*\n//
    H
    d
  }
}
/^NETS /,/^END NETS/{
  s/( \([^ ]*\) SI )/( hold_\1 A )/g
  /^END NETS/{
    x
    G
    s/^\n//
  }
}
