VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prs_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 2000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 370 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_a.and0 AND2x2_ASAP7_75t_SL + PLACED ( 1080 0 ) FS ;
    - u_a.and1 AND2x2_ASAP7_75t_SL + PLACED ( 2160 0 ) FS ;
    - u_a.and2 AND2x2_ASAP7_75t_SL + PLACED ( 3240 270 ) N ;
    - u_b.and3 AND2x2_ASAP7_75t_L + PLACED ( 4320 270 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_L + PLACED ( 5400 0 ) FS ;
END COMPONENTS
END DESIGN
