# Abstract of a small start layout: a clock pin, a bus bit and a supply strap
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO arundo
  FOREIGN arundo 0 0 ;
  CLASS BLOCK ;
  SIZE 240 BY 60 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 1.934400 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 26.96 0.72 27.16 ;
    END
  END clk_core
  PIN m_res_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  239.28 20.12 240 20.32 ;
    END
  END m_res_tdata[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  48 11.12 52 48.88 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
      RECT  0 0 240 60 ;
  END
END arundo

END LIBRARY
