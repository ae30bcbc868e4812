VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small_level
  FOREIGN small_level 0 0 ;
  CLASS BLOCK ;
  SIZE 20.016 BY 16.200 ;
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 8.928 0.300 8.952 ;
    END
  END rst_n
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.32 15.9 4.344 16.2 ;
    END
  END data_in[0]
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  12.096 9.0 12.12 9.3 ;
    END
  END data_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2.28 1.071 3.88 15.219 ;
        RECT  13.08 1.071 14.68 8.0 ;
      LAYER M8 ;
        RECT  1.08 4.577 18.556 6.177 ;
    END
  END VDD
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.64 0.3 8.664 ;
    END
  END clk
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  7.68 0.793 9.28 15.219 ;
      LAYER M8 ;
        RECT  1.08 0.793 19.28 2.393 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     POLYGON 0.0 0.0 0.0 16.2 12.006 16.2 12.006 9.0 20.016 9.0 20.016 0.0 ;
    LAYER M4 ;
     POLYGON 0.0 0.0 0.0 8.592 0.372 8.592 0.372 8.712 0.0 8.712 0.0 8.88 0.372 8.88 0.372 9.0
             0.0 9.0 0.0 16.2 12.006 16.2 12.006 9.0 20.016 9.0 20.016 0.0 ;
    LAYER M7 ;
     POLYGON 0.0 0.0 0.0 16.2 12.006 16.2 12.006 9.0 20.016 9.0 20.016 0.0 ;
  END
END small_level

END LIBRARY
