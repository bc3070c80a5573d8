VERSION 5.8 ;
DESIGN cells_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 8100 ) ;
COMPONENTS 6 ;
    - u_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - u_gate ICGx4_ASAP7_75t_L + PLACED ( 1000 270 ) N ;
    - hold12 BUFx2_ASAP7_75t_R + PLACED ( 2000 270 ) N ;
    - _123_ NAND2xp5_ASAP7_75t_SL + PLACED ( 3000 270 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 4000 270 ) N ;
    - u_ram fakeram_256x128 + FIXED ( 0 1000 ) N ;
END DESIGN
