# Kit set-up case: the withdrawn fakeram7_256x256 under another file name, which the set-up must find by its MACRO name
VERSION 5.7 ;
PROPERTYDEFINITIONS
  MACRO width INTEGER ;
END PROPERTYDEFINITIONS
MACRO fakeram7_256x256
  PROPERTY width 256 ;
  CLASS BLOCK ;
END fakeram7_256x256
END LIBRARY
