VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
- cell_a INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
- cell_b NAND2xp5_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
- cell_c BUFx2_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
- cell_d INVx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
END COMPONENTS
END DESIGN
