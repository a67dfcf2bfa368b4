# the platform sets DONT_USE_CELLS with plain assignments after the design's file is read, so the list is
# given with override. Flip-flops without a scan twin stay out, because scan swaps each flip-flop for an SDFH.
# Clock gates stay usable, unlike in the platform's list, so that the tree and repair can size the gates
# that the RTL instantiates. An ICGx1 behind 16 flip-flops put 72 ps of skew on the picker's path.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* DFFASRHQN*

# spare group of both levels, by kind, cell and count, with a tie-low cell for its inputs and a tie-high cell
export SPARE_CELLS = nand2 NAND2x1_ASAP7_75t_L 2  nor2 NOR2x1_ASAP7_75t_L 2  xor2 XOR2x1_ASAP7_75t_L 1 \
    xnor2 XNOR2x1_ASAP7_75t_L 1  inv INVx2_ASAP7_75t_L 2  ao22 AO22x1_ASAP7_75t_L 1  ao21 AO21x1_ASAP7_75t_L 1 \
    oa22 OA22x2_ASAP7_75t_L 1  oa21 OA21x2_ASAP7_75t_L 1  buf BUFx8_ASAP7_75t_L 1  reg SDFHx1_ASAP7_75t_L 2
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_L
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_L
