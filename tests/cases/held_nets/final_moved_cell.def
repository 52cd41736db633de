VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - u_a NAND2x1_ASAP7_75t_L + PLACED ( 1080 2430 ) N ;
    - u_b INVx2_ASAP7_75t_L + PLACED ( 5454 2430 ) N ;
    - spare_i000_nor2_0 NOR2x1_ASAP7_75t_L + FIXED ( 9720 2430 ) N ;
END COMPONENTS
NETS 3 ;
    - n1 ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 1296 2565 ) ( 5616 * )
      NEW M1 ( 1296 2565 ) VIA12
      NEW M1 ( 5616 2565 ) VIA12 ;
    - n2 ( u_b Y ) ( u_a A ) ( spare_i000_nor2_0 A ) + USE SIGNAL
      + ROUTED M3 ( 5832 2520 ) ( * 4050 )
      NEW M2 ( 1296 4050 ) ( 9936 * ) ;
    - spare_i000_lo ( spare_i000_nor2_0 B ) + USE SIGNAL
      + ROUTED M2 ( 10152 2565 ) ( 10260 * ) ;
END NETS
END DESIGN
