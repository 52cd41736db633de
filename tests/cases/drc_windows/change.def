VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
NETS 3 ;
- inside ( u1 Y ) ( u2 A )
  + ROUTED M2 ( 1000 1000 ) ( 5000 * ) M3_M2 
    NEW M3 ( 5000 1000 ) ( * 3000 ) ;
- crossing ( u3 Y ) ( u4 A )
  + ROUTED M4 ( 2000 30000 ) ( 38000 * ) ;
- outside ( u5 Y ) ( u6 A )
  + ROUTED M2 ( 30000 2000 ) ( 31000 * )
    NEW M1 ( 30000 2000 ) RECT ( -100 -100 100 100 ) ;
END NETS
END DESIGN
