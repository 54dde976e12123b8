# Abstract with its size, pins and supplies off the DEF
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO abstract_case
  CLASS BLOCK ;
  SIZE 2.0 BY 2.048 ;
  PIN data_on_reserved
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.000 0.256 0.070 0.288 ;
    END
  END data_on_reserved
  PIN data_between
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.368 0.000 0.400 0.070 ;
    END
  END data_between
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0.200 0.000 1.000 2.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 1.000 0.000 1.800 2.000 ;
    END
  END VSS
  OBS
    LAYER M6 ;
      RECT 0.000 0.576 2.000 2.000 ;
  END
END abstract_case
END LIBRARY
