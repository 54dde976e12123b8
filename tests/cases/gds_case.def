# Two inverters joined over a via
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 4320 ) ;
COMPONENTS 2 ;
    - inverter_rvt INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - inverter_lvt INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
END COMPONENTS
NETS 1 ;
    - data ( inverter_rvt Y ) ( inverter_lvt A ) + USE SIGNAL
      + ROUTED M2 ( 1200 1600 ) ( 2000 1600 ) VIA23
      NEW M3 ( 2000 1600 ) ( 2000 3000 ) ;
END NETS
END DESIGN
