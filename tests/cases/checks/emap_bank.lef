VERSION 5.8 ;
MACRO emap_bank
  CLASS BLOCK ;
  SIZE 907.68 BY 605.64 ;
END emap_bank
END LIBRARY
