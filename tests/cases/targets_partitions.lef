VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bin_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 141.966 BY 77.22 ;
END bin_partition

MACRO setup_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 33.642 BY 162.54 ;
END setup_partition

END LIBRARY
