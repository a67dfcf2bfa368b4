# the platform sets DONT_USE_CELLS with plain assignments after the design's file is read, so the list is
# given with override. Flip-flops without a scan twin stay out, because scan swaps each flip-flop for an SDFH.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* DFFASRHQN*
