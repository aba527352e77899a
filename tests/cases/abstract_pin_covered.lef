VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
USEMINSPACING OBS OFF ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO mcs_top
  CLASS BLOCK ;
  SIZE 32 BY 20 ;
  PIN arr_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.928 0.24 14.952 ;
    END
  END arr_valid[0]
  PIN deq_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  15.76 14 16 14.024 ;
    END
  END deq_valid[0]
  PIN deq_valid[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24 9.76 24.024 10 ;
    END
  END deq_valid[8]
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8 0 8.024 0.24 ;
    END
  END core_clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2 1 4 19 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  6 1 8 9 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT  0 0 32 10 ;
      RECT  0 10 16 20 ;
    LAYER M2 ;
      RECT  0 0 32 10 ;
      RECT  0 10 16 20 ;
    LAYER M3 ;
      RECT  0 0 32 10 ;
      RECT  0 10 16 20 ;
    LAYER M4 ;
      RECT  0 0 32 10 ;
      RECT  0 10 16 14.856 ;
      RECT  0 15.024 16 20 ;
      RECT  0.312 14.856 16 15.024 ;
    LAYER M5 ;
      RECT  0 10 16 20 ;
      RECT  0 0 7.928 10 ;
      RECT  7.928 0.312 8.096 10 ;
      RECT  8.096 0 23.5 10 ;
      RECT  23.5 0 24.5 9.5 ;
      RECT  24.5 0 32 10 ;
    LAYER M6 ;
      RECT  0 0 32 10 ;
      RECT  0 10 16 20 ;
    LAYER M7 ;
      RECT  0 0 32 10 ;
      RECT  0 10 16 20 ;
    LAYER OVERLAP ;
      POLYGON  0 0 0 20 16 20 16 10 32 10 32 0 ;
  END
END mcs_top

END LIBRARY
