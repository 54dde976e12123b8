# Unconnected supplies
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN supply_case ;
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
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 200 BY 1 STEP 54 0 ;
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
TRACKS X 9 DO 360 STEP 36 LAYER M2 ;
TRACKS X 9 DO 360 STEP 36 LAYER M2 ;
TRACKS X 9 DO 360 STEP 36 LAYER M2 ;
TRACKS X 9 DO 360 STEP 36 LAYER M2 ;
TRACKS X 9 DO 360 STEP 36 LAYER M2 ;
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
VIAS 4 ;
    - via1_2_10800_18_1_300_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 300  ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
    - VIA34_1_2_58_52 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) + RECT V3 ( 17 -12 ) ( 35 12 ) + RECT V3 ( -35 -12 ) ( -17 12 ) ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( 17 -12 ) ( 41 12 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
END VIAS
COMPONENTS 4 ;
    - u_first INVx2_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_fourth BUFx2_ASAP7_75t_R + PLACED ( 8640 2160 ) N ;
    - u_second INVx2_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - u_third INVx2_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -5409 ) ( 60 5409 )
        + LAYER M5 ( -5436 -5409 ) ( -5316 5409 )
        + FIXED ( 7712 6480 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M5 ( -60 -5423 ) ( 60 5423 )
        + LAYER M5 ( -5436 -5423 ) ( -5316 5423 )
        + FIXED ( 7456 6480 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 6012 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 12918 6012 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( u_first VDD ) ( u_second VDD ) ( u_fourth VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 7712 1071 ) ( 7712 11889 )
      NEW M5 120 + SHAPE STRIPE ( 2336 1071 ) ( 2336 11889 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 11610 ) ( 11880 11610 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 11070 ) ( 11880 11070 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 10530 ) ( 11880 10530 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 9990 ) ( 11880 9990 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 9450 ) ( 11880 9450 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 8910 ) ( 11880 8910 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 8370 ) ( 11880 8370 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 7830 ) ( 11880 7830 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 7290 ) ( 11880 7290 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 6750 ) ( 11880 6750 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 6210 ) ( 11880 6210 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 5670 ) ( 11880 5670 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 5130 ) ( 11880 5130 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 4590 ) ( 11880 4590 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 4050 ) ( 11880 4050 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 3510 ) ( 11880 3510 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 2970 ) ( 11880 2970 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 2430 ) ( 11880 2430 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1890 ) ( 11880 1890 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 11880 1350 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 11610 ) ( 11880 11610 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 11070 ) ( 11880 11070 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 10530 ) ( 11880 10530 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 9990 ) ( 11880 9990 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 9450 ) ( 11880 9450 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 8910 ) ( 11880 8910 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 8370 ) ( 11880 8370 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 7830 ) ( 11880 7830 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 7290 ) ( 11880 7290 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 6750 ) ( 11880 6750 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 6210 ) ( 11880 6210 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 5670 ) ( 11880 5670 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 5130 ) ( 11880 5130 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 4590 ) ( 11880 4590 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 4050 ) ( 11880 4050 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 3510 ) ( 11880 3510 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2970 ) ( 11880 2970 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2430 ) ( 11880 2430 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1890 ) ( 11880 1890 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 11880 1350 )
      NEW M4 0 + SHAPE STRIPE ( 7712 11610 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7667 11610 ) ( 7757 11610 )
      NEW M3 0 + SHAPE STRIPE ( 7712 11610 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7712 11610 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7712 11070 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7667 11070 ) ( 7757 11070 )
      NEW M3 0 + SHAPE STRIPE ( 7712 11070 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7712 11070 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7712 10530 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7667 10530 ) ( 7757 10530 )
      NEW M3 0 + SHAPE STRIPE ( 7712 10530 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7712 10530 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7712 9990 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7667 9990 ) ( 7757 9990 )
      NEW M3 0 + SHAPE STRIPE ( 7712 9990 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7712 9990 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7712 9450 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7667 9450 ) ( 7757 9450 )
      NEW M3 0 + SHAPE STRIPE ( 7712 9450 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7712 9450 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7712 8910 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7667 8910 ) ( 7757 8910 )
      NEW M3 0 + SHAPE STRIPE ( 7712 8910 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7712 8910 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7712 8370 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7667 8370 ) ( 7757 8370 )
      NEW M3 0 + SHAPE STRIPE ( 7712 8370 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7712 8370 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7712 7830 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7667 7830 ) ( 7757 7830 )
      NEW M3 0 + SHAPE STRIPE ( 7712 7830 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7712 7830 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7712 7290 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7667 7290 ) ( 7757 7290 )
      NEW M3 0 + SHAPE STRIPE ( 7712 7290 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7712 7290 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7712 6750 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7667 6750 ) ( 7757 6750 )
      NEW M3 0 + SHAPE STRIPE ( 7712 6750 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7712 6750 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7712 6210 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7667 6210 ) ( 7757 6210 )
      NEW M3 0 + SHAPE STRIPE ( 7712 6210 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7712 6210 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7712 5670 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7667 5670 ) ( 7757 5670 )
      NEW M3 0 + SHAPE STRIPE ( 7712 5670 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7712 5670 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7712 5130 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7667 5130 ) ( 7757 5130 )
      NEW M3 0 + SHAPE STRIPE ( 7712 5130 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7712 5130 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7712 4590 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7667 4590 ) ( 7757 4590 )
      NEW M3 0 + SHAPE STRIPE ( 7712 4590 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7712 4590 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7712 4050 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7667 4050 ) ( 7757 4050 )
      NEW M3 0 + SHAPE STRIPE ( 7712 4050 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7712 4050 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7712 3510 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7667 3510 ) ( 7757 3510 )
      NEW M3 0 + SHAPE STRIPE ( 7712 3510 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7712 3510 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7712 2970 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7667 2970 ) ( 7757 2970 )
      NEW M3 0 + SHAPE STRIPE ( 7712 2970 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7712 2970 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7712 2430 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7667 2430 ) ( 7757 2430 )
      NEW M3 0 + SHAPE STRIPE ( 7712 2430 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7712 2430 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7712 1890 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7667 1890 ) ( 7757 1890 )
      NEW M3 0 + SHAPE STRIPE ( 7712 1890 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7712 1890 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7712 1350 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7667 1350 ) ( 7757 1350 )
      NEW M3 0 + SHAPE STRIPE ( 7712 1350 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7712 1350 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2336 11610 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2291 11610 ) ( 2381 11610 )
      NEW M3 0 + SHAPE STRIPE ( 2336 11610 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2336 11610 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2336 11070 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2291 11070 ) ( 2381 11070 )
      NEW M3 0 + SHAPE STRIPE ( 2336 11070 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2336 11070 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2336 10530 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2291 10530 ) ( 2381 10530 )
      NEW M3 0 + SHAPE STRIPE ( 2336 10530 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2336 10530 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2336 9990 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2291 9990 ) ( 2381 9990 )
      NEW M3 0 + SHAPE STRIPE ( 2336 9990 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2336 9990 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2336 9450 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2291 9450 ) ( 2381 9450 )
      NEW M3 0 + SHAPE STRIPE ( 2336 9450 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2336 9450 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2336 8910 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2291 8910 ) ( 2381 8910 )
      NEW M3 0 + SHAPE STRIPE ( 2336 8910 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2336 8910 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2336 8370 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2291 8370 ) ( 2381 8370 )
      NEW M3 0 + SHAPE STRIPE ( 2336 8370 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2336 8370 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2336 7830 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2291 7830 ) ( 2381 7830 )
      NEW M3 0 + SHAPE STRIPE ( 2336 7830 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2336 7830 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2336 7290 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2291 7290 ) ( 2381 7290 )
      NEW M3 0 + SHAPE STRIPE ( 2336 7290 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2336 7290 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2336 6750 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2291 6750 ) ( 2381 6750 )
      NEW M3 0 + SHAPE STRIPE ( 2336 6750 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2336 6750 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2336 6210 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2291 6210 ) ( 2381 6210 )
      NEW M3 0 + SHAPE STRIPE ( 2336 6210 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2336 6210 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2336 5670 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2291 5670 ) ( 2381 5670 )
      NEW M3 0 + SHAPE STRIPE ( 2336 5670 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2336 5670 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2336 5130 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2291 5130 ) ( 2381 5130 )
      NEW M3 0 + SHAPE STRIPE ( 2336 5130 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2336 5130 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2336 4590 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2291 4590 ) ( 2381 4590 )
      NEW M3 0 + SHAPE STRIPE ( 2336 4590 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2336 4590 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2336 4050 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2291 4050 ) ( 2381 4050 )
      NEW M3 0 + SHAPE STRIPE ( 2336 4050 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2336 4050 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2336 3510 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2291 3510 ) ( 2381 3510 )
      NEW M3 0 + SHAPE STRIPE ( 2336 3510 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2336 3510 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2336 2970 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2291 2970 ) ( 2381 2970 )
      NEW M3 0 + SHAPE STRIPE ( 2336 2970 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2336 2970 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2336 2430 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2291 2430 ) ( 2381 2430 )
      NEW M3 0 + SHAPE STRIPE ( 2336 2430 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2336 2430 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2336 1890 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2291 1890 ) ( 2381 1890 )
      NEW M3 0 + SHAPE STRIPE ( 2336 1890 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2336 1890 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2336 1350 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2291 1350 ) ( 2381 1350 )
      NEW M3 0 + SHAPE STRIPE ( 2336 1350 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2336 1350 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 11610 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 11070 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 10530 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 9990 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 9450 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 8910 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 8370 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 7830 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 7290 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 6750 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 6210 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 5670 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 5130 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 4590 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 4050 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 3510 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 2970 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 2430 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 1890 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 1350 ) via1_2_10800_18_1_300_36_36 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 7456 1057 ) ( 7456 11903 )
      NEW M5 120 + SHAPE STRIPE ( 10500 1071 ) ( 10500 5000 )
      NEW M5 120 + SHAPE STRIPE ( 2080 1057 ) ( 2080 11903 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 11880 ) ( 11880 11880 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 11340 ) ( 11880 11340 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 10800 ) ( 11880 10800 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 10260 ) ( 11880 10260 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 9720 ) ( 11880 9720 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 9180 ) ( 11880 9180 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 8640 ) ( 11880 8640 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 8100 ) ( 11880 8100 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 7560 ) ( 11880 7560 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 7020 ) ( 11880 7020 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 6480 ) ( 11880 6480 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 5940 ) ( 11880 5940 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 5400 ) ( 11880 5400 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 4860 ) ( 11880 4860 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 4320 ) ( 11880 4320 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 3780 ) ( 11880 3780 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 3240 ) ( 11880 3240 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 2700 ) ( 11880 2700 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 2160 ) ( 11880 2160 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 11880 1620 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 11880 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 11880 ) ( 11880 11880 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 11340 ) ( 11880 11340 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 10800 ) ( 11880 10800 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 10260 ) ( 11880 10260 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 9720 ) ( 11880 9720 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 9180 ) ( 11880 9180 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 8640 ) ( 11880 8640 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 8100 ) ( 11880 8100 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 7560 ) ( 11880 7560 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 7020 ) ( 11880 7020 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 6480 ) ( 11880 6480 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 5940 ) ( 11880 5940 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 5400 ) ( 11880 5400 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 4860 ) ( 11880 4860 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 4320 ) ( 11880 4320 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 3780 ) ( 11880 3780 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 3240 ) ( 11880 3240 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2700 ) ( 11880 2700 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2160 ) ( 11880 2160 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 11880 1620 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 11880 1080 )
      NEW M4 0 + SHAPE STRIPE ( 7456 11880 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7411 11880 ) ( 7501 11880 )
      NEW M3 0 + SHAPE STRIPE ( 7456 11880 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7456 11880 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7456 11340 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7411 11340 ) ( 7501 11340 )
      NEW M3 0 + SHAPE STRIPE ( 7456 11340 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7456 11340 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7456 10800 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7411 10800 ) ( 7501 10800 )
      NEW M3 0 + SHAPE STRIPE ( 7456 10800 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7456 10800 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7456 10260 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7411 10260 ) ( 7501 10260 )
      NEW M3 0 + SHAPE STRIPE ( 7456 10260 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7456 10260 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7456 9720 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7411 9720 ) ( 7501 9720 )
      NEW M3 0 + SHAPE STRIPE ( 7456 9720 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7456 9720 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7456 9180 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7411 9180 ) ( 7501 9180 )
      NEW M3 0 + SHAPE STRIPE ( 7456 9180 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7456 9180 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7456 8640 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7411 8640 ) ( 7501 8640 )
      NEW M3 0 + SHAPE STRIPE ( 7456 8640 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7456 8640 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7456 8100 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7411 8100 ) ( 7501 8100 )
      NEW M3 0 + SHAPE STRIPE ( 7456 8100 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7456 8100 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7456 7560 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7411 7560 ) ( 7501 7560 )
      NEW M3 0 + SHAPE STRIPE ( 7456 7560 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7456 7560 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7456 7020 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7411 7020 ) ( 7501 7020 )
      NEW M3 0 + SHAPE STRIPE ( 7456 7020 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7456 7020 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7456 6480 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7411 6480 ) ( 7501 6480 )
      NEW M3 0 + SHAPE STRIPE ( 7456 6480 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7456 6480 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7456 5940 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7411 5940 ) ( 7501 5940 )
      NEW M3 0 + SHAPE STRIPE ( 7456 5940 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7456 5940 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7456 5400 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7411 5400 ) ( 7501 5400 )
      NEW M3 0 + SHAPE STRIPE ( 7456 5400 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7456 5400 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7456 4860 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7411 4860 ) ( 7501 4860 )
      NEW M3 0 + SHAPE STRIPE ( 7456 4860 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7456 4860 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7456 4320 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7411 4320 ) ( 7501 4320 )
      NEW M3 0 + SHAPE STRIPE ( 7456 4320 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7456 4320 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7456 3780 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7411 3780 ) ( 7501 3780 )
      NEW M3 0 + SHAPE STRIPE ( 7456 3780 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7456 3780 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7456 3240 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7411 3240 ) ( 7501 3240 )
      NEW M3 0 + SHAPE STRIPE ( 7456 3240 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7456 3240 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7456 2700 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7411 2700 ) ( 7501 2700 )
      NEW M3 0 + SHAPE STRIPE ( 7456 2700 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7456 2700 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7456 2160 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7411 2160 ) ( 7501 2160 )
      NEW M3 0 + SHAPE STRIPE ( 7456 2160 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7456 2160 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7456 1620 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7411 1620 ) ( 7501 1620 )
      NEW M3 0 + SHAPE STRIPE ( 7456 1620 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7456 1620 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7456 1080 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 7411 1080 ) ( 7501 1080 )
      NEW M3 0 + SHAPE STRIPE ( 7456 1080 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 7456 1080 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2080 11880 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2035 11880 ) ( 2125 11880 )
      NEW M3 0 + SHAPE STRIPE ( 2080 11880 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2080 11880 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2080 11340 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2035 11340 ) ( 2125 11340 )
      NEW M3 0 + SHAPE STRIPE ( 2080 11340 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2080 11340 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2080 10800 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2035 10800 ) ( 2125 10800 )
      NEW M3 0 + SHAPE STRIPE ( 2080 10800 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2080 10800 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2080 10260 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2035 10260 ) ( 2125 10260 )
      NEW M3 0 + SHAPE STRIPE ( 2080 10260 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2080 10260 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2080 9720 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2035 9720 ) ( 2125 9720 )
      NEW M3 0 + SHAPE STRIPE ( 2080 9720 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2080 9720 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2080 9180 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2035 9180 ) ( 2125 9180 )
      NEW M3 0 + SHAPE STRIPE ( 2080 9180 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2080 9180 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2080 8640 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2035 8640 ) ( 2125 8640 )
      NEW M3 0 + SHAPE STRIPE ( 2080 8640 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2080 8640 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2080 8100 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2035 8100 ) ( 2125 8100 )
      NEW M3 0 + SHAPE STRIPE ( 2080 8100 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2080 8100 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2080 7560 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2035 7560 ) ( 2125 7560 )
      NEW M3 0 + SHAPE STRIPE ( 2080 7560 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2080 7560 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2080 7020 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2035 7020 ) ( 2125 7020 )
      NEW M3 0 + SHAPE STRIPE ( 2080 7020 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2080 7020 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2080 6480 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2035 6480 ) ( 2125 6480 )
      NEW M3 0 + SHAPE STRIPE ( 2080 6480 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2080 6480 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2080 5940 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2035 5940 ) ( 2125 5940 )
      NEW M3 0 + SHAPE STRIPE ( 2080 5940 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2080 5940 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2080 5400 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2035 5400 ) ( 2125 5400 )
      NEW M3 0 + SHAPE STRIPE ( 2080 5400 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2080 5400 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2080 4860 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2035 4860 ) ( 2125 4860 )
      NEW M3 0 + SHAPE STRIPE ( 2080 4860 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2080 4860 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2080 4320 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2035 4320 ) ( 2125 4320 )
      NEW M3 0 + SHAPE STRIPE ( 2080 4320 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2080 4320 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2080 3780 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2035 3780 ) ( 2125 3780 )
      NEW M3 0 + SHAPE STRIPE ( 2080 3780 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2080 3780 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2080 3240 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2035 3240 ) ( 2125 3240 )
      NEW M3 0 + SHAPE STRIPE ( 2080 3240 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2080 3240 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2080 2700 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2035 2700 ) ( 2125 2700 )
      NEW M3 0 + SHAPE STRIPE ( 2080 2700 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2080 2700 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2080 2160 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2035 2160 ) ( 2125 2160 )
      NEW M3 0 + SHAPE STRIPE ( 2080 2160 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2080 2160 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2080 1620 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2035 1620 ) ( 2125 1620 )
      NEW M3 0 + SHAPE STRIPE ( 2080 1620 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2080 1620 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 2080 1080 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 2035 1080 ) ( 2125 1080 )
      NEW M3 0 + SHAPE STRIPE ( 2080 1080 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 2080 1080 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 11880 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 11340 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 10800 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 10260 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 9720 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 9180 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 8640 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 8100 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 7560 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 7020 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 6480 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 5940 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 5400 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 4860 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 4320 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 3780 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 3240 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 2700 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 2160 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 1620 ) via1_2_10800_18_1_300_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 6480 1080 ) via1_2_10800_18_1_300_36_36 ;
END SPECIALNETS
NETS 5 ;
    - a ( PIN a ) ( u_first A ) + USE SIGNAL ;
    - n1 ( u_second A ) ( u_first Y ) + USE SIGNAL ;
    - n2 ( u_third A ) ( u_second Y ) + USE SIGNAL ;
    - n3 ( u_third Y ) ( u_fourth A ) + USE SIGNAL ;
    - y ( PIN y ) ( u_fourth Y ) + USE SIGNAL ;
END NETS
END DESIGN
