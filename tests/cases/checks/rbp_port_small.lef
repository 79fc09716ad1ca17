VERSION 5.8 ;
BUSBITCHARS "[]" ;
MACRO rbp_port
  CLASS BLOCK ;
  SIZE 40.000 BY 30.000 ;
  PIN rx_flit_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 6.000 0.100 6.024 ;
    END
  END rx_flit_valid
  PIN line_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 39.900 15.000 40.000 15.024 ;
    END
  END line_valid
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 20.000 0.000 20.024 0.100 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 21.000 0.000 21.024 0.100 ;
    END
  END scan_in[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 20.000 29.900 20.024 30.000 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 21.000 29.900 21.024 30.000 ;
    END
  END scan_out[1]
END rbp_port
END LIBRARY
