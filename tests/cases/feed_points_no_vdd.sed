# deliberate bad input: the VDD net loses its M9 straps
/^ *- VDD ( PIN VDD )/,/;$/{
  s/ROUTED M9 /ROUTED M8 /
  s/NEW M9 /NEW M8 /
}
