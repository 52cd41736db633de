VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prs_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 277830 185220 ) ;
COMPONENTS 85 ;
    - u_clocks.u_half_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - core_leaf BUFx4_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c0_head SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - scan_lockup_0_0 DLLx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - u_fifo.u_sync.stage1_q SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c0_front SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - scan_lockup_0_1 DLLx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c0_after SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c0_tail SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - out_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c1_head SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - u_clocks.u_sync.stage1_q SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c1_b SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c1_tail SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - out_buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c2_head SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c2_a SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c2_b SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c2_tail SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - out_buffer_2 BUFx2_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c3_head SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c3_a SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c3_b SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c3_tail SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - out_buffer_3 BUFx2_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c4_head SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c4_a SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c4_b SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c4_tail SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - out_buffer_4 BUFx2_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c5_head SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c5_a SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c5_b SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c5_tail SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - out_buffer_5 BUFx2_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c6_head SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c6_a SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c6_b SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c6_tail SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - out_buffer_6 BUFx2_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c7_head SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c7_a SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c7_b SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c7_tail SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - out_buffer_7 BUFx2_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c8_head SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c8_a SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c8_b SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c8_tail SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - out_buffer_8 BUFx2_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c9_head SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c9_a SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c9_b SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c9_tail SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - out_buffer_9 BUFx2_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c10_head SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c10_a SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c10_b SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c10_tail SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - out_buffer_10 BUFx2_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c11_head SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c11_a SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c11_b SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c11_tail SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - out_buffer_11 BUFx2_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c12_head SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c12_a SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c12_b SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c12_tail SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - out_buffer_12 BUFx2_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c13_head SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c13_a SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c13_b SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c13_tail SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - out_buffer_13 BUFx2_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c14_head SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c14_a SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c14_b SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c14_tail SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - out_buffer_14 BUFx2_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c15_head SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c15_a SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c15_b SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - c15_tail SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - out_buffer_15 BUFx2_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
