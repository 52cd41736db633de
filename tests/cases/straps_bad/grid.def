VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prs_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
TRACKS X 16 DO 156 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M7 ;
TRACKS X 60 DO 156 STEP 64 LAYER M6 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M6 ;
VIAS 2 ;
    - via6_7_544 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 308 48  + ENCLOSURE 11 16 86 11  + ROWCOL 7 2  ;
    - via5_6_small + RECT M5 ( -100 -100 ) ( 100 100 ) + RECT M6 ( -100 -100 ) ( 100 100 ) + RECT V5 ( -12 -12 ) ( 12 12 ) ;
END VIAS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 1000 0 ) ( 1000 10000 )
      NEW M7 544 + SHAPE STRIPE ( 5000 0 ) ( 5000 10000 )
      NEW M7 544 + SHAPE STRIPE ( 9000 0 ) ( 9000 10000 )
      NEW M6 544 + SHAPE STRIPE ( 0 5000 ) ( 10000 5000 )
      NEW M6 0 + SHAPE STRIPE ( 1000 5000 ) via6_7_544
      NEW M6 0 + SHAPE STRIPE ( 5000 5000 ) via6_7_544 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 3000 0 ) ( 3000 10000 )
      NEW M7 544 + SHAPE STRIPE ( 7000 0 ) ( * 10000 )
      NEW M5 0 ( 2000 2000 ) via5_6_small
      + RECT M6 ( 0 8000 ) ( 2000 8544 ) ;
END SPECIALNETS
END DESIGN
