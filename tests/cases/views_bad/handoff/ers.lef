# Abstract of the routed layout in ers.def, one micron short, with tx_valid 0.1 um off and no M3 blockage
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ers
  FOREIGN ers 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 11 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.988 0.084 6.012 ;
    END
  END clk_core
  PIN rx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.988 0.084 3.012 ;
    END
  END rx_valid
  PIN tx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.088 0 10.112 0.084 ;
    END
  END tx_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  4.2 1 5.8 11 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  14.2 1 15.8 11 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20 12 ;
    LAYER M4 ;
     RECT  0 0 20 12 ;
    LAYER M5 ;
     RECT  0 0 20 12 ;
    LAYER M9 ;
     RECT  0 0 20 12 ;
  END
END ers

END LIBRARY
