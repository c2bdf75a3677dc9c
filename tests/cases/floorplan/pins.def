# ---------------------------------------------------------------------------
# pins.def
# Scan enable pin on the west edge
# ---------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stripe_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 849600 1020600 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 1750 BY 92 STEP 480 3780 ;
ROW ROW_92 CoreSite 800160 351540 N DO 93 BY 176 STEP 480 3780 ;
COMPONENTS 7 ;
    - u_line_buffer_l0.u_sram_even.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 5220 825480 ) N ;
    - u_line_buffer_l0.u_sram_odd.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 5220 574220 ) FS ;
    - u_line_buffer_l1.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 5220 362880 ) N ;
    - u_input_stage.valid_q sg13g2_sdfrbpq_1 + PLACED ( 52800 3780 ) N ;
    - u_input_stage.first_q sg13g2_sdfrbpq_1 + PLACED ( 100800 3780 ) N ;
    - u_output_stage.ready_q sg13g2_sdfrbpq_1 + PLACED ( 148800 3780 ) N ;
    - u_output_stage.release_q sg13g2_sdfrbpq_1 + PLACED ( 196800 3780 ) N ;
END COMPONENTS
PINS 12 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 300000 360 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 304800 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 100 500000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 314400 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 319200 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 324000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 328800 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 333600 360 ) N ;
    - pix_in_valid + NET pix_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 338400 360 ) N ;
    - pix_in_first + NET pix_in_first + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 343200 360 ) N ;
    - pix_out_ready + NET pix_out_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 348000 360 ) N ;
    - frame_release + NET frame_release + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 352800 360 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 822000 3780 ) ( 822000 1016820 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 4800 7560 ) ( 844800 7560 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 832000 3780 ) ( 832000 1016820 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 4800 3780 ) ( 844800 3780 ) ;
END SPECIALNETS
NETS 14 ;
    - core_clk ( PIN core_clk ) ( u_input_stage.valid_q CLK ) ( u_input_stage.first_q CLK ) ( u_output_stage.ready_q CLK ) ( u_output_stage.release_q CLK ) ( u_line_buffer_l0.u_sram_even.u_macro A_CLK ) ( u_line_buffer_l0.u_sram_odd.u_macro A_CLK ) ( u_line_buffer_l1.u_sram.u_macro A_CLK ) + USE SIGNAL ;
    - core_rst_n ( PIN core_rst_n ) ( u_input_stage.valid_q RESET_B ) ( u_input_stage.first_q RESET_B ) ( u_output_stage.ready_q RESET_B ) ( u_output_stage.release_q RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_input_stage.valid_q SCE ) ( u_input_stage.first_q SCE ) ( u_output_stage.ready_q SCE ) ( u_output_stage.release_q SCE ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) + USE SIGNAL ;
    - pix_in_valid ( PIN pix_in_valid ) ( u_input_stage.valid_q D ) + USE SIGNAL ;
    - pix_in_first ( PIN pix_in_first ) ( u_input_stage.first_q D ) + USE SIGNAL ;
    - pix_out_ready ( PIN pix_out_ready ) ( u_output_stage.ready_q D ) + USE SIGNAL ;
    - frame_release ( PIN frame_release ) ( u_output_stage.release_q D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_input_stage.valid_q SCD ) + USE SIGNAL ;
    - valid_q ( u_input_stage.valid_q Q ) ( u_input_stage.first_q SCD ) + USE SIGNAL ;
    - scan_out[0] ( u_input_stage.first_q Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_output_stage.ready_q SCD ) + USE SIGNAL ;
    - ready_q ( u_output_stage.ready_q Q ) ( u_output_stage.release_q SCD ) + USE SIGNAL ;
    - scan_out[1] ( u_output_stage.release_q Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
