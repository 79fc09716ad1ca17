VERSION 5.8 ;
MACRO rbp_port
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
END rbp_port
END LIBRARY
