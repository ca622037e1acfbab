# ====================================================================
# bad.lef : abstract that disagrees with bad.def
# ====================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sched
  FOREIGN sched 0 0 ;
  CLASS BLOCK ;
  SIZE 1000 BY 790 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  499.9 799.28 500.1 800 ;
    END
  END clk_core
  PIN trk_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 410.9 0.72 411.1 ;
    END
  END trk_valid
  PIN path_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  999.28 399.9 1000 400.1 ;
    END
  END path_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  98.9 0 101.1 800 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 1000 800 ;
  END
END sched
END LIBRARY
