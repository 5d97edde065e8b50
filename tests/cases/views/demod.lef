VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO demod
  FOREIGN demod 0 0 ;
  CLASS BLOCK ;
  SIZE 60 BY 40 ;
  PIN clk_fec
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  59.28 20.0 60 20.2 ;
    END
  END clk_fec
  PIN m_axis_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  59.28 22.0 60 22.2 ;
    END
  END m_axis_tready
  PIN in_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 10.0 0.72 10.2 ;
    END
  END in_i[0]
  PIN in_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 12.0 0.72 12.2 ;
    END
  END in_i[1]
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  59.28 24.0 60 24.2 ;
    END
  END m_axis_tvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  10 0 14 40 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  30 0 34 40 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 60 40 ;
    LAYER Metal2 ;
     RECT  0 0 60 40 ;
    LAYER Metal3 ;
     RECT  0 0 60 40 ;
    LAYER Metal4 ;
     RECT  0 0 60 40 ;
    LAYER Metal5 ;
     RECT  0 0 60 40 ;
  END
END demod

END LIBRARY
