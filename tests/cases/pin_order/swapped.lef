VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small_block
  FOREIGN small_block 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 12 ;
  PIN a_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.863 11.6 2.887 12 ;
    END
  END a_in[0]
  PIN a_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.363 11.6 6.387 12 ;
    END
  END a_in[1]
  PIN a_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  4.609 11.6 4.641 12 ;
    END
  END a_in[2]
  PIN b_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  16.234 11.6 16.266 12 ;
    END
  END b_in[0]
  PIN b_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.738 11.6 12.762 12 ;
    END
  END b_in[1]
  PIN c_out[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  16.984 0 17.016 0.4 ;
    END
  END c_out[0]
  PIN c_out[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.988 0 13.012 0.4 ;
    END
  END c_out[1]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  8.109 11.6 8.141 12 ;
    END
  END clk
  PIN d_out
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  6.984 0 7.016 0.4 ;
    END
  END d_out
  PIN d_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.988 0 3.012 0.4 ;
    END
  END d_valid
  PIN l2_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.988 0.4 5.012 ;
    END
  END l2_in[0]
  PIN l2_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 6.984 0.4 7.016 ;
    END
  END l2_in[1]
  PIN l2_out[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.6 4.988 20 5.012 ;
    END
  END l2_out[0]
  PIN l2_out[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  19.6 6.984 20 7.016 ;
    END
  END l2_out[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2 1 3 11 ;
    END
  END VDD
  OBS
    LAYER M9 ;
     RECT  0 0 20 12 ;
  END
END small_block
END LIBRARY
