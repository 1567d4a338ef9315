# Kit set-up case: a kit without fakeram_256x64, on which the set-up must fail
VERSION 5.7 ;
MACRO fakeregfile_128x64
  CLASS BLOCK ;
END fakeregfile_128x64
END LIBRARY
