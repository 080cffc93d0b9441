# Abstract with a misplaced pin and an M8 shape
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO crocodile_dmx
  FOREIGN crocodile_dmx 0 0 ;
  CLASS BLOCK ;
  SIZE 241.38 BY 122.85 ;
  PIN apb_pclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  113.664 122.781 113.696 122.85 ;
    END
  END apb_pclk
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.376 0 5.4 0.084 ;
    END
  END core_clk
  PIN pcs_rx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.296 60.096 241.38 60.12 ;
    END
  END pcs_rx_valid
  PIN pcs_tx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 83.456 0.069 83.488 ;
    END
  END pcs_tx_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  4.588 2.151 5.132 120.699 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  9.988 2.151 10.532 120.699 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 241.38 122.85 ;
    LAYER M7 ;
     RECT  0 0 241.38 122.85 ;
    LAYER M8 ;
     RECT  20 20 60 40 ;
  END
END crocodile_dmx
END LIBRARY
