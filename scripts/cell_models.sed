s/\b\([A-Za-z0-9]*\)_ASAP7_75t_S\{0,1\}L\b/\1_ASAP7_75t_R/g
s/\bICG[A-Za-z0-9]*_ASAP7_75t_R\b/ICGx1_ASAP7_75t_L/g
