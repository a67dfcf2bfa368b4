# deliberate bad input: 3 of 10 cells are SLVT (30%), for the SLVT share check
VERSION 5.8 ;
DESIGN inkberry_dbc ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 14 ;
    - u_a INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_b INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_c NAND2x1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_d AO21x1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_e BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_f DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_g SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_h AND2x2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_i XOR2x2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_j INVx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - FILLER_2 FILLERxp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - DECAP_1 DECAPx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
