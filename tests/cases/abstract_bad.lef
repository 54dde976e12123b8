# Abstract with reserved tracks covered
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO abstract_case
  CLASS BLOCK ;
  SIZE 2.0 BY 2.0 ;
  PIN data_on_reserved
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 0.256 0.070 0.288 ;
    END
  END data_on_reserved
  PIN data_between
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 0.368 0.070 0.400 ;
    END
  END data_between
  OBS
    LAYER M6 ;
      RECT 0.000 0.576 2.000 2.000 ;
    LAYER M7 ;
      RECT 0.064 0.000 0.224 2.000 ;
      RECT 0.200 0.000 0.480 2.000 ;
  END
END abstract_case
END LIBRARY
