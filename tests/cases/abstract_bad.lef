VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

# A cut-down port_pair abstract with two faults: port0_rx_valid sits on the
# north edge in place of the south, and the M6 obstruction stops at x = 120 um.
MACRO port_pair
  FOREIGN port_pair 0 0 ;
  CLASS BLOCK ;
  SIZE 170.208 BY 52.92 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.72 52.728 168.744 52.92 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.336 52.728 162.36 52.92 ;
    END
  END rst_n
  PIN request_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.336 52.728 138.36 52.92 ;
    END
  END request_valid[0]
  PIN xbar_in[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.744 52.728 3.768 52.92 ;
    END
  END xbar_in[0]
  PIN port0_rx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.152 52.728 1.176 52.92 ;
    END
  END port0_rx_valid
  PIN port1_tx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.024 0 129.048 0.192 ;
    END
  END port1_tx_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0.432 2.493 169.776 2.781 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0.432 5.193 169.776 5.481 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0.432 0 169.776 52.92 ;
    LAYER M2 ;
     RECT  0.432 0 169.776 52.92 ;
    LAYER M3 ;
     RECT  0.432 0 169.776 52.92 ;
    LAYER M4 ;
     RECT  0.432 0 169.776 52.92 ;
    LAYER M5 ;
     RECT  0.432 0 169.776 52.92 ;
    LAYER M6 ;
     RECT  0.432 0 120.0 52.92 ;
  END
END port_pair
END LIBRARY
