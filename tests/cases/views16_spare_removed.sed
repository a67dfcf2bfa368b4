0,/^ TIEHIx1_ASAP7_75t_L spare_[a-z0-9_]*_tiehi ();$/{/^ TIEHIx1_ASAP7_75t_L spare_[a-z0-9_]*_tiehi ();$/d}
