# Die and pins of the abstract cases
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN abstract_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
PINS 4 ;
    - data_on_reserved + NET data_on_reserved + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 272 ) N ;
    - data_between + NET data_between + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 384 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -400 -1000 ) ( 400 1000 )
        + FIXED ( 600 1000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -400 -1000 ) ( 400 1000 )
        + FIXED ( 1400 1000 ) N ;
END PINS
END DESIGN
