VERSION 5.8 ;
MACRO eps_slice
  CLASS BLOCK ;
  SIZE 150 BY 240 ;
END eps_slice
END LIBRARY