END COMPONENTS
PINS 32 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3180 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 17772 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 27468 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 37260 42 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 46524 42 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 62412 42 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 68316 42 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 77484 42 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 88956 42 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 99708 42 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 99948 42 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 99996 42 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 100044 42 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 100092 42 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 99660 42 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 99612 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12396 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 23916 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 31164 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 45084 42 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 53052 42 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 67116 42 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 72300 42 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 87564 42 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 97788 42 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 99900 42 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 99852 42 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 99804 42 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 99756 42 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 100140 42 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 100188 42 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 100236 42 ) N ;
END PINS
NETS 104 ;
    - core_clk ( PIN core_clk ) ( u_clocks.u_half_gate.u_icg CLK ) ( core_leaf A ) + USE SIGNAL ;
    - fe_clk ( PIN fe_clk ) ( u_fifo.u_sync.stage1_q CLK ) ( c0_front CLK ) ( scan_lockup_0_1 CLK ) ( c4_a CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_clocks.u_half_gate.u_icg SE ) ( c0_head SE ) ( u_fifo.u_sync.stage1_q SE ) ( c0_front SE ) ( c0_after SE ) ( c0_tail SE ) ( c1_head SE ) ( u_clocks.u_sync.stage1_q SE ) ( c1_b SE ) ( c1_tail SE ) ( c2_head SE ) ( c2_a SE ) ( c2_b SE ) ( c2_tail SE ) ( c3_head SE ) ( c3_a SE ) ( c3_b SE ) ( c3_tail SE ) ( c4_head SE ) ( c4_a SE ) ( c4_b SE ) ( c4_tail SE ) ( c5_head SE ) ( c5_a SE ) ( c5_b SE ) ( c5_tail SE ) ( c6_head SE ) ( c6_a SE ) ( c6_b SE ) ( c6_tail SE ) ( c7_head SE ) ( c7_a SE ) ( c7_b SE ) ( c7_tail SE ) ( c8_head SE ) ( c8_a SE ) ( c8_b SE ) ( c8_tail SE ) ( c9_head SE ) ( c9_a SE ) ( c9_b SE ) ( c9_tail SE ) ( c10_head SE ) ( c10_a SE ) ( c10_b SE ) ( c10_tail SE ) ( c11_head SE ) ( c11_a SE ) ( c11_b SE ) ( c11_tail SE ) ( c12_head SE ) ( c12_a SE ) ( c12_b SE ) ( c12_tail SE ) ( c13_head SE ) ( c13_a SE ) ( c13_b SE ) ( c13_tail SE ) ( c14_head SE ) ( c14_a SE ) ( c14_b SE ) ( c14_tail SE ) ( c15_head SE ) ( c15_a SE ) ( c15_b SE ) ( c15_tail SE ) + USE SIGNAL ;
    - half_clk ( u_clocks.u_half_gate.u_icg GCLK ) ( c2_a CLK ) + USE SIGNAL ;
    - core_clk_leaf ( core_leaf Y ) ( c0_head CLK ) ( scan_lockup_0_0 CLK ) ( c0_after CLK ) ( c0_tail CLK ) ( c1_head CLK ) ( u_clocks.u_sync.stage1_q CLK ) ( c1_b CLK ) ( c1_tail CLK ) ( c2_head CLK ) ( c2_b CLK ) ( c2_tail CLK ) ( c3_head CLK ) ( c3_a CLK ) ( c3_b CLK ) ( c3_tail CLK ) ( c4_head CLK ) ( c4_b CLK ) ( c4_tail CLK ) ( c5_head CLK ) ( c5_a CLK ) ( c5_b CLK ) ( c5_tail CLK ) ( c6_head CLK ) ( c6_a CLK ) ( c6_b CLK ) ( c6_tail CLK ) ( c7_head CLK ) ( c7_a CLK ) ( c7_b CLK ) ( c7_tail CLK ) ( c8_head CLK ) ( c8_a CLK ) ( c8_b CLK ) ( c8_tail CLK ) ( c9_head CLK ) ( c9_a CLK ) ( c9_b CLK ) ( c9_tail CLK ) ( c10_head CLK ) ( c10_a CLK ) ( c10_b CLK ) ( c10_tail CLK ) ( c11_head CLK ) ( c11_a CLK ) ( c11_b CLK ) ( c11_tail CLK ) ( c12_head CLK ) ( c12_a CLK ) ( c12_b CLK ) ( c12_tail CLK ) ( c13_head CLK ) ( c13_a CLK ) ( c13_b CLK ) ( c13_tail CLK ) ( c14_head CLK ) ( c14_a CLK ) ( c14_b CLK ) ( c14_tail CLK ) ( c15_head CLK ) ( c15_a CLK ) ( c15_b CLK ) ( c15_tail CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( c0_head SI ) + USE SIGNAL ;
    - c0_head_qn ( c0_head QN ) ( scan_lockup_0_0 D ) + USE SIGNAL ;
    - scan_lockup_0_0_q ( scan_lockup_0_0 Q ) ( u_fifo.u_sync.stage1_q SI ) + USE SIGNAL ;
    - u_fifo.u_sync.stage1_q_qn ( u_fifo.u_sync.stage1_q QN ) ( c0_front SI ) + USE SIGNAL ;
    - c0_front_qn ( c0_front QN ) ( scan_lockup_0_1 D ) + USE SIGNAL ;
    - scan_lockup_0_1_q ( scan_lockup_0_1 Q ) ( c0_after SI ) + USE SIGNAL ;
    - c0_after_qn ( c0_after QN ) ( c0_tail SI ) + USE SIGNAL ;
    - c0_tail_qn ( c0_tail QN ) ( out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( out_buffer_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( c1_head SI ) + USE SIGNAL ;
    - c1_head_qn ( c1_head QN ) ( u_clocks.u_sync.stage1_q SI ) + USE SIGNAL ;
    - u_clocks.u_sync.stage1_q_qn ( u_clocks.u_sync.stage1_q QN ) ( c1_b SI ) + USE SIGNAL ;
    - c1_b_qn ( c1_b QN ) ( c1_tail SI ) + USE SIGNAL ;
    - c1_tail_qn ( c1_tail QN ) ( out_buffer_1 A ) + USE SIGNAL ;
    - scan_out[1] ( out_buffer_1 Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( c2_head SI ) + USE SIGNAL ;
    - c2_head_qn ( c2_head QN ) ( c2_a SI ) + USE SIGNAL ;
    - c2_a_qn ( c2_a QN ) ( c2_b SI ) + USE SIGNAL ;
    - c2_b_qn ( c2_b QN ) ( c2_tail SI ) + USE SIGNAL ;
    - c2_tail_qn ( c2_tail QN ) ( out_buffer_2 A ) + USE SIGNAL ;
    - scan_out[2] ( out_buffer_2 Y ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( c3_head SI ) + USE SIGNAL ;
    - c3_head_qn ( c3_head QN ) ( c3_a SI ) + USE SIGNAL ;
    - c3_a_qn ( c3_a QN ) ( c3_b SI ) + USE SIGNAL ;
    - c3_b_qn ( c3_b QN ) ( c3_tail SI ) + USE SIGNAL ;
    - c3_tail_qn ( c3_tail QN ) ( out_buffer_3 A ) + USE SIGNAL ;
    - scan_out[3] ( out_buffer_3 Y ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( c4_head SI ) + USE SIGNAL ;
    - c4_head_qn ( c4_head QN ) ( c4_a SI ) + USE SIGNAL ;
    - c4_a_qn ( c4_a QN ) ( c4_b SI ) + USE SIGNAL ;
    - c4_b_qn ( c4_b QN ) ( c4_tail SI ) + USE SIGNAL ;
    - c4_tail_qn ( c4_tail QN ) ( out_buffer_4 A ) + USE SIGNAL ;
    - scan_out[4] ( out_buffer_4 Y ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( c5_head SI ) + USE SIGNAL ;
    - c5_head_qn ( c5_head QN ) ( c5_a SI ) + USE SIGNAL ;
    - c5_a_qn ( c5_a QN ) ( c5_b SI ) + USE SIGNAL ;
    - c5_b_qn ( c5_b QN ) ( c5_tail SI ) + USE SIGNAL ;
    - c5_tail_qn ( c5_tail QN ) ( out_buffer_5 A ) + USE SIGNAL ;
    - scan_out[5] ( out_buffer_5 Y ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( c6_head SI ) + USE SIGNAL ;
    - c6_head_qn ( c6_head QN ) ( c6_a SI ) + USE SIGNAL ;
    - c6_a_qn ( c6_a QN ) ( c6_b SI ) + USE SIGNAL ;
    - c6_b_qn ( c6_b QN ) ( c6_tail SI ) + USE SIGNAL ;
    - c6_tail_qn ( c6_tail QN ) ( out_buffer_6 A ) + USE SIGNAL ;
    - scan_out[6] ( out_buffer_6 Y ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( c7_head SI ) + USE SIGNAL ;
    - c7_head_qn ( c7_head QN ) ( c7_a SI ) + USE SIGNAL ;
    - c7_a_qn ( c7_a QN ) ( c7_b SI ) + USE SIGNAL ;
    - c7_b_qn ( c7_b QN ) ( c7_tail SI ) + USE SIGNAL ;
    - c7_tail_qn ( c7_tail QN ) ( out_buffer_7 A ) + USE SIGNAL ;
    - scan_out[7] ( out_buffer_7 Y ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( c8_head SI ) + USE SIGNAL ;
    - c8_head_qn ( c8_head QN ) ( c8_a SI ) + USE SIGNAL ;
    - c8_a_qn ( c8_a QN ) ( c8_b SI ) + USE SIGNAL ;
    - c8_b_qn ( c8_b QN ) ( c8_tail SI ) + USE SIGNAL ;
    - c8_tail_qn ( c8_tail QN ) ( out_buffer_8 A ) + USE SIGNAL ;
    - scan_out[8] ( out_buffer_8 Y ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( c9_head SI ) + USE SIGNAL ;
    - c9_head_qn ( c9_head QN ) ( c9_a SI ) + USE SIGNAL ;
    - c9_a_qn ( c9_a QN ) ( c9_b SI ) + USE SIGNAL ;
    - c9_b_qn ( c9_b QN ) ( c9_tail SI ) + USE SIGNAL ;
    - c9_tail_qn ( c9_tail QN ) ( out_buffer_9 A ) + USE SIGNAL ;
    - scan_out[9] ( out_buffer_9 Y ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( c10_head SI ) + USE SIGNAL ;
    - c10_head_qn ( c10_head QN ) ( c10_a SI ) + USE SIGNAL ;
    - c10_a_qn ( c10_a QN ) ( c10_b SI ) + USE SIGNAL ;
    - c10_b_qn ( c10_b QN ) ( c10_tail SI ) + USE SIGNAL ;
    - c10_tail_qn ( c10_tail QN ) ( out_buffer_10 A ) + USE SIGNAL ;
    - scan_out[10] ( out_buffer_10 Y ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( c11_head SI ) + USE SIGNAL ;
    - c11_head_qn ( c11_head QN ) ( c11_a SI ) + USE SIGNAL ;
    - c11_a_qn ( c11_a QN ) ( c11_b SI ) + USE SIGNAL ;
    - c11_b_qn ( c11_b QN ) ( c11_tail SI ) + USE SIGNAL ;
    - c11_tail_qn ( c11_tail QN ) ( out_buffer_11 A ) + USE SIGNAL ;
    - scan_out[11] ( out_buffer_11 Y ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( c12_head SI ) + USE SIGNAL ;
    - c12_head_qn ( c12_head QN ) ( c12_a SI ) + USE SIGNAL ;
    - c12_a_qn ( c12_a QN ) ( c12_b SI ) + USE SIGNAL ;
    - c12_b_qn ( c12_b QN ) ( c12_tail SI ) + USE SIGNAL ;
    - c12_tail_qn ( c12_tail QN ) ( out_buffer_12 A ) + USE SIGNAL ;
    - scan_out[12] ( out_buffer_12 Y ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( c13_head SI ) + USE SIGNAL ;
    - c13_head_qn ( c13_head QN ) ( c13_a SI ) + USE SIGNAL ;
    - c13_a_qn ( c13_a QN ) ( c13_b SI ) + USE SIGNAL ;
    - c13_b_qn ( c13_b QN ) ( c13_tail SI ) + USE SIGNAL ;
    - c13_tail_qn ( c13_tail QN ) ( out_buffer_13 A ) + USE SIGNAL ;
    - scan_out[13] ( out_buffer_13 Y ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( c14_head SI ) + USE SIGNAL ;
    - c14_head_qn ( c14_head QN ) ( c14_a SI ) + USE SIGNAL ;
    - c14_a_qn ( c14_a QN ) ( c14_b SI ) + USE SIGNAL ;
    - c14_b_qn ( c14_b QN ) ( c14_tail SI ) + USE SIGNAL ;
    - c14_tail_qn ( c14_tail QN ) ( out_buffer_14 A ) + USE SIGNAL ;
    - scan_out[14] ( out_buffer_14 Y ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( c15_head SI ) + USE SIGNAL ;
    - c15_head_qn ( c15_head QN ) ( c15_a SI ) + USE SIGNAL ;
    - c15_a_qn ( c15_a QN ) ( c15_b SI ) + USE SIGNAL ;
    - c15_b_qn ( c15_b QN ) ( c15_tail SI ) + USE SIGNAL ;
    - c15_tail_qn ( c15_tail QN ) ( out_buffer_15 A ) + USE SIGNAL ;
    - scan_out[15] ( out_buffer_15 Y ) ( PIN scan_out[15] ) + USE SIGNAL ;
END NETS
END DESIGN
