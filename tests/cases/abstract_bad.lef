VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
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
        RECT  0 15 0.24 15.024 ;
    END
  END arr_valid[0]
  PIN deq_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20 0 20.024 0.24 ;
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
        RECT  6 1 8 19 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT  0 0 32 10 ;
      RECT  0 10 16 20 ;
    LAYER M2 ;
      RECT  0 0 32 20 ;
    LAYER OVERLAP ;
      POLYGON  0 0 0 20 16 20 16 10 32 10 32 0 ;
  END
END mcs_top

END LIBRARY
