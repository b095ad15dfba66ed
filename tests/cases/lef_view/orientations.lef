# ============================================================================
# orientations.lef : abstract of orientations.def
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO orientations
  FOREIGN orientations 0 0 ;
  CLASS BLOCK ;
  SIZE 21.08 BY 32.16 ;
  PIN pN
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  3.068 12.06 3.092 12.46 ;
      LAYER M5 ;
        RECT  3.12 12.148 3.28 12.172 ;
    END
  END pN
  PIN pS
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  5.068 12.86 5.092 13.26 ;
      LAYER M5 ;
        RECT  4.88 13.148 5.04 13.172 ;
    END
  END pS
  PIN pW
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  6.78 14.148 7.18 14.172 ;
      LAYER M5 ;
        RECT  7.068 14.2 7.092 14.36 ;
    END
  END pW
  PIN pE
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  8.98 15.148 9.38 15.172 ;
      LAYER M5 ;
        RECT  9.068 14.96 9.092 15.12 ;
    END
  END pE
  PIN pFN
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  11.068 16.06 11.092 16.46 ;
      LAYER M5 ;
        RECT  10.88 16.148 11.04 16.172 ;
    END
  END pFN
  PIN pFS
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  13.068 16.86 13.092 17.26 ;
      LAYER M5 ;
        RECT  13.12 17.148 13.28 17.172 ;
    END
  END pFS
  PIN pFW
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  14.98 18.148 15.38 18.172 ;
      LAYER M5 ;
        RECT  15.068 18.2 15.092 18.36 ;
    END
  END pFW
  PIN pFE
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.78 19.148 17.18 19.172 ;
      LAYER M5 ;
        RECT  17.068 18.96 17.092 19.12 ;
    END
  END pFE
  OBS
  END
END orientations
END LIBRARY
