VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prs_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 97570 N DO 1772 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_store.u_macro fakeram_256x128 + FIXED ( 10000 10000 ) E ;
    - u_async DFFASRHQNx1_ASAP7_75t_L + PLACED ( 60000 2160 ) N ;
    - u_async_muxed_scan_mux AO22x1_ASAP7_75t_L + PLACED ( 65000 2160 ) N ;
    - u_async_muxed DFFASRHQNx1_ASAP7_75t_L + PLACED ( 70000 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - ing_valid + NET ing_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 99958 50000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50000 42 ) N ;
END PINS
END DESIGN
