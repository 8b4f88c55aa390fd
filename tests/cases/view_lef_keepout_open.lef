# fec_rx abstract cut down to a few pins, with the keep-out (120.528 76.680 to the corner) left open
# on every layer but no OVERLAP outline: must fail make check-views-test
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO fec_rx
  FOREIGN fec_rx 0 0 ;
  CLASS BLOCK ;
  SIZE 160.758 BY 115.02 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.504 0.12 57.528 ;
    END
  END clk
  PIN tx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  160.638 39.264 160.758 39.288 ;
    END
  END tx_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  2.98 1.071 4.58 113.949 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  5.58 1.071 7.18 113.949 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0.619 120.528 115.02 ;
     RECT  120.528 0.619 160.758 76.68 ;
    LAYER M2 ;
     RECT  0 0.619 120.528 115.02 ;
     RECT  120.528 0.619 160.758 76.68 ;
    LAYER M3 ;
     RECT  0 0.619 120.528 115.02 ;
     RECT  120.528 0.619 160.758 76.68 ;
    LAYER M4 ;
     RECT  0 0.619 120.528 115.02 ;
     RECT  120.528 0.619 160.758 76.68 ;
    LAYER M5 ;
     RECT  0 0.619 120.528 115.02 ;
     RECT  120.528 0.619 160.758 76.68 ;
    LAYER M6 ;
     RECT  0 0.619 120.528 115.02 ;
     RECT  120.528 0.619 160.758 76.68 ;
    LAYER M7 ;
     RECT  0 0.619 120.528 115.02 ;
     RECT  120.528 0.619 160.758 76.68 ;
    LAYER M8 ;
     RECT  0 0.619 120.528 115.02 ;
     RECT  120.528 0.619 160.758 76.68 ;
    LAYER M9 ;
     RECT  0 0.619 120.528 115.02 ;
     RECT  120.528 0.619 160.758 76.68 ;
    LAYER Pad ;
     RECT  0 0.619 120.528 115.02 ;
     RECT  120.528 0.619 160.758 76.68 ;
  END
END fec_rx

END LIBRARY
