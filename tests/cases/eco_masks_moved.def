# tests/cases/digest_unrouted.def with u_b moved from x 4320 to 6480
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN digest_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - u_a INVx2_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - u_b INVx2_ASAP7_75t_L + PLACED ( 6480 2160 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER ;
END SPECIALNETS
NETS 1 ;
    - n1 ( u_a Y ) ( u_b A ) + USE SIGNAL ;
END NETS
END DESIGN
