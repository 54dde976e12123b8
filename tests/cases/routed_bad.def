# Routed design faults
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN routed_case ;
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
COMPONENTS 9 ;
    - clk_core_trunk_buffer_root BUFx12f_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - clk_core_tap_buffer_east BUFx12f_ASAP7_75t_L + FIXED ( 8100 1080 ) N ;
    - flop_tight SDFHx1_ASAP7_75t_R + PLACED ( 2160 1620 ) N ;
    - inverter_tight INVx1_ASAP7_75t_R + PLACED ( 3510 1620 ) N ;
    - flop_padded SDFHx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - filler_left FILLERxp5_ASAP7_75t_R + PLACED ( 2106 2160 ) N ;
    - filler_right FILLERxp5_ASAP7_75t_R + PLACED ( 3510 2160 ) N ;
    - inverter_spaced INVx1_ASAP7_75t_R + PLACED ( 3618 2160 ) N ;
    - inverter_far INVx1_ASAP7_75t_R + PLACED ( 6480 1620 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 1168 ) N ;
END PINS
NETS 4 ;
    - clk_core ( PIN clk_core ) ( clk_core_trunk_buffer_root A ) + USE CLOCK
      + ROUTED M6 ( 0 1168 ) ( 1300 1168 ) ;
    - clk_core_trunk_root ( clk_core_trunk_buffer_root Y ) ( clk_core_tap_buffer_east A ) + USE CLOCK
      + ROUTED M3 ( 1701 1300 ) ( 1701 4000 )
      NEW M3 ( 1701 4000 ) ( 8200 4000 ) ;
    - data ( inverter_far Y ) ( inverter_tight A ) + USE SIGNAL
      + ROUTED M6 ( 3800 2064 ) ( 6600 2064 ) ;
    - spare ( inverter_spaced Y ) + USE SIGNAL
      + ROUTED M6 ( 3800 2128 ) ( 6600 2128 ) ;
END NETS
END DESIGN
