# Hold buffers with one load of each kind
#
# hold1 ends at a scan input, hold2 and hold3 form a chain to an SRAM
# address, hold4 ends at a flop's data input, hold5 at a gate, hold6 at a
# port, and hold7 drives nothing, which the sort must refuse.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_loads ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;

COMPONENTS 11 ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- hold2 BUFx2_ASAP7_75t_R + PLACED ( 1404 1080 ) N ;
- hold3 BUFx2_ASAP7_75t_R + PLACED ( 1728 1080 ) N ;
- hold4 BUFx2_ASAP7_75t_R + PLACED ( 2052 1080 ) N ;
- hold5 BUFx2_ASAP7_75t_R + PLACED ( 2376 1080 ) N ;
- hold6 BUFx2_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
- hold7 BUFx2_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
- flop_scan SDFHx1_ASAP7_75t_R + PLACED ( 3348 1080 ) N ;
- flop_data DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
- nand_0 NAND2x1_ASAP7_75t_R + PLACED ( 6156 1080 ) N ;
- u_state fakeram7_256x32 + FIXED ( 20000 4000 ) N ;
END COMPONENTS

PINS 1 ;
- out_port + NET net_port + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

NETS 7 ;
- net_scan ( hold1 Y ) ( flop_scan SI ) ;
- net_chain ( hold2 Y ) ( hold3 A ) ;
- net_sram ( hold3 Y ) ( u_state addr_in[0] ) ;
- net_data ( hold4 Y ) ( flop_data D ) ;
- net_gate ( hold5 Y ) ( nand_0 A ) ;
- net_port ( hold6 Y ) ( PIN out_port ) ;
- net_open ( hold7 Y ) ;
END NETS

END DESIGN
