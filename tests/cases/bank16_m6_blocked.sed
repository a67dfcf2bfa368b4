/^    LAYER M5 ;$/{n;h;s/$/\n    LAYER M6 ;/;G}
