# Floorplan over its utilization goal
#
# Standard cells fill 1.7496 of the 2.3328 um2 core (75.0%), taps, decap and
# fill aside, and u_loose is not placed.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 40 BY 1 STEP 54 0 ;

COMPONENTS 14 ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
- inverter_0 INVx1_ASAP7_75t_R + PLACED ( 2538 1080 ) N ;
- decap_0 DECAPx2_ASAP7_75t_SL + PLACED ( 2700 1080 ) N ;
- filler_0 FILLERxp5_ASAP7_75t_SL + PLACED ( 3024 1080 ) N ;
- tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
- flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 1188 1350 ) FS ;
- nand_0 NAND2x1_ASAP7_75t_SL + PLACED ( 2538 1350 ) FS ;
- tap_2 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
- flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 1188 1620 ) N ;
- nand_1 NAND2x1_ASAP7_75t_SL + PLACED ( 2538 1620 ) N ;
- tap_3 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
- flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 1188 1890 ) FS ;
- u_loose BUFx2_ASAP7_75t_L ;
END COMPONENTS

END DESIGN
