# Kit set-up case: a kit without fakeram_256x64, on which the set-up must fail
VERSION 5.8 ;
MACRO INVx2_ASAP7_75t_L
END INVx2_ASAP7_75t_L
END LIBRARY
