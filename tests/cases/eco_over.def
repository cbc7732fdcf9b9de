VERSION 5.8 ;
DESIGN euonymus_ftl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;
COMPONENTS 42 ;
    - TAPCELL_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 540 1080 ) N ;
    - cell0 INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - cell1 NAND2x1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - cell2 BUFx2_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - cell3 AND2x4_ASAP7_75t_L + PLACED ( 7560 1080 ) N ;
    - cell4 SDFHx1_ASAP7_75t_L + PLACED ( 9720 1080 ) N ;
    - cell5 INVx1_ASAP7_75t_L + PLACED ( 11880 1080 ) N ;
    - cell6 NAND2xp5_ASAP7_75t_L + PLACED ( 14040 1080 ) N ;
    - cell7 BUFx2_ASAP7_75t_L + PLACED ( 16200 1080 ) N ;
    - cell8 AND2x2_ASAP7_75t_L + PLACED ( 18360 1080 ) N ;
    - cell9 SDFHx1_ASAP7_75t_L + PLACED ( 20520 1080 ) N ;
    - cell10 INVx1_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
    - cell11 NAND2xp5_ASAP7_75t_L + PLACED ( 3240 2160 ) N ;
    - cell12 BUFx2_ASAP7_75t_L + PLACED ( 5400 2160 ) N ;
    - cell13 AND2x2_ASAP7_75t_L + PLACED ( 7560 2160 ) N ;
    - cell14 SDFHx1_ASAP7_75t_L + PLACED ( 9720 2160 ) N ;
    - cell15 INVx1_ASAP7_75t_L + PLACED ( 11880 2160 ) N ;
    - cell16 NAND2xp5_ASAP7_75t_L + PLACED ( 14040 2160 ) N ;
    - cell17 BUFx2_ASAP7_75t_L + PLACED ( 16200 2160 ) N ;
    - cell18 AND2x2_ASAP7_75t_L + PLACED ( 18360 2160 ) N ;
    - cell19 SDFHx1_ASAP7_75t_L + PLACED ( 20520 2160 ) N ;
    - cell20 INVx1_ASAP7_75t_L + PLACED ( 1080 3240 ) N ;
    - cell21 NAND2xp5_ASAP7_75t_L + PLACED ( 3240 3240 ) N ;
    - cell22 BUFx2_ASAP7_75t_L + PLACED ( 5400 3240 ) N ;
    - cell23 AND2x2_ASAP7_75t_L + PLACED ( 7560 3240 ) N ;
    - cell24 SDFHx1_ASAP7_75t_L + PLACED ( 9720 3240 ) N ;
    - cell25 INVx1_ASAP7_75t_L + PLACED ( 11880 3240 ) N ;
    - cell26 NAND2xp5_ASAP7_75t_L + PLACED ( 14040 3240 ) N ;
    - cell27 BUFx2_ASAP7_75t_L + PLACED ( 16200 3240 ) N ;
    - cell28 AND2x2_ASAP7_75t_L + PLACED ( 18360 3240 ) N ;
    - cell29 SDFHx1_ASAP7_75t_L + PLACED ( 20520 3240 ) N ;
    - cell30 INVx1_ASAP7_75t_L + PLACED ( 1080 4320 ) N ;
    - cell31 NAND2xp5_ASAP7_75t_L + PLACED ( 3240 4320 ) N ;
    - cell32 BUFx2_ASAP7_75t_L + PLACED ( 5400 4320 ) N ;
    - cell33 AND2x2_ASAP7_75t_L + PLACED ( 7560 4320 ) N ;
    - cell34 SDFHx1_ASAP7_75t_L + PLACED ( 9720 4320 ) N ;
    - cell35 INVx1_ASAP7_75t_L + PLACED ( 11880 4320 ) N ;
    - cell36 NAND2xp5_ASAP7_75t_L + PLACED ( 14040 4320 ) N ;
    - cell37 BUFx2_ASAP7_75t_L + PLACED ( 16200 4320 ) N ;
    - cell38 AND2x2_ASAP7_75t_L + PLACED ( 18360 4320 ) N ;
    - cell39 SDFHx1_ASAP7_75t_L + PLACED ( 20520 4320 ) N ;
END COMPONENTS
END DESIGN
