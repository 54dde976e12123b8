# Trunk jog beside a pin
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN routed_jog_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 12960 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 200 BY 1 STEP 54 0 ;
TRACKS X 116 DO 161 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 161 STEP 80 LAYER Pad ;
TRACKS X 116 DO 161 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 161 STEP 80 LAYER M9 ;
TRACKS X 116 DO 161 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 161 STEP 80 LAYER M8 ;
TRACKS X 16 DO 203 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 203 STEP 64 LAYER M7 ;
TRACKS X 60 DO 269 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 203 STEP 64 LAYER M6 ;
TRACKS X 12 DO 270 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 270 STEP 48 LAYER M5 ;
TRACKS X 45 DO 359 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 270 STEP 48 LAYER M4 ;
TRACKS X 9 DO 360 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 360 STEP 36 LAYER M3 ;
TRACKS X 9 DO 360 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 48 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 48 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 48 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 48 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 48 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 48 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 47 STEP 270 LAYER M2 ;
TRACKS X 9 DO 360 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 360 STEP 36 LAYER M1 ;
COMPONENTS 2 ;
    - clk_core_trunk_buffer_root BUFx12f_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - clk_core_tap_buffer_east BUFx12f_ASAP7_75t_L + FIXED ( 8100 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 1168 ) N ;
END PINS
NETS 2 ;
    - clk_core ( PIN clk_core ) ( clk_core_trunk_buffer_root A ) + USE CLOCK
      + ROUTED M6 ( 0 1168 ) ( 1125 1168 ) VIA56
      NEW M5 ( 1125 1168 ) VIA45
      NEW M4 ( 1125 1168 ) VIA34
      NEW M3 ( 1125 1168 ) VIA23
      NEW M2 ( 1125 1168 ) ( 1107 1168 ) VIA12 ;
    - clk_core_trunk_root ( clk_core_trunk_buffer_root Y ) ( clk_core_tap_buffer_east A ) + USE CLOCK
      + ROUTED M1 ( 2025 1232 ) VIA12
      NEW M2 ( 2025 1232 ) VIA23
      NEW M3 ( 2025 1232 ) VIA34
      NEW M4 ( 2025 1232 ) VIA45
      NEW M5 ( 2025 1232 ) VIA56
      NEW M6 ( 2025 1232 ) ( 8031 1232 ) VIA56
      NEW M5 ( 8031 1232 ) VIA45
      NEW M4 ( 8031 1232 ) ( 8127 1232 ) VIA34
      NEW M3 ( 8127 1232 ) VIA23
      NEW M2 ( 8127 1232 ) VIA12
      NEW M6 ( 5000 1232 ) VIA56 ;
END NETS
END DESIGN
