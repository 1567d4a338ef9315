# Kit set-up case: a kit that ships fakeram7_256x256 as fakeram_256x256, on which the set-up must fail
VERSION 5.8 ;
MACRO INVx2_ASAP7_75t_R
END INVx2_ASAP7_75t_R
END LIBRARY
