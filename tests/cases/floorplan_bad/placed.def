# ==========================================================================
# placed.def  Placed layout that breaks the floorplan and scan rules
# ==========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2405000 1850000 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 4968 BY 1 STEP 480 0 ;
ROW ROW_200 CoreSite 10080 767340 FS DO 4968 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_vertical_scaler.line_buffer_0 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1200000 660000 ) W ;
    - first_flop sg13g2_sdfrbpq_1 + PLACED ( 800000 767340 ) N ;
    - second_flop sg13g2_sdfrbpq_1 + PLACED ( 820000 767340 ) N ;
    - u_lock_sync.first_stage sg13g2_sdfrbpq_1 + PLACED ( 100000 100000 ) N ;
END COMPONENTS
PINS 5 ;
    - axi_awvalid + NET axi_awvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1500000 360 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1202400 1849640 ) S ;
    - cap_clk + NET cap_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 700000 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 900000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 910000 360 ) N ;
END PINS
NETS 6 ;
    - core_clk ( PIN core_clk ) ( first_flop CLK ) ( u_lock_sync.first_stage CLK ) + USE CLOCK ;
    - cap_clk ( PIN cap_clk ) ( second_flop CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_flop SCD ) + USE SIGNAL ;
    - first_q ( first_flop Q ) ( second_flop SCD ) + USE SIGNAL
      + ROUTED Metal2 ( 100000 100000 ) ( 100000 120000 ) ;
    - second_q ( second_flop Q ) ( u_lock_sync.first_stage SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_lock_sync.first_stage Q ) + USE SIGNAL
      + ROUTED TopMetal2 ( 910000 360 ) ( 910000 5000 ) ;
END NETS
END DESIGN
