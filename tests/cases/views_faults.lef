# Planted fault: pat_data[0] lies on the north edge, the database has it on the south edge.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO stim
  FOREIGN stim 0 0 ;
  CLASS BLOCK ;
  SIZE 120 BY 110 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  80.01 109 80.29 110 ;
    END
  END clk
  PIN pat_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  19.87 109 20.15 110 ;
    END
  END pat_data[0]
  PIN pat_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  40.11 0 40.39 1 ;
    END
  END pat_ready
  PIN rb_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  59.89 0 60.17 1 ;
    END
  END rb_in[0]
  PIN rb_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  59.89 109 60.17 110 ;
    END
  END rb_out[0]
  PIN row_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  19.87 109 20.15 110 ;
    END
  END row_tdata[0]
  PIN row_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  29.99 109 30.27 110 ;
    END
  END row_tready
  PIN web_enc_a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 54.85 1 55.15 ;
    END
  END web_enc_a
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT  0 17.44 120 20.64 ;
        RECT  0 71.84 120 75.04 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  0 44.64 120 47.84 ;
        RECT  0 99.04 120 102.24 ;
    END
  END VDD
  OBS
    LAYER li1 ;
     RECT  0 0 120 110 ;
    LAYER met1 ;
     RECT  0 0 120 110 ;
    LAYER met2 ;
     RECT  0 0 120 110 ;
    LAYER met3 ;
     RECT  0 0 120 110 ;
    LAYER met4 ;
     RECT  0 0 120 110 ;
  END
END stim
END LIBRARY
