# Cells of no known kind
#
# The layout holds the standard cells of slvt_bad.def and three more. The
# hold buffer has a kind, but no stage of this name repairs, so rebuffer5 has
# none, and mystery_buffer is named by no stage script.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;

COMPONENTS 17 ;
- tap_0 TAPCELL_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
- inverter_0 INVx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
- inverter_1 INVx1_ASAP7_75t_R + PLACED ( 1350 1080 ) N ;
- buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 1512 1080 ) N ;
- nand_0 NAND2x1_ASAP7_75t_SL + PLACED ( 1782 1080 ) N ;
- filler_0 FILLERxp5_ASAP7_75t_SL + PLACED ( 2106 1080 ) N ;
- inverter_2 INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
- hold7 BUFx2_ASAP7_75t_R + PLACED ( 2322 1080 ) N ;
- rebuffer5 BUFx2_ASAP7_75t_R + PLACED ( 2646 1080 ) N ;
- mystery_buffer BUFx2_ASAP7_75t_R + PLACED ( 2970 1080 ) N ;
- tap_1 TAPCELL_ASAP7_75t_SL + PLACED ( 1080 1350 ) FS ;
- buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 1188 1350 ) FS ;
- tie_high TIEHIx1_ASAP7_75t_L + PLACED ( 1458 1350 ) FS ;
- decap_0 DECAPx2_ASAP7_75t_SL + PLACED ( 1620 1350 ) FS ;
- flop_0 DFFHQNx1_ASAP7_75t_SL + PLACED ( 1944 1350 ) FS ;
- filler_1 FILLERxp5_ASAP7_75t_SL + PLACED ( 3024 1350 ) FS ;
- u_state fakeram7_256x32 + FIXED ( 20000 4000 ) N ;
END COMPONENTS

END DESIGN
