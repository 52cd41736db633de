VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 25000 15000 ) ;
COMPONENTS 2 ;
- u1 INVx2_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
- u2 INVx2_ASAP7_75t_SL + PLACED ( 8000 1080 ) N ;
END COMPONENTS
PINS 1 ;
- a_out + NET a + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -50 -12 ) ( 50 12 )
  + PLACED ( 50 14000 ) E ;
END PINS
NETS 4 ;
- a ( PIN a_out ) ( u1 Y ) ( u2 A )
  + ROUTED M2 ( 1000 1000 ) ( 8000 * ) ;
- b ( u3 Y ) ( u4 A )
  + ROUTED M4 ( 5000 12000 ) ( 22000 * ) ;
- c ( u5 Y ) ( u6 A )
  + ROUTED M3 ( 24000 2000 ) ( * 5000 ) V3
    NEW M4 ( 23000 5000 ) ( 24000 * ) ;
- d ( u7 Y ) ( u8 A )
  + ROUTED M2 ( 12000 3000 ) ( 15000 * ) ;
END NETS
END DESIGN
