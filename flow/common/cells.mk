# the platform sets DONT_USE_CELLS with plain assignments after the design's file is read, so the list is
# given with override. Flip-flops without a scan twin stay out, because scan swaps each flip-flop for an SDFH.
# Clock gates stay usable, unlike in the platform's list, so that the tree and repair can size the gates
# that the RTL instantiates. An ICGx1 behind 16 flip-flops put 72 ps of skew on the picker's path.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* DFFASRHQN*
