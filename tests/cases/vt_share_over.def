VERSION 5.8 ;
DESIGN vt_share_over ;
UNITS DISTANCE MICRONS 4000 ;
COMPONENTS 6 ;
    - u_nand NAND2xp5_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_inv INVx1_ASAP7_75t_SL + PLACED ( 864 0 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 1728 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - u_sram fakeram7_64x256 + FIXED ( 40000 0 ) N ;
END COMPONENTS
END DESIGN
