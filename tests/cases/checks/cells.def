VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - u_a SDFHx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_b INVx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - load_slew5 BUFx2_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - input1 BUFx4f_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
END COMPONENTS
END DESIGN
