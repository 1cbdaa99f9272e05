VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO vrd
  FOREIGN vrd 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 32 ;
  PIN s_axil_awaddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.012 0 3.036 0.084 ;
    END
  END s_axil_awaddr[0]
  PIN s_axil_awaddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.156 0 3.18 0.084 ;
    END
  END s_axil_awaddr[1]
  PIN tck
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.036 0 6.06 0.084 ;
    END
  END tck
  PIN tdi
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.18 0 6.204 0.084 ;
    END
  END tdi
  PIN tdo
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.468 0 6.492 0.084 ;
    END
  END tdo
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  4 0 6 32 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  11 0 13 32 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20 32 ;
    LAYER M2 ;
     RECT  0 0 20 32 ;
    LAYER M3 ;
     RECT  0 0 20 32 ;
    LAYER M4 ;
     RECT  0 0 20 32 ;
    LAYER M5 ;
     RECT  0 0 20 32 ;
    LAYER M6 ;
     RECT  0 0 20 32 ;
    LAYER M7 ;
     RECT  0 0 20 32 ;
    LAYER M8 ;
     RECT  0 0 20 32 ;
    LAYER M9 ;
     RECT  0 0 4 32 ;
     RECT  6 0 11 32 ;
     RECT  13 0 20 32 ;
  END
END vrd

END LIBRARY
