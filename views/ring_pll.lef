VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO ring_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN ring_pll 0 0 ;
  SIZE 40.000 BY 40.000 ;
  SYMMETRY Y ;
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M7 ;
        RECT 14.208 39.500 14.240 40.000 ;
    END
  END ref_clk
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 15.488 39.500 15.520 40.000 ;
    END
  END enable
  PIN divider[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 16.768 39.500 16.800 40.000 ;
    END
  END divider[0]
  PIN divider[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 18.048 39.500 18.080 40.000 ;
    END
  END divider[1]
  PIN divider[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 19.328 39.500 19.360 40.000 ;
    END
  END divider[2]
  PIN divider[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 20.608 39.500 20.640 40.000 ;
    END
  END divider[3]
  PIN divider[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 21.888 39.500 21.920 40.000 ;
    END
  END divider[4]
  PIN divider[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 23.168 39.500 23.200 40.000 ;
    END
  END divider[5]
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 24.448 39.500 24.480 40.000 ;
    END
  END lock
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M7 ;
        RECT 25.728 39.500 25.760 40.000 ;
    END
  END clk_out
  PIN VDD_PLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 1.728 20.000 2.272 40.000 ;
        RECT 3.776 20.000 4.320 40.000 ;
        RECT 5.824 20.000 6.368 40.000 ;
        RECT 7.872 20.000 8.416 40.000 ;
    END
  END VDD_PLL
  PIN VSS_PLL
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 31.552 20.000 32.096 40.000 ;
        RECT 33.600 20.000 34.144 40.000 ;
        RECT 35.648 20.000 36.192 40.000 ;
        RECT 37.696 20.000 38.240 40.000 ;
    END
  END VSS_PLL
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 40.000 40.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 40.000 40.000 ;
  END
END ring_pll

END LIBRARY
