# Kit set-up case: the withdrawn shape under its own name, present because the macro list refuses a kit without it
VERSION 5.7 ;
MACRO fakeram7_256x256
  CLASS BLOCK ;
END fakeram7_256x256
END LIBRARY
