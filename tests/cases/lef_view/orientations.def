# ============================================================================
# orientations.def : one pin in each orientation, die off the origin
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN orientations ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 1080 2160 ) ( 22160 34320 ) ;
PINS 8 ;
    - pN + NET pN + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 300 )
        + LAYER M5 ( 40 -12 ) ( 200 12 )
        + FIXED ( 4160 14320 ) N ;
    - pS + NET pS + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 300 )
        + LAYER M5 ( 40 -12 ) ( 200 12 )
        + FIXED ( 6160 15320 ) S ;
    - pW + NET pW + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 300 )
        + LAYER M5 ( 40 -12 ) ( 200 12 )
        + FIXED ( 8160 16320 ) W ;
    - pE + NET pE + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 300 )
        + LAYER M5 ( 40 -12 ) ( 200 12 )
        + FIXED ( 10160 17320 ) E ;
    - pFN + NET pFN + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 300 )
        + LAYER M5 ( 40 -12 ) ( 200 12 )
        + FIXED ( 12160 18320 ) FN ;
    - pFS + NET pFS + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 300 )
        + LAYER M5 ( 40 -12 ) ( 200 12 )
        + FIXED ( 14160 19320 ) FS ;
    - pFW + NET pFW + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 300 )
        + LAYER M5 ( 40 -12 ) ( 200 12 )
        + FIXED ( 16160 20320 ) FW ;
    - pFE + NET pFE + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 300 )
        + LAYER M5 ( 40 -12 ) ( 200 12 )
        + FIXED ( 18160 21320 ) FE ;
END PINS
NETS 8 ;
    - pN ( PIN pN ) ;
    - pS ( PIN pS ) ;
    - pW ( PIN pW ) ;
    - pE ( PIN pE ) ;
    - pFN ( PIN pFN ) ;
    - pFS ( PIN pFS ) ;
    - pFW ( PIN pFW ) ;
    - pFE ( PIN pFE ) ;
END NETS
END DESIGN
