# Two inverters joined over a via beside two SRAMs
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_sram_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 50000 ) ;
COMPONENTS 4 ;
    - inverter_rvt INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - inverter_lvt INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - state_low fakeram7_256x32 + FIXED ( 5000 4000 ) N ;
    - state_high fakeram7_256x32 + FIXED ( 18000 4000 ) FN ;
END COMPONENTS
NETS 1 ;
    - data ( inverter_rvt Y ) ( inverter_lvt A ) + USE SIGNAL
      + ROUTED M2 ( 1200 1600 ) ( 2000 1600 ) VIA23
      NEW M3 ( 2000 1600 ) ( 2000 3000 ) ;
END NETS
END DESIGN
