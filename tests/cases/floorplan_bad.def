# Floorplan that breaks the floorplan rules
#
# The die is square and far too empty, one plane buffer is turned R90, a
# template SRAM stands without its facing partner, plane and egress pins sit
# on the wrong edges, the clock enters on M4 at the northeast corner, no track
# is reserved and no chain is stitched. Each of these must fail the check.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN barbet_hdc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 2000 BY 1 STEP 54 0 ;

COMPONENTS 4 ;
- u_plane_sram fakeram7_64x256 + FIXED ( 10000 60000 ) W ;
- u_template_sram fakeram_256x128 + FIXED ( 60000 10000 ) N ;
- u_flop SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
- u_gate NAND2x1_ASAP7_75t_R + PLACED ( 1188 1080 ) FS ;
END COMPONENTS

PINS 5 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -18 -12 ) ( 18 12 ) + PLACED ( 119982 119000 ) W ;
- plane0_data[0] + NET plane0_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -18 -12 ) ( 18 12 ) + PLACED ( 119982 50012 ) W ;
- egress_data[0] + NET egress_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -18 -12 ) ( 18 12 ) + PLACED ( 18 50012 ) E ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -18 ) ( 12 18 ) + PLACED ( 5012 18 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -18 ) ( 12 18 ) + PLACED ( 6012 18 ) N ;
END PINS

NETS 5 ;
- clk_core ( PIN clk_core ) ( u_flop CLK ) ;
- plane0_data[0] ( PIN plane0_data[0] ) ( u_gate A ) ;
- egress_data[0] ( PIN egress_data[0] ) ( u_flop QN ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
END NETS

END DESIGN
