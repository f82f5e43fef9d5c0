VERSION 5.8 ;
MACRO l2_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 229.824 BY 181.440 ;
END l2_bank
END LIBRARY
