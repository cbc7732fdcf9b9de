VERSION 5.8 ;
DESIGN euonymus_ftl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 11 ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 6000 1080 ) N ;
    - nand_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 7000 1080 ) N ;
    - nand_2 NAND2xp5_ASAP7_75t_SL + PLACED ( 8000 1080 ) N ;
    - nand_3 NAND2xp5_ASAP7_75t_SL
      + PLACED ( 9000 1080 ) N ;
    - inv_0 INVx1_ASAP7_75t_L + PLACED ( 10000 1080 ) N ;
    - inv_1 INVx1_ASAP7_75t_L + PLACED ( 11000 1080 ) N ;
    - buf_0 BUFx2_ASAP7_75t_L + PLACED ( 12000 1080 ) N ;
    - buf_1 BUFx2_ASAP7_75t_L + PLACED ( 13000 1080 ) N ;
END COMPONENTS
END DESIGN
