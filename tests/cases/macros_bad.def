# Illegal SRAM placements
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN macro_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 81000 81000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1460 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 79650 FS DO 1460 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_legal fakeram7_256x32 + FIXED ( 2160 2160 ) N ;
    - u_turned fakeram7_256x32 + FIXED ( 15120 50220 ) W ;
    - u_overlap fakeram7_256x32 + FIXED ( 6480 30240 ) FS ;
    - u_outside fakeram7_256x32 + FIXED ( 75600 2160 ) N ;
    - u_off_grid fakeram7_256x32 + FIXED ( 54027 2160 ) N ;
    - u_loose fakeram7_256x32 + PLACED ( 62640 37800 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 40000 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( u_legal clk ) ( u_turned clk ) ( u_overlap clk ) ( u_outside clk ) ( u_off_grid clk ) ( u_loose clk ) + USE SIGNAL ;
END NETS
END DESIGN
