# ---------------------------------------------------------------------------
# dpin.lef    Abstract of the stand-in block of the hand-off cases
# ---------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dpin
  FOREIGN dpin 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 32 ;
  PIN rx_clk0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 12.000 0.240 12.024 ;
    END
  END rx_clk0
  PIN rx_valid0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 14.000 0.240 14.024 ;
    END
  END rx_valid0
  PIN rx_clk1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 16.000 0.240 16.024 ;
    END
  END rx_clk1
  PIN rx_valid1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 18.000 0.240 18.024 ;
    END
  END rx_valid1
  PIN rx_clk2
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 20.000 0.240 20.024 ;
    END
  END rx_clk2
  PIN rx_valid2
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 22.000 0.240 22.024 ;
    END
  END rx_valid2
  PIN rx_clk3
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 24.000 0.240 24.024 ;
    END
  END rx_clk3
  PIN rx_valid3
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 26.000 0.240 26.024 ;
    END
  END rx_valid3
  PIN ts_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.760 12.000 20.000 12.024 ;
    END
  END ts_valid
  PIN ts_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.760 14.000 20.000 14.024 ;
    END
  END ts_ready
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.000 31.760 10.024 32.000 ;
    END
  END core_clk
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.000 0.000 6.024 0.240 ;
    END
  END test_mode
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.600 0.000 6.624 0.240 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.200 0.000 7.224 0.240 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.800 0.000 7.824 0.240 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.400 0.000 8.424 0.240 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.000 0.000 9.024 0.240 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.600 0.000 9.624 0.240 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.200 0.000 10.224 0.240 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.800 0.000 10.824 0.240 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.400 0.000 11.424 0.240 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.000 0.000 12.024 0.240 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.600 0.000 12.624 0.240 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.200 0.000 13.224 0.240 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.800 0.000 13.824 0.240 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.400 0.000 14.424 0.240 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.000 0.000 15.024 0.240 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.600 0.000 15.624 0.240 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.200 0.000 16.224 0.240 ;
    END
  END scan_out[7]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  4.000 1.000 5.600 31.000 ;
        RECT  12.000 1.000 13.600 31.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  8.000 1.000 9.600 31.000 ;
        RECT  16.000 1.000 17.600 31.000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 9.72 20 32 ;
     RECT  5.022 0 20 9.72 ;
    LAYER M2 ;
     RECT  0 9.72 20 32 ;
     RECT  5.022 0 20 9.72 ;
    LAYER M3 ;
     RECT  0 9.72 20 32 ;
     RECT  5.022 0 20 9.72 ;
    LAYER M4 ;
     RECT  0 9.72 20 32 ;
     RECT  5.022 0 20 9.72 ;
    LAYER M5 ;
     RECT  0 9.72 20 32 ;
     RECT  5.022 0 20 9.72 ;
    LAYER M6 ;
     RECT  0 9.72 20 32 ;
     RECT  5.022 0 20 9.72 ;
    LAYER M7 ;
     RECT  0 9.72 20 32 ;
     RECT  5.022 0 20 9.72 ;
    LAYER M8 ;
     RECT  0 0 20 32 ;
  END
END dpin
END LIBRARY
