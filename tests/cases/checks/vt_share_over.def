# DEF with 40% SLVT cells once tap and fill cells are set aside
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 30 ;
    - nand2xp5_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - nand2xp5_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
    - nand2xp5_2 NAND2xp5_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - nand2xp5_3 NAND2xp5_ASAP7_75t_SL + PLACED ( 1620 0 ) N ;
    - bufx4_0 BUFx4_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - bufx4_1 BUFx4_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - bufx4_2 BUFx4_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - bufx4_3 BUFx4_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - invx1_0 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - invx1_1 INVx1_ASAP7_75t_L + PLACED ( 540 0 ) N ;
    - tapcell_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - tapcell_1 TAPCELL_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - tapcell_2 TAPCELL_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - tapcell_3 TAPCELL_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - tapcell_4 TAPCELL_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - tapcell_5 TAPCELL_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
    - tapcell_6 TAPCELL_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - tapcell_7 TAPCELL_ASAP7_75t_R + PLACED ( 3780 0 ) N ;
    - tapcell_8 TAPCELL_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - tapcell_9 TAPCELL_ASAP7_75t_R + PLACED ( 4860 0 ) N ;
    - tapcell_10 TAPCELL_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - tapcell_11 TAPCELL_ASAP7_75t_R + PLACED ( 5940 0 ) N ;
    - fillerxp5_0 FILLERxp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - fillerxp5_1 FILLERxp5_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - fillerxp5_2 FILLERxp5_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - fillerxp5_3 FILLERxp5_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - fillerxp5_4 FILLERxp5_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - fillerxp5_5 FILLERxp5_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
    - fillerxp5_6 FILLERxp5_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - fillerxp5_7 FILLERxp5_ASAP7_75t_R + PLACED ( 3780 0 ) N ;
END COMPONENTS
END DESIGN
