VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO binner
  FOREIGN binner 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 20 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.352 19.916 20.376 20 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  0 10 0.04 11.6 ;
        RECT  39.96 10 40 11.6 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  15.4 2 17 18 ;
    END
  END VSS
  OBS
    LAYER M8 ;
     RECT  0 0 40 20 ;
    LAYER M9 ;
     RECT  0 0 40 20 ;
  END
END binner
END LIBRARY
