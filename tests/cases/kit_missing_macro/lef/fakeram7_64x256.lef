# Kit set-up case: a kit without fakeram_256x64, on which the set-up must fail
VERSION 5.7 ;
MACRO fakeram7_64x256
  CLASS BLOCK ;
END fakeram7_64x256
END LIBRARY
