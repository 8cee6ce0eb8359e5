# pcs_valid[1] is left out
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO demapper
  CLASS BLOCK ;
  SIZE 10.8 BY 10.8 ;
  PIN line_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.4 10.716 5.424 10.8 ;
    END
  END line_clk
  PIN rx_data0[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 7.2 0.084 7.224 ;
    END
  END rx_data0[0]
  PIN rx_data0[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 3.6 0.084 3.624 ;
    END
  END rx_data0[1]
  PIN pcs_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 10.716 7.2 10.8 7.224 ;
    END
  END pcs_valid[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 2.98 1.071 4.58 9.729 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 6.22 1.071 7.82 9.729 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 10.8 10.8 ;
  END
END demapper

END LIBRARY
