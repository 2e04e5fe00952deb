VERSION 5.8 ;
DESIGN vt_heavy ;
COMPONENTS 3 ;
    - u0 NAND2xp5_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u1 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u2 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
