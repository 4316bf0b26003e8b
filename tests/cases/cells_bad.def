VERSION 5.8 ;
DESIGN ers ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 7 ;
    - u_ram fakeram7_256x32 + FIXED ( 0 0 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 10000 0 ) N ;
    - cell_0 INVx1_ASAP7_75t_R + PLACED ( 10108 0 ) N ;
    - cell_1 NAND2xp5_ASAP7_75t_L + PLACED ( 10300 0 ) N ;
    - cell_2 BUFx2_ASAP7_75t_SL + PLACED ( 10600 0 ) N ;
    - cell_3 HB1xp67_ASAP7_75t_SL + PLACED ( 11000 0 ) N ;
    - cell_4 AND2x2_ASAP7_75t_R ;
END COMPONENTS
END DESIGN
