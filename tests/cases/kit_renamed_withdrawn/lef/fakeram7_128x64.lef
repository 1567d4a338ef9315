# Kit set-up case: a kit that ships fakeram7_256x256 as fakeram_256x256, on which the set-up must fail
VERSION 5.7 ;
MACRO fakeram7_128x64
  CLASS BLOCK ;
END fakeram7_128x64
END LIBRARY
